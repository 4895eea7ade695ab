# LIBRARIES AND DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_INPUT)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# MARGINS
# Only real misses on the extracted wires count, so both margins default to 0.
# The SRAM clock pins still carry SRAM_HOLD_MARGIN through the constraints.
set setup_margin 0.0
set hold_margin 0.0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {![info exists ::env(SRAM_HOLD_MARGIN)]} {
  error "SRAM_HOLD_MARGIN is not set, so hold into the SRAMs would be judged without its margin"
}

# EXTRACTION
# One model of the platform's rules serves both corners, as in the flow's
# final report.
set spef [file rootname $::env(ECO_OUTPUT)].spef
# The routed design goes out as DEF and is extracted in a session of its own, as
# sign-off reads it (flow/extract_def.tcl). Like sign-off's, the slow corner's
# parasitics take 12% more capacitance and the fast corner's 12% less, written into
# each corner's copy as its capacitance unit.
set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
proc extract_routed {spef} {
  set ::env(EXTRACT_DEF) [file rootname $spef].def
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(DESIGN_DIR)/extract_def.tcl \
    > [file rootname $spef].extract.log 2>@1
  set source [open $spef]
  set text [read $source]
  close $source
  foreach corner $::env(CORNERS) {
    set scale [dict get $::capacitance_scale $corner]
    if {![regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "eco: no capacitance unit of 1 PF in $spef"
    }
    set copy [file rootname $spef]_$corner.spef
    set target [open $copy w]
    puts -nonewline $target $scaled
    close $target
    read_spef -corner $corner $copy
  }
}

# Slacks in ns, worst of each corner.
proc worst_slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene $corner $side]
}

proc figures {} {
  set result {}
  foreach corner [sta::scenes] {
    set name [$corner name]
    dict set result "setup slack $name" [format %.3f [worst_slack $corner max]]
    dict set result "hold slack $name" [format %.3f [worst_slack $corner min]]
  }
  dict set result "setup tns" [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  dict set result "hold tns" [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  dict set result "failing setup endpoints" [sta::endpoint_violation_count max]
  dict set result "failing hold endpoints" [sta::endpoint_violation_count min]
  dict set result "slew violations" [sta::max_slew_violation_count]
  dict set result "capacitance violations" [sta::max_capacitance_violation_count]
  dict set result "fanout violations" [sta::max_fanout_violation_count]
  return $result
}

extract_routed $spef
set before [figures]

# WHAT IS LEFT
set setup_left 0
set hold_left 0
foreach corner [sta::scenes] {
  if {[worst_slack $corner max] < $setup_margin} {
    set setup_left 1
  }
  if {[worst_slack $corner min] < $hold_margin} {
    set hold_left 1
  }
}
# Slew and capacitance count as left within 10% of their limits, since the routed
# wires change a little at every round.
set electrical_margin 0.1
proc electrical_short {margin} {
  foreach ratio [list [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]] {
    if {$ratio ne "" && $ratio < $margin} {
      return 1
    }
  }
  return 0
}
set electrical_left [electrical_short $electrical_margin]

# The clock taps are balanced on placement parasitics. On the extracted wires their mean
# arrivals, SRAM taps counted with their offset, may spread wider, and more than 50 ps is
# trimmed here.
source $::env(DESIGN_DIR)/clock_balance.tcl

# LEAVES
# The register skew is set by its extremes, which sit on single leaves. Once the taps are
# trimmed, the leaf buffer of the latest register is sized up or that of the earliest
# down, one leaf a step, while the spread over every clk register narrows and is still
# over the aim. A size that slows any of the leaf's sinks past 0.12 ns of slew is not
# taken.
set ::clock_leaf_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc register_extremes {} {
  set early_pin ""
  set late_pin ""
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    if {[tap_of [sta::sta_to_db_pin $pin]] eq ""} {
      continue
    }
    if {$early_pin eq "" || $arrival < $early} {
      set early_pin $pin
      set early $arrival
    }
    if {$late_pin eq "" || $arrival > $late} {
      set late_pin $pin
      set late $arrival
    }
  }
  return [list $early_pin $early $late_pin $late]
}

proc register_skew {} {
  lassign [register_extremes] early_pin early late_pin late
  return [expr {$late - $early}]
}

proc leaf_buffer {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[lsearch $::clock_leaf_sizes [[$inst getMaster] getName]] >= 0} {
        return $inst
      }
    }
  }
  return ""
}

proc leaf_slew {leaf} {
  set worst 0.0
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max_rise])}]
    }
  }
  return $worst
}

