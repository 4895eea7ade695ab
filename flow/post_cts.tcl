source [file join [file dirname [info script]] clock_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEAF BUFFERS
# Legalization puts no cell of its own into a placement region, so a leaf buffer whose
# sinks all stand in one region was pushed out of it. It goes back to the centre of its
# sinks and joins their group.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  set sinks [loads $net]
  set groups [lsort -unique [lmap iterm $sinks {[$iterm getInst] getGroup}]]
  if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
    continue
  }
  lassign [centre $sinks] x y
  place_clock_cell $block $inst $x $y
  if {[$inst getGroup] eq "NULL"} {
    [lindex $groups 0] addInst $inst
  }
  incr moved
}
puts "clock leaves: $moved leaf buffers moved back to their sinks"

# DESIGNED TREES
# The first setup repair takes out buffers on paths with slack to spare, and it had
# rebuilt the core reset's tree into chains of single-drive buffers up to 30 deep. The
# reset and scan_en trees that the builder made are kept as they are.
set kept 0
foreach root $::designed_tree_roots {
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    $net setDoNotTouch 1
    incr kept
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
puts "designed trees: $kept nets of the core reset and scan_en kept from repair"

# LATE TAPS
# A tap behind a clock gate reaches its registers a gate delay later than a plain tap, and
# the latest taps set the aim that every other tap is padded up to. Taps within 0.1 ns of
# the latest move from their station to the trunk node above it, which skips the station
# buffer and its branch buffer, as long as no trunk buffer drives more than eight loads.
# Moving taps further up, to the first level, or every tap within 0.25 ns, loaded those
# nets and made every station later.
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
set late_window 0.10
set means [tap_errors 0.0]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set moved_taps {}
foreach {name mean} [lsort -stride 2 -index 1 -real -decreasing $means] {
  if {$mean < $latest - $late_window} {
    break
  }
  set tap_input [[tap_buffer $block $name] findITerm A]
  set station_net [$tap_input getNet]
  if {![regexp {^clk_trunk_3_\d+$} [$station_net getName]]} {
    continue
  }
  set node_net [[[tap_buffer $block [$station_net getName]] findITerm A] getNet]
  if {[llength [loads $node_net]] >= 8} {
    continue
  }
  $tap_input disconnect
  $tap_input connect $node_net
  lappend moved_taps [list $tap_input $station_net]
  puts [format "late tap %s (%.3f ns) moved from %s to %s" $name $mean [$station_net getName] [$node_net getName]]
}
estimate_parasitics -placement
set means [tap_errors 0.0]
set new_latest [tcl::mathfunc::max {*}[dict values $means]]
puts [format "late taps: %d moved one trunk level up, latest %.3f ns before and %.3f ns after" \
        [llength $moved_taps] $latest $new_latest]

# The moves load the trunk nodes, which delays every station below them. Unless the latest
# tap comes at least 20 ps earlier, they are taken back.
if {$new_latest > $latest - 0.02} {
  foreach move $moved_taps {
    lassign $move tap_input station_net
    $tap_input disconnect
    $tap_input connect $station_net
  }
  estimate_parasitics -placement
  set means [tap_errors 0.0]
  puts "late taps: moves taken back"
}
foreach {name mean} [lsort -stride 2 -index 1 -real -decreasing $means] {
  puts [format "tap %-34s %.3f ns before balance" $name $mean]
}

# TAP FANOUT
# The tree builder may hang more than eight leaf buffers on a tap, and a station may have
# more than eight taps. The loads are shared out between new buffers, nearest first, so
# that no clock cell drives more than eight.
set split 0
foreach net [$block getNets] {
  if {![string match clk_tap_* [$net getName]] && ![string match clk_gate_* [$net getName]]
      && ![string match clk_trunk_3_* [$net getName]]} {
    continue
  }
  set sinks [lsort -command {apply {{a b} {expr {[lindex [centre [list $a]] 0] - [lindex [centre [list $b]] 0]}}}} [loads $net]]
  if {[llength $sinks] <= 8} {
    continue
  }
  set groups [expr {int(ceil([llength $sinks] / 8.0))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set members [lrange $sinks $first [expr {$first + $size - 1}]]
    lassign [centre $members] x y
    foreach iterm $members {
      $iterm disconnect
    }
    set branch [clock_buffer $block [[ord::get_db] findMaster sg13g2_buf_16] clk_branch_[incr split] $x $y $net]
    foreach iterm $members {
      $iterm connect $branch
    }
  }
}
puts "clock taps: $split buffers added under taps with more than eight loads"

# CLOCK CELL SIZES
# A leaf buffer drives at most eight registers within 100 um and a branch buffer at most
# eight leaf buffers, and the sizes that the builder and the split chose left the worst
# sink slew near 80 ps against a target of 200 ps. Each leaf and branch buffer goes one
# size down, to save the clock's internal power, and back where the slew at one of its
# loads would pass 120 ps, which leaves room for the routed wires.
set downsized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_leaf_*_clk_* $name] && $master eq "sg13g2_buf_8"} {
    set smaller sg13g2_buf_4
  } elseif {[string match clk_branch_* $name] && $master eq "sg13g2_buf_16"} {
    set smaller sg13g2_buf_8
  } else {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $smaller]
  lappend downsized [list $inst $master]
}
estimate_parasitics -placement
set restored 0
foreach entry $downsized {
  lassign $entry inst master
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [loads [$iterm getNet]] {
      set slew [get_property [sta::db_to_sta_pin $load] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst > 0.120} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts [format "clock cell sizes: %d leaf and branch buffers one size down, %d of them restored" \
        [llength $downsized] $restored]

# TAP BALANCE
# Two rounds on placement parasitics. A delay cell's input loads the station less than the
# tap that it stands in front of, so the first round makes the taps balanced before it
# early, and the second catches every tap more than 40 ps from the aim, by the sizes of its
# tap cell and delay cell where they bring it within 60 ps and by one more delay cell
# where not. Single size steps left taps 120 ps early, and a second round that could add
# delay cells everywhere added 33.
set aim ""
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  lassign [balance_taps $block $aim [expr {$round == 1 ? 0.0 : 0.04}] [expr {$round == 1}]] aim added removed resized
  puts [format "clock balance round %d: aim %.3f ns, %d delay cells added, %d removed, %d taps resized" \
          $round $aim $added $removed $resized]
}
estimate_parasitics -placement
set errors [dict values [tap_errors $aim]]
puts [format "clock balance: tap means %.3f to %.3f ns from their aims" [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]

# TIMING REPAIR
# Port budgets count from the built tree's mean arrival, so the constraints are read again
# before the timing repair that the clock tree step skipped.
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
if {[file exists [file join [file dirname [info script]] repair_timing.tcl]]} {
  source [file join [file dirname [info script]] repair_timing.tcl]
} else {
  repair_timing_helper
  detailed_placement
  check_placement -verbose
}
