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
# The tree builder may hang more than eight leaf buffers on a tap. They are shared out
# between new buffers, nearest first, so that no clock cell drives more than eight.
set split 0
foreach net [$block getNets] {
  if {![string match clk_tap_* [$net getName]]} {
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
# Every tap's mean sink arrival is read at the slow corner with placement parasitics.
# Taps more than 30 ps ahead of the latest get buffers in front of them, a few at a time.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
set pad_delay 0.12
set balance_window 0.03

proc tap_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[string match clk_tap_* [$net getName]]} {
      return $net
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

proc tap_arrivals {} {
  set sums [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if {$tap eq ""} {
      continue
    }
    dict update sums [$tap getName] entry {
      lassign [expr {[info exists entry] ? $entry : {0.0 0}}] total count
      set entry [list [expr {$total + $arrival}] [expr {$count + 1}]]
    }
  }
  set means [dict create]
  dict for {name entry} $sums {
    lassign $entry total count
    dict set means $name [expr {$total / $count}]
  }
  return $means
}

# The first round takes a buffer's delay as 0.12 ns, and later rounds use the delay that
# the buffers of the round before were seen to add.
set pad_count 0
set padded [dict create]
set previous [dict create]
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  set means [tap_arrivals]
  set gains {}
  dict for {name pads} $padded {
    lappend gains [expr {([dict get $means $name] - [dict get $previous $name]) / $pads}]
  }
  if {[llength $gains]} {
    set pad_delay [expr {max(0.03, [tcl::mathfunc::max {*}$gains])}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  puts [format "clock balance round %d: tap means %.3f to %.3f ns, %.3f ns a buffer" $round $earliest $latest $pad_delay]
  set padded [dict create]
  set previous $means
  dict for {name mean} $means {
    set gap [expr {$latest - $mean}]
    set count [expr {int($gap / $pad_delay)}]
    if {$gap <= $balance_window || $count == 0} {
      continue
    }
    set tap_net [$block findNet $name]
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap [$iterm getInst]
      }
    }
    set tap_input [$tap findITerm A]
    set box [$tap getBBox]
    for {set index 0} {$index < $count} {incr index} {
      set station_net [$tap_input getNet]
      $tap_input disconnect
      set pad_net [clock_buffer $block $pad_master clk_pad_[incr pad_count] [$box xMin] [$box yMin] $station_net]
      $tap_input connect $pad_net
    }
    dict set padded $name $count
  }
  if {[dict size $padded] == 0} {
    break
  }
}
puts "clock balance: $pad_count delay buffers in front of the taps"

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
