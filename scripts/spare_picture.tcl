# INPUTS
foreach name {LAYOUT IMAGE TECH_LEF SC_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare picture: $name is not set"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)

# MARKED CELLS
# Spare cells in one colour, the spare registers in another, the test_mode root in a third.
set spares [select -type Inst -name spare_* -highlight 0]
set registers [select -type Inst -name spare_*_sdfrbpq_1 -highlight 2]
set root [select -type Inst -name test_mode_root -highlight 4]
puts "spare picture: $spares spare cells, $registers spare registers and $root test_mode root marked"
if {$spares == 0 || $registers == 0 || $root != 1} {
  puts "spare picture: spare cells or the test_mode root not found"
  exit 1
}

# PICTURE
# Only the macros and the marked cells are drawn, so that the groups stand out at this scale.
set options {}
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
set drawing [file rootname $::env(IMAGE)].full.png
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 1600 {*}$options $drawing
exec convert $drawing -colors 16 PNG8:$::env(IMAGE)
file delete $drawing
