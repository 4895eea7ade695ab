# INPUTS
foreach name {LAYOUT IMAGE REGION TECH_LEF SC_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ECO picture: $name is not set"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)

# NEW CELLS
# The line peak's logic and buffers in one colour, its flops in another.
set logic [select -type Inst -name line_peak_* -highlight 0]
set flops [select -type Inst -name u_result_packer.peak_* -highlight 2]
puts "ECO picture: $logic logic cells and buffers, $flops flops marked"
if {$logic == 0 || $flops == 0} {
  puts "ECO picture: no new cells found"
  exit 1
}

# PICTURE
set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground {Instances/Physical/Fill cell} Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
set drawing [file rootname $::env(IMAGE)].full.png
save_image -area $::env(REGION) -width 1200 {*}$options $drawing
exec convert $drawing -colors 32 PNG8:$::env(IMAGE)
file delete $drawing
