source [file join [file dirname [info script]] clock_cells.tcl]

# TAP ARRIVALS
# The tap of a sink is found by walking up its clock net's drivers to a net named
# clk_tap_*. A tap's arrival is taken midway between the earliest and the latest arrival of
# its sinks at the slow corner, since the skew that counts is that of the extremes.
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
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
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
      lassign [expr {[info exists entry] ? $entry : [list $arrival $arrival]}] earliest latest
      set entry [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
    }
  }
  set means [dict create]
  dict for {name entry} $sums {
    lassign $entry earliest latest
    dict set means $name [expr {($earliest + $latest) / 2}]
  }
  return $means
}

proc tap_buffer {block name} {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock balance: tap net $name has no driver"
}

# The delay cells in front of a tap, nearest to the tap first.
proc tap_pads {tap} {
  set pads {}
  set iterm [$tap findITerm A]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} {
      return $pads
    }
    lappend pads $driver
    set iterm [$driver findITerm A]
  }
}

# SRAM CLOCK OFFSET
# The SRAM clock pins are clocked SRAM_CLOCK_OFFSET ahead of the registers, so that their
# inputs meet the macros' hold time without delay cells. An SRAM tap aims that much earlier.
proc tap_offset {name} {
  if {[string match *_sram* $name]} {
    if {![info exists ::env(SRAM_CLOCK_OFFSET)]} {
      error "clock balance: SRAM_CLOCK_OFFSET is not set"
    }
    return $::env(SRAM_CLOCK_OFFSET)
  }
  return 0.0
}

# The distance of every tap from its own aim.
proc tap_errors {aim} {
  set errors [dict create]
  dict for {name mean} [tap_arrivals] {
    dict set errors $name [expr {$mean - ($aim - [tap_offset $name])}]
  }
  return $errors
}

# BALANCE
# A tap is slowed by delay cells in front of it. The delay of a buf_4 (about 0.13 ns) was
# the only step once, and about 250 of them padded the taps. The cells below step from
# 0.1 ns to 0.55 ns at the slow corner with little load, so a tap needs one or two.
set ::clock_pad_ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set ::clock_tap_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}

# A tap that drives one clock gate may also be a buf_2 or a buf_1, which gives the gated
# taps the small steps that their single load leaves them.
proc tap_sizes {tap} {
  set output [$tap findITerm X]
  if {[llength [loads [$output getNet]]] == 1} {
    return [concat $::clock_tap_sizes sg13g2_buf_2 sg13g2_buf_1]
  }
  return $::clock_tap_sizes
}

proc add_pad {block tap {master sg13g2_dlygate4sd3_1}} {
  set tap_input [$tap findITerm A]
  set station_net [$tap_input getNet]
  $tap_input disconnect
  set box [$tap getBBox]
  set pad_net [clock_buffer $block [[ord::get_db] findMaster $master] clk_pad_[incr ::clock_pad_count] \
                 [$box xMin] [$box yMin] $station_net]
  $tap_input connect $pad_net
}

proc remove_pad {tap} {
  set pad [lindex [tap_pads $tap] 0]
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm X] getNet]
  [$tap findITerm A] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
  [$tap findITerm A] connect $input_net
}

# The delay of the delay cells in front of a tap, as timed.
proc pads_delay {tap} {
  set total 0.0
  foreach pad [tap_pads $tap] {
    set input [get_property [sta::db_to_sta_pin [$pad findITerm A]] arrival_max_rise]
    set output [get_property [sta::db_to_sta_pin [$pad findITerm X]] arrival_max_rise]
    set total [expr {$total + $output - $input}]
  }
  return $total
}

