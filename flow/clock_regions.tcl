# CLOCK REGIONS
# The region of a clock sink, from its macro row, its group or its name. The clock tree
# script puts one tap per region and station, and the clock report groups sinks the same way.
proc clock_region {inst} {
  set block [ord::get_db_block]
  if {[[$inst getMaster] isBlock]} {
    if {[string match "u_target.*" [$inst getName]]} {
      return pin_channel
    }
    set core [$block getCoreArea]
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]} {
      return north_srams
    }
    return south_srams
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq "target_pin_channel"} {
    return pin_channel
  }
  set name [$inst getName]
  # A spare register in a lane region takes that region's taps.
  if {[string match spare_* $name] && $group ne "NULL" && [regexp {^datapath_lane(\d)$} [$group getName] -> lane]} {
    set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
    return [expr {$lane < $lanes / 2 ? "lanes_01" : "lanes_23"}]
  }
  # Two lanes stand either side of the accumulator, so lane 1 takes the east region.
  if {[regexp {^u_lane\\?\[([0-3])\\?\]\.} $name -> lane]} {
    set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
    return [expr {$lane < $lanes / 2 ? "lanes_01" : "lanes_23"}]
  }
  if {[string match "u_accumulator.*" $name]} {
    return accumulator
  }
  return control
}

set clock_region_names {control lanes_01 accumulator lanes_23 north_srams south_srams pin_channel}
