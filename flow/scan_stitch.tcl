# The spare cells come first, so that the chains take up their registers.
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CHAINS PER CLOCK
set chain_clocks {
  clk      {0 1 2 3 4 5 6 7}
  ring_clk {8}
}
set column_width 20.0   ;# serpentine column inside a chain, um

# CLOCK TRACING
# Before the tree a flop's clock comes from a port, through clock gates and
# the odd buffer that synthesis or port buffering left.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc net_of {inst pin block} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc center {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SCAN FLOPS BY CLOCK
set flops_by_clock {}
set unknown {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_clocks $source]} {
    lappend unknown "[$inst getName] ($source)"
    continue
  }
  dict lappend flops_by_clock $source $inst
}
if {[llength $unknown]} {
  error "scan stitch: [llength $unknown] scan flops have no chain clock: [lrange $unknown 0 9]"
}

# SYNCHRONIZER PAIRS
# A chain never ends on a synchronizer's first stage: the second stage always
# follows it, so that the first stage still drives only its own second stage.
set follower {}
set followed {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] ||
      ![regexp {(^|\.)stage1\$} [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    error "scan stitch: first stage [$inst getName] does not drive exactly one flop"
  }
  set second [[lindex $loads 0] getInst]
  dict set follower $inst $second
  dict set followed $second 1
}

# CHAIN ORDER
# Chains of one clock lie in bands of equal flop count, stacked by the height
# of their scan_in pins. Each chain leaves the west edge along the upper half
# of its band and comes back along the lower half, in serpentine columns.
proc serpentine {units column_width direction} {
  set keyed {}
  foreach unit $units {
    lassign [lindex $unit 1] x y
    set column [expr {int(floor($x / $column_width))}]
    set rank [expr {$direction > 0 ? $column : -$column}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $rank $height $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc pin_height {block name dbu} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set box [$bpin getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  error "scan stitch: port $name is not placed"
}

set chains {}
dict for {clock indices} $chain_clocks {
  set units {}
  foreach inst [dict get $flops_by_clock $clock] {
    if {[dict exists $followed $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $follower $inst]} {
      lappend members [dict get $follower $inst]
    }
    lappend units [list $members [center $inst $dbu]]
  }

  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 0]]
  }
  set count [llength $indices]
  if {$total < 2 * $count} {
    error "scan stitch: $total flops on $clock for $count chains"
  }

  set by_pin {}
  foreach index $indices {
    lappend by_pin [list $index [pin_height $block "scan_in\[$index\]" $dbu]]
  }
  set by_pin [lsort -real -index 1 $by_pin]

  set units [lsort -real -index {1 1} $units]
  set band 0
  set taken 0
  set band_units {}
  foreach unit $units {
    lappend band_units $unit
    incr taken [llength [lindex $unit 0]]
    if {$taken >= ($band + 1) * $total / double($count) && $band < $count - 1} {
      dict set chains [lindex $by_pin $band 0] $band_units
      set band_units {}
      incr band
    }
  }
  dict set chains [lindex $by_pin $band 0] $band_units
}

set ordered_chains {}
dict for {index band_units} $chains {
  set half [expr {[llength $band_units] / 2}]
  set lower [lrange $band_units 0 [expr {$half - 1}]]
  set upper [lrange $band_units $half end]
  set flops {}
  foreach unit [concat [serpentine $upper $column_width 1] [serpentine $lower $column_width -1]] {
    lappend flops {*}[lindex $unit 0]
  }
  dict set ordered_chains $index $flops
}

set clock_of_chain {}
dict for {clock indices} $chain_clocks {
  foreach index $indices {
    dict set clock_of_chain $index $clock
  }
}

# STITCH
# An input buffer that port buffering put on scan_in carries the chain on.
proc scan_input_net {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [net_of $inst X $block]
    }
  }
  return $net
}

proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# scan_out stands tied low in the RTL. Its driver, a tie cell or a buffer
# behind one, is moved onto the last flop of the chain.
proc drive_scan_output {block db index net} {
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan stitch: scan_out\[$index\] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]

  if {[string match sg13g2_tie* $master]} {
    $driver disconnect
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set tie $inst
  } elseif {[string match sg13g2_buf_* $master]} {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    set tie ""
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
        }
      }
      if {[llength [$tie_net getITerms]] == 1} {
        [lindex [$tie_net getITerms] 0] disconnect
        odb::dbNet_destroy $tie_net
      }
    }
  } else {
    error "scan stitch: scan_out\[$index\] is driven by $master, not by a constant"
  }

  if {$tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]] && [unused $tie]} {
    odb::dbInst_destroy $tie
  }
}

file mkdir [file dirname $::env(SCAN_CHAIN_FILE)]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
foreach index [lsort -integer [dict keys $ordered_chains]] {
  set flops [dict get $ordered_chains $index]
  set clock [dict get $clock_of_chain $index]
  set previous [scan_input_net $block $index]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [net_of $inst Q $block]
  }
  drive_scan_output $block $db $index $previous

  puts $chain_file "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $flops]"
  foreach inst $flops {
    puts $chain_file "  [$inst getName]"
  }
  puts "scan stitch: chain $index on $clock, [llength $flops] flops"
}
close $chain_file

# The output buffers are new cells: tie their supply pins to the grid
global_connect
