if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) build/flow
}
if {![info exists ::env(POWER_RUN)]} {
  set ::env(POWER_RUN) build/signoff/saguenay
}
set run $::env(POWER_RUN)

# DESIGN AND PARASITICS
# The typical corner, the SRAM views, the port loads and the parasitics are those of the
# sign-off power run, read from its folder. The layout comes in as DEF with the platform's
# LEF, as sign-off reads it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [lsort [glob $run/power/macro*.lib]] {
  read_liberty $lib
}
foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(FLOW_DIR)/final/saguenay.def
read_spef $run/parasitics/typ_1p20V_25C.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# ACTIVITY
# Each pin's toggle rate (per second) and duty from the workload, as sign-off counted them.
# Only the table of the file is read, and it is applied here as densities per ns.
set activity_file [open $run/activity/activity.tcl]
while {[gets $activity_file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    regexp {^::so::activity\((.*)\)$} [lindex $line 1] -> name
    set activity($name) [lindex $line 2]
  }
}
close $activity_file
proc plain {object} {
  string map {\\ {} / .} [get_full_name $object]
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [plain $pin]
  if {[info exists activity($name)]} {
    lassign $activity($name) rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [plain $port]
  if {[info exists activity($name)]} {
    lassign $activity($name) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
  }
}
puts "activity: $annotated pins annotated"

# CONNECTIVITY
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc root_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![is_repeater $inst] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Every repeater that a net reaches through repeaters, and through clock gates for a clock.
proc tree_from {net through_gates} {
  set cells [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set gate [expr {$through_gates && [[$load getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"}]
      if {([is_repeater $load] || $gate) && ![dict exists $cells $load]} {
        dict set cells $load 1
        lappend stack [output_net $load]
      }
    }
  }
  return $cells
}

set clock_cells [tree_from [[$block findBTerm clk] getNet] 1]
set ring_clock_cells [tree_from [[$block findBTerm ring_clk] getNet] 1]
set scan_cells [tree_from [[$block findBTerm scan_en] getNet] 0]

# The core reset is the root that drives the most RESET_B pins through repeaters.
set reset_pins [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set root [root_of [$pin getNet]]
    if {$root ne "NULL"} {
      dict incr reset_pins $root
    }
  }
}
set reset_root ""
dict for {net count} $reset_pins {
  if {$reset_root eq "" || $count > [dict get $reset_pins $reset_root]} {
    set reset_root $net
  }
}
set reset_cells [tree_from $reset_root 0]

# UNITS
proc unit_of {name} {
  if {[regexp {^u_lane\[(\d)\]} $name -> lane]} {
    return "u_lane\[$lane\]"
  }
  if {[regexp {^(u_[a-z_]+?)(_clock_gate)?\.} $name -> unit]} {
    return $unit
  }
  return "top level"
}

# A synthesized cell belongs to the unit whose register inputs its output reaches. Cells in
# a datapath group belong to its unit, as the floorplan placed them.
set owners [dict create]
set endpoints [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend endpoints "SRAM inputs" $inst
  } elseif {[$master isSequential]} {
    dict lappend endpoints [unit_of [string map {\\ {}} [$inst getName]]] $inst
  }
}
set port_drivers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    set driver [driver_of [$bterm getNet]]
    if {$driver ne "NULL"} {
      lappend port_drivers [$driver getInst]
    }
  }
}
dict for {unit insts} $endpoints {
  set seen [dict create]
  set stack $insts
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $seen $cell]} {
        continue
      }
      dict set seen $cell 1
      lappend stack $cell
    }
  }
  foreach cell [dict keys $seen] {
    dict lappend owners $cell $unit
  }
}
foreach cell $port_drivers {
  if {![dict exists $owners $cell]} {
    dict set owners $cell [list "output ports"]
  }
}

proc combinational_unit {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [regexp {^datapath_lane(\d)$} [$group getName] -> lane]} {
    return "u_lane\[$lane\]"
  }
  if {$group ne "NULL" && [$group getName] eq "datapath_accumulator"} {
    return u_accumulator
  }
  if {![dict exists $::owners $inst]} {
    return "no register reached"
  }
  set units [lsort -unique [dict get $::owners $inst]]
  if {[llength $units] > 1} {
    return "shared by units"
  }
  return [lindex $units 0]
}