# The aim is the latest tap mean, SRAM taps counted with their offset, once every tap is
# the strongest buffer and has lost its delay cells. A tap more than 0.9 ns early first
# gains delay cells of the longest delay, and a late tap loses delay cells while it lies
# late by more than half of one. Then every size of the tap cell and of the delay cell
# next to it is tried, and again with one and with two more delay cells, up to two in
# all, each of which joins only where it brings the tap 30 ps nearer to its aim. A later round passes the aim of the first and
# leaves alone every tap within the given tolerance of it, so that few nets change and
# need routing again, and may give one more delay cell only to a tap that has none or that
# the sizes leave more than 60 ps from its aim. Given a list of taps, the balance takes
# their delay cells out and builds them again, and leaves every other tap alone.
proc balance_taps {block {aim ""} {tolerance 0.0} {more_pads 1} {only {}}} {
  set fastest [[ord::get_db] findMaster sg13g2_buf_16]
  set taps [dict create]
  foreach net [$block getNets] {
    if {[string match clk_tap_* [$net getName]]} {
      dict set taps [$net getName] [tap_buffer $block [$net getName]]
    }
  }
  if {$aim eq ""} {
    dict for {name tap} $taps {
      if {[$tap getMaster] ne $fastest} {
        $tap swapMaster $fastest
      }
    }
    set bare {}
    dict for {name mean} [tap_arrivals] {
      lappend bare [expr {$mean - [pads_delay [dict get $taps $name]] + [tap_offset $name]}]
    }
    set aim [tcl::mathfunc::max {*}$bare]
  }

  set added 0
  set removed 0
  set resized 0
  dict for {name tap} $taps {
    if {[llength $only]} {
      if {$name ni $only} {
        continue
      }
      while {[llength [tap_pads $tap]]} {
        remove_pad $tap
        incr removed
      }
    }
    set target [expr {$aim - [tap_offset $name]}]
    set mean [dict get [tap_arrivals_of $name] $name]
    if {abs($mean - $target) <= $tolerance} {
      continue
    }

    # Coarse steps.
    for {set trial 0} {$trial < 12} {incr trial} {
      set pads [tap_pads $tap]
      if {[llength $pads] && $mean - $target > [pads_delay $tap] / [llength $pads] / 2} {
        remove_pad $tap
        incr removed
      } elseif {$target - $mean > 0.9} {
        add_pad $block $tap
        incr added
      } else {
        break
      }
      set mean [dict get [tap_arrivals_of $name] $name]
    }

    # Fine steps.
    set cells [list $tap]
    set ladders [list [tap_sizes $tap]]
    set pads [tap_pads $tap]
    if {[llength $pads]} {
      lappend cells [lindex $pads 0]
      lappend ladders $::clock_pad_ladder
    }
    lassign [search_sizes $name $target $cells $ladders] error masters
    if {!$more_pads && [llength $pads] && $error <= 0.06} {
      foreach cell $cells master $masters {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
      if {[$tap getMaster] ne $fastest} {
        incr resized
      }
      continue
    }
    for {set extra 0} {$extra < 2 && [llength $cells] < 3} {incr extra} {
      add_pad $block $tap sg13g2_buf_8
      set more_cells [linsert $cells 1 [lindex [tap_pads $tap] 0]]
      set more_ladders [linsert $ladders 1 $::clock_pad_ladder]
      lassign [search_sizes $name $target $more_cells $more_ladders] more_error more_masters
      if {$more_error >= $error - 0.03} {
        remove_pad $tap
        break
      }
      set cells $more_cells
      set ladders $more_ladders
      set error $more_error
      set masters $more_masters
      incr added
    }
    foreach cell $cells master $masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
    if {[$tap getMaster] ne $fastest} {
      incr resized
    }
  }
  return [list $aim $added $removed $resized]
}

# Tries every combination of the given masters on the given cells of one tap, and
# returns the least distance from the target with the masters that give it.
proc search_sizes {name target cells ladders} {
  if {![llength $cells]} {
    return [list [expr {abs($target - [dict get [tap_arrivals_of $name] $name])}] {}]
  }
  set cell [lindex $cells 0]
  set best ""
  foreach master [lindex $ladders 0] {
    $cell swapMaster [[ord::get_db] findMaster $master]
    lassign [search_sizes $name $target [lrange $cells 1 end] [lrange $ladders 1 end]] error rest
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error [concat [list $master] $rest]]
    }
  }
  return $best
}

# The arrival of one tap, for the size trials.
proc tap_arrivals_of {name} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  set stack [list [$block findNet $name]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK} && [$master getName] ne "sg13g2_slgcp_1"} {
          set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
          set earliest [expr {$count ? min($earliest, $arrival) : $arrival}]
          set latest [expr {$count ? max($latest, $arrival) : $arrival}]
          incr count
          continue
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return [dict create $name [expr {$count ? ($earliest + $latest) / 2 : 0.0}]]
}

set ::clock_pad_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_pad_(\d+)_buffer$} [$inst getName] -> index] && $index > $::clock_pad_count} {
    set ::clock_pad_count $index
  }
}

# EXTRACTED AIM
# On extracted wires every tap arrives later than on placement parasitics, and the aim
# moves with them. It is the median tap, SRAM taps counted with their offset, or a little
# below the latest tap that has no delay cell to give up, whichever is later.
proc extracted_aim {block} {
  set errors [dict values [tap_errors 0.0]]
  set median [lindex [lsort -real $errors] [expr {[llength $errors] / 2}]]
  set latest_bare $median
  dict for {name error} [tap_errors 0.0] {
    if {![llength [tap_pads [tap_buffer $block $name]]]} {
      set latest_bare [expr {max($latest_bare, $error - 0.03)}]
    }
  }
  return [expr {max($median, $latest_bare)}]
}

# TRIM
# After the first balance on routed wires, the taps are trimmed by cell sizes alone: a
# size change keeps every net and its extracted wiring, where a delay cell added or
# removed takes the station net's parasitics with it until the next extraction. Every
# combination of sizes of the tap cell and of up to two delay cells in front of it is
# timed, since one size at a time stalled: a larger tap cell loads the cell before it
# more, and can make the tap later.
proc trim_taps {block aim tolerance} {
  set steps 0
  dict for {name error} [tap_errors $aim] {
    if {abs($error) <= $tolerance} {
      continue
    }
    set tap [tap_buffer $block $name]
    set target [expr {$aim - [tap_offset $name]}]
    set cells [list $tap]
    set ladders [list [tap_sizes $tap]]
    foreach pad [lrange [tap_pads $tap] 0 1] {
      lappend cells $pad
      lappend ladders $::clock_pad_ladder
    }
    set masters [lmap cell $cells {[$cell getMaster] getName}]
    lassign [search_sizes $name $target $cells $ladders] best best_masters
    if {$best >= abs($error)} {
      set best_masters $masters
    } elseif {$best_masters ne $masters} {
      incr steps
    }
    foreach cell $cells master $best_masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
  }
  return [list $aim $steps]
}
