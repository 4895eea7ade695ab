# INPUTS
foreach name {LAYOUT IMAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "layout picture: $name is not set"
    exit 1
  }
}

if {[file extension $::env(LAYOUT)] eq ".odb"} {
  read_db $::env(LAYOUT)
} else {
  foreach name {TECH_LEF SC_LEF} {
    if {![info exists ::env($name)]} {
      puts "layout picture: $name is not set"
      exit 1
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
  read_def $::env(LAYOUT)
}

# PICTURE
# Wires, the grid and fill hide the floorplan at this size, so the picture shows the macros,
# the placed cells, the pin channel and the pins.
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground {Instances/Physical/Fill cell} Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
set drawing [file rootname $::env(IMAGE)].full.png
save_image -width $width {*}$options $drawing

# A palette of 16 colours keeps the picture small enough to commit.
exec convert $drawing -colors 16 PNG8:$::env(IMAGE)
file delete $drawing