# GROUPS
set repair_prefixes {rebuffer fanout load_slew max_cap remap split wire input output}
proc power_group {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^clk_(root|feed_|trunk_)} $name]} {
    return "clock feed and trunk"
  }
  if {[regexp {^clk_(tap_.*_buffer|branch_)} $name]} {
    return "clock taps and branches"
  }
  if {[string match clk_pad_* $name]} {
    return "tap delay buffers"
  }
  if {$master eq "sg13g2_slgcp_1"} {
    return "clock gates"
  }
  if {[dict exists $::reset_cells $inst] || [output_net $inst] eq $::reset_root} {
    return "core reset tree"
  }
  if {[dict exists $::clock_cells $inst]} {
    return "clock leaf buffers"
  }
  if {[dict exists $::ring_clock_cells $inst]} {
    return "ring_clk tree"
  }
  set net [output_net $inst]
  if {[is_repeater $inst] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    return "clock leaf buffers"
  }
  if {[dict exists $::scan_cells $inst]} {
    return "scan_en tree"
  }
  if {[string match hold* $name]} {
    return "hold buffers"
  }
  foreach prefix $::repair_prefixes {
    if {[string match ${prefix}* $name]} {
      return "repair: $prefix*"
    }
  }
  if {[[$inst getMaster] isBlock]} {
    return SRAMs
  }
  if {[[$inst getMaster] isSequential]} {
    return "registers: [unit_of $name]"
  }
  if {[string match sg13g2_tie* $master]} {
    return "tie cells"
  }
  if {[regexp {^(sg13g2_fill|sg13g2_decap|sg13g2_antenna)} $master] || [string match scan_out_buffer* $name]} {
    return rest
  }
  return "combinational: [combinational_unit $inst]"
}

# POWER
set scene [sta::cmd_scene]
set groups [dict create]
set signoff_groups [dict create]
set total {0.0 0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  set db_inst [sta::sta_to_db_inst $inst]
  set group [power_group $db_inst]
  set master [$db_inst getMaster]
  if {[$master isBlock]} {
    set signoff_group macro
  } elseif {[dict exists $clock_cells $db_inst] || [dict exists $ring_clock_cells $db_inst]} {
    set signoff_group clock
  } elseif {[$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} {
    set signoff_group sequential
  } else {
    set signoff_group combinational
  }
  foreach {table key} [list groups $group signoff_groups $signoff_group] {
    dict update $table $key entry {
      if {![info exists entry]} {
        set entry {0 0.0 0.0 0.0 0.0}
      }
      set entry [concat [expr {[lindex $entry 0] + 1}] [lmap old [lrange $entry 1 end] new $power {expr {$old + $new}}]]
    }
  }
  set total [lmap old $total new $power {expr {$old + $new}}]
}

# REGISTER CLOCK PINS
# With every register pin but CLK held still, what a register draws is what its clock pin
# costs. This changes the rates for the rest of the session, so it comes last.
set register_clock {0.0 0.0 0.0 0.0}
set registers {}
foreach inst [sta::network_leaf_instances] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
    lappend registers $inst
  }
}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    set name [plain $pin]
    if {[get_property $pin lib_pin_name] ne "CLK" && [info exists activity($name)]} {
      set_power_activity -pins $pin -density 0 -duty [lindex $activity($name) 1]
    }
  }
}
foreach inst $registers {
  set register_clock [lmap old $register_clock new [sta::instance_power $inst $scene] {expr {$old + $new}}]
}

# REPORT
proc milliwatts {values} {
  lmap value $values {format %8.3f [expr {$value * 1e3}]}
}

puts [format "\n%-42s %6s %8s %8s %8s %8s" group cells internal switch leakage total]
foreach row [lsort -real -decreasing -index 1 [lmap {key value} $groups {list $key [lindex $value 4] $value}]] {
  lassign [lindex $row 2] count internal switching leakage sum
  puts [format "%-42s %6d %s" [lindex $row 0] $count [join [milliwatts [list $internal $switching $leakage $sum]]]]
}
puts [format "%-42s %6s %s" total "" [join [milliwatts $total]]]

puts [format "\n%-42s %6s %8s %8s %8s %8s" "sign-off grouping" cells internal switch leakage total]
foreach row [lsort -real -decreasing -index 1 [lmap {key value} $signoff_groups {list $key [lindex $value 4] $value}]] {
  lassign [lindex $row 2] count internal switching leakage sum
  puts [format "%-42s %6d %s" [lindex $row 0] $count [join [milliwatts [list $internal $switching $leakage $sum]]]]
}

set clock_rows {"clock feed and trunk" "clock taps and branches" "tap delay buffers" "clock gates" "clock leaf buffers" "ring_clk tree"}
set clock_total 0.0
foreach row $clock_rows {
  if {[dict exists $groups $row]} {
    set clock_total [expr {$clock_total + [lindex [dict get $groups $row] 4]}]
  }
}
puts [format "\nclock network, cells above: %.3f mW" [expr {$clock_total * 1e3}]]
puts [format "register clock pins, data held still: %s mW" [join [milliwatts $register_clock]]]
puts [format "clock network with register clock pins: %.3f mW" [expr {($clock_total + [lindex $register_clock 3]) * 1e3}]]
