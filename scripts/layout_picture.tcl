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
# Signal wires hide the floorplan at this size, so the picture shows macros, cells, pins
# and the grid.
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE)
