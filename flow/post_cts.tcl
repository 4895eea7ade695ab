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

# TAP FANOUT
# The tree builder may hang more than eight leaf buffers on a tap, and a station may have
# more than eight taps. The loads are shared out between new buffers, nearest first, so
# that no clock cell drives more than eight.
set split 0
foreach net [$block getNets] {
  if {![string match clk_tap_* [$net getName]] && ![string match clk_trunk_3_* [$net getName]]} {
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

# TAP BALANCE
# Two rounds on placement parasitics. A delay buffer adds about 0.13 ns here.
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set aim ""
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  lassign [balance_taps $block 0.13 $aim 0.02] aim added removed resized
  puts [format "clock balance round %d: aim %.3f ns, %d delay buffers added, %d removed, %d taps resized" \
          $round $aim $added $removed $resized]
}
estimate_parasitics -placement
set means [dict values [tap_arrivals]]
puts [format "clock balance: tap means %.3f to %.3f ns" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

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
