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

# The delay buffers in front of a tap, nearest to the tap first.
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

# BALANCE
# The aim is the latest tap mean that remains once every tap is the strongest buffer and
# has lost its delay buffers. Each tap then gets delay buffers, measured one tap at a time,
# until it lies less than one buffer below the aim, and the sizes of the tap cell (buf_16,
# buf_8 or buf_4) and of the delay buffer next to it (buf_1 to buf_8) take up the rest.
proc add_pad {block tap} {
  set tap_input [$tap findITerm A]
  set station_net [$tap_input getNet]
  $tap_input disconnect
  set box [$tap getBBox]
  set pad_net [clock_buffer $block [[ord::get_db] findMaster sg13g2_buf_4] clk_pad_[incr ::clock_pad_count] \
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

# A later round passes the aim of the first and leaves alone every tap within the given
# tolerance of it, so that few nets change and need routing again.
proc balance_taps {block pad_delay {aim ""} {tolerance 0.0}} {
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
    set means [tap_arrivals]
    set bare [dict create]
    dict for {name mean} $means {
      dict set bare $name [expr {$mean - [llength [tap_pads [dict get $taps $name]]] * $pad_delay}]
    }
    set aim [tcl::mathfunc::max {*}[dict values $bare]]
  } else {
    set means [tap_arrivals]
  }

  set added 0
  set removed 0
  set resized 0
  dict for {name tap} $taps {
    set mean [dict get $means $name]
    if {abs($mean - $aim) <= $tolerance} {
      continue
    }
    for {set trial 0} {$trial < 12} {incr trial} {
      if {$mean > $aim && [llength [tap_pads $tap]]} {
        remove_pad $tap
        incr removed
      } elseif {$aim - $mean > $pad_delay} {
        add_pad $block $tap
        incr added
      } else {
        break
      }
      set mean [dict get [tap_arrivals_of $name] $name]
    }

    # Sizes of the tap cell and of the delay buffer next to it, nearest to the aim.
    set pads [tap_pads $tap]
    set pad_sizes [expr {[llength $pads] ? {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} : {none}}]
    set best [list [$tap getMaster] [expr {[llength $pads] ? [[lindex $pads 0] getMaster] : ""}] [expr {abs($aim - $mean)}]]
    foreach tap_size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
      $tap swapMaster [[ord::get_db] findMaster $tap_size]
      foreach pad_size $pad_sizes {
        if {$pad_size ne "none"} {
          [lindex $pads 0] swapMaster [[ord::get_db] findMaster $pad_size]
        }
        set trial_mean [dict get [tap_arrivals_of $name] $name]
        if {abs($aim - $trial_mean) < [lindex $best 2]} {
          set best [list [$tap getMaster] [expr {[llength $pads] ? [[lindex $pads 0] getMaster] : ""}] [expr {abs($aim - $trial_mean)}]]
        }
      }
    }
    $tap swapMaster [lindex $best 0]
    if {[llength $pads]} {
      [lindex $pads 0] swapMaster [lindex $best 1]
    }
    if {[lindex $best 0] ne $fastest} {
      incr resized
    }
  }
  return [list $aim $added $removed $resized]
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

# TRIM
# After the first balance on routed wires, the taps are trimmed by cell sizes alone, one
# step at a time: a size change keeps every net and its extracted wiring, where a delay
# buffer added or removed takes the station net's parasitics with it until the next
# extraction.
proc trim_taps {block aim tolerance} {
  set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set means [tap_arrivals]
  set steps 0
  dict for {name mean} $means {
    set tap [tap_buffer $block $name]
    set cells [concat [list $tap] [tap_pads $tap]]
    for {set step 0} {$step < 12 && abs($mean - $aim) > $tolerance} {incr step} {
      set faster [expr {$mean > $aim}]
      set best ""
      foreach cell $cells {
        set index [lsearch $ladder [[$cell getMaster] getName]]
        set next [expr {$faster ? $index + 1 : $index - 1}]
        if {$index < 0 || $next < 0 || $next >= [llength $ladder] || ($cell eq $tap && $next < 2)} {
          continue
        }
        set original [$cell getMaster]
        $cell swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
        set trial [dict get [tap_arrivals_of $name] $name]
        $cell swapMaster $original
        if {$best eq "" || abs($trial - $aim) < abs([lindex $best 1] - $aim)} {
          set best [list $cell $trial [lindex $ladder $next]]
        }
      }
      if {$best eq "" || abs([lindex $best 1] - $aim) >= abs($mean - $aim)} {
        break
      }
      [lindex $best 0] swapMaster [[ord::get_db] findMaster [lindex $best 2]]
      set mean [lindex $best 1]
      incr steps
    }
  }
  return [list $aim $steps]
}

# PADS BY PREDICTION
# Between extractions a delay buffer's effect is predicted, not measured: each tap more than
# the tolerance away from the aim gains or loses as many delay buffers as its distance from
# the aim in buffer delays, rounded.
proc pad_taps {block aim tolerance pad_delay} {
  set added 0
  set removed 0
  dict for {name mean} [tap_arrivals] {
    if {abs($mean - $aim) <= $tolerance} {
      continue
    }
    set tap [tap_buffer $block $name]
    set change [expr {round(($aim - $mean) / $pad_delay)}]
    for {set index 0} {$index < abs($change)} {incr index} {
      if {$change > 0} {
        add_pad $block $tap
        incr added
      } elseif {[llength [tap_pads $tap]]} {
        remove_pad $tap
        incr removed
      }
    }
  }
  return [list $added $removed]
}
