# INPUTS
foreach name {LAYOUT IMAGE REGION TECH_LEF SC_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "region picture: $name is not set"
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
# The result packer's flops in one colour, the line peak's flops (peak_score
# and peak_index) in another. The packer's logic keeps no module name after
# flat synthesis, so only its flops are marked.
set packer [select -type Inst -name u_result_packer.* -highlight 0]
set peak [select -type Inst -name u_result_packer.peak_* -highlight 2]
puts "region picture: $packer result packer cells and $peak line peak flops marked"
if {$packer == 0 || $peak == 0} {
  puts "region picture: no result packer or line peak flops found"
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