proc trim_leaves {aim {most 8}} {
  set steps 0
  lassign [register_extremes] early_pin early late_pin late
  while {$late - $early > $aim && $steps < $most} {
    set best [expr {$late - $early - 0.001}]
    set choice {}
    foreach pin [list $late_pin $early_pin] direction {up down} {
      set leaf [leaf_buffer $pin]
      if {$leaf eq ""} {
        continue
      }
      set current [[$leaf getMaster] getName]
      set at [lsearch $::clock_leaf_sizes $current]
      if {$direction eq "up"} {
        set candidates [lrange $::clock_leaf_sizes [expr {$at + 1}] end]
      } else {
        set candidates [lreverse [lrange $::clock_leaf_sizes 0 [expr {$at - 1}]]]
      }
      foreach master $candidates {
        $leaf swapMaster [[ord::get_db] findMaster $master]
        set skew [register_skew]
        if {$skew < $best && [leaf_slew $leaf] <= 0.12} {
          set best $skew
          set choice [list $leaf $master]
        }
      }
      $leaf swapMaster [[ord::get_db] findMaster $current]
    }
    if {![llength $choice]} {
      break
    }
    lassign $choice leaf master
    $leaf swapMaster [[ord::get_db] findMaster $master]
    incr steps
    lassign [register_extremes] early_pin early late_pin late
  }
  return [list [expr {$late - $early}] $steps]
}

set block [ord::get_db_block]
set tap_means [dict values [tap_errors 0.0]]
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_means] - [tcl::mathfunc::min {*}$tap_means]}]

# The register skew target is 150 ps on sign-off's parasitics, which read 8 to 11 ps more
# skew than this extraction on release 1.4's layouts, so the leaves are trimmed to 130 ps.
set register_skew_aim 0.13
set skew_start [register_skew]
set clock_left [expr {$tap_spread > 0.05 || $skew_start > $register_skew_aim}]

set report [open $::env(ECO_REPORT) w]
puts $report "ECO on [file normalize $::env(ECO_INPUT)]"
puts $report "parasitics extracted from the routed DEF with [file tail $::env(RCX_RULES)], capacitance scaled [join $::capacitance_scale {, }]"
puts $report "margins: setup $setup_margin ns, hold $hold_margin ns, SRAM inputs $::env(SRAM_HOLD_MARGIN) ns more"
puts $report ""

puts $report [format "clock tap means spread over %.3f ns" $tap_spread]
puts $report [format "register skew on clk %.3f ns, aim %.3f ns" $skew_start $register_skew_aim]
if {!$setup_left && !$hold_left && !$electrical_left && !$clock_left} {
  puts $report "nothing left: no setup, hold, slew or capacitance miss, so the database is passed on unchanged"
  puts $report ""
  dict for {figure value} $before {
    puts $report [format "%-32s %10s" $figure $value]
  }
  close $report
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  puts "eco: nothing left"
  exit
}

# STATE BEFORE REPAIR
# Every instance's master and place, and every net's pins, so that the
# changes can be listed and only the touched nets rerouted.
proc snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
# Up to six rounds, each on newly extracted wires, while the clock taps' arrivals spread
# over 50 ps, the register skew is over its aim or a setup, hold, slew or capacitance miss
# is left. The clock taps, and then the leaves, get cell sizes in the odd rounds. In the second and fourth, every tap still more than 40 ps from
# its aim has its delay cells built again. A size change keeps every net and its extracted wiring, so it is timed
# exactly. A full balance here, which adds and removes delay cells on wires not yet
# extracted, left the taps spread wider than it found them.
set inserted {}
set removed {}
set resized {}
set moved {}
set rerouted {}
for {set round 1} {$round <= 6} {incr round} {
  lassign [snapshot] cells_before nets_before

  # REPAIR
  # Setup first, then hold, then slew and capacitance, on the extracted wires.
  # Cells that stay are locked through legalization, so that only new and
  # resized cells move.
  global_route -start_incremental
  if {$clock_left} {
    if {$round == 1} {
      set clock_aim [extracted_aim $block]
      lassign [trim_taps $block $clock_aim 0.015] clock_aim steps
      puts $report [format "round %d clock taps: aim %.3f ns, %d taps resized" $round $clock_aim $steps]
      lassign [trim_leaves $register_skew_aim] skew steps
      puts $report [format "round %d clock leaves: register skew %.3f ns, %d leaves resized" $round $skew $steps]
    } elseif {$round == 2 || $round == 4} {
      set far_taps {}
      dict for {name error} [tap_errors $clock_aim] {
        if {abs($error) > 0.04} {
          lappend far_taps $name
        }
      }
      lassign [balance_taps $block $clock_aim 0.0 1 $far_taps] clock_aim pads_added pads_removed taps_resized
      puts $report [format "round %d clock taps: aim %.3f ns, %d taps rebuilt, %d delay cells added, %d removed" \
                      $round $clock_aim [llength $far_taps] $pads_added $pads_removed]
    } else {
      lassign [trim_taps $block $clock_aim 0.015] clock_aim steps
      puts $report [format "round %d clock taps: aim %.3f ns, %d taps resized" $round $clock_aim $steps]
      lassign [trim_leaves $register_skew_aim] skew steps
      puts $report [format "round %d clock leaves: register skew %.3f ns, %d leaves resized" $round $skew $steps]
    }
  }
  if {$setup_left} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  if {$hold_left || $setup_left} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  repair_design -slew_margin [expr {100 * $electrical_margin}] -cap_margin [expr {100 * $electrical_margin}]

  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGES
  lassign [snapshot] cells_after nets_after
  set round_inserted {}
  set round_resized {}
  set round_moved {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend round_inserted "$name [lindex $state 0]"
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      lappend round_resized "$name [lindex [dict get $cells_before $name] 0] -> [lindex $state 0]"
    } elseif {[dict get $cells_before $name] ne $state} {
      lappend round_moved $name
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend removed "$name [lindex $state 0]"
    }
  }
  lappend inserted {*}$round_inserted
  lappend resized {*}$round_resized
  lappend moved {*}$round_moved

  # A net is rerouted when its pins changed or one of its cells changed or moved.
  set touched_cells {}
  foreach line [concat $round_inserted $round_resized] {
    dict set touched_cells [lindex $line 0] 1
  }
  foreach name $round_moved {
    dict set touched_cells $name 1
  }
  set round_rerouted {}
  dict for {name pins} $nets_after {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$changed} {
      foreach pin $pins {
        if {[dict exists $touched_cells [lindex [split $pin /] 0]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend round_rerouted $name
    }
  }

  # ROUTING OF THE CHANGED NETS
  foreach name $round_rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt -verbose 1

  extract_routed $spef
  lappend rerouted {*}$round_rerouted
  set tap_means [dict values [tap_errors 0.0]]
  set tap_spread [expr {[tcl::mathfunc::max {*}$tap_means] - [tcl::mathfunc::min {*}$tap_means]}]
  set skew [register_skew]
  puts $report [format "round %d: %d nets rerouted, clock tap means spread over %.3f ns, register skew %.3f ns" \
                  $round [llength $round_rerouted] $tap_spread $skew]
  set clock_left [expr {$tap_spread > 0.05 || $skew > $register_skew_aim}]
  set setup_left 0
  set hold_left 0
  foreach corner [sta::scenes] {
    if {[worst_slack $corner max] < $setup_margin} {
      set setup_left 1
    }
    if {[worst_slack $corner min] < $hold_margin} {
      set hold_left 1
    }
  }
  set electrical_left [electrical_short $electrical_margin]
  if {!$clock_left && !$setup_left && !$hold_left && !$electrical_left} {
    break
  }
}
set after [figures]

puts $report ""
puts $report "CLOCK TAPS"
dict for {name mean} [tap_arrivals] {
  set tap [tap_buffer $block $name]
  puts $report [format "%-34s %.3f ns, %d delay cells, %s %s" $name $mean [llength [tap_pads $tap]] [[$tap getMaster] getName] \
                  [join [lmap pad [tap_pads $tap] {[$pad getMaster] getName}] " "]]
}
puts $report ""

# REPORT
puts $report [format "%-32s %10s %10s" figure before after]
dict for {figure value} $before {
  puts $report [format "%-32s %10s %10s" $figure $value [dict get $after $figure]]
}
puts $report ""
puts $report "inserted cells [llength $inserted]"
puts $report "removed cells [llength $removed]"
puts $report "resized cells [llength $resized]"
puts $report "moved cells [llength $moved]"
puts $report "rerouted nets [llength $rerouted]"
foreach {title lines} [list inserted $inserted removed $removed resized $resized moved $moved rerouted $rerouted] {
  puts $report ""
  puts $report "[string toupper $title]"
  foreach line $lines {
    puts $report $line
  }
}
close $report

write_db $::env(ECO_OUTPUT)
puts "eco: [llength $inserted] inserted, [llength $removed] removed, [llength $resized] resized, [llength $rerouted] nets rerouted"
