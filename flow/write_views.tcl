proc fail {message} {
  puts "views: $message"
  exit 1
}

foreach name {VIEW_STEP VIEW_DATABASE VIEW_CORNER VIEW_LIBERTY VIEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
proc wanted {name} {
  expr {[info exists ::env($name)] && $::env($name) ne ""}
}
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set spef [file join $::env(VIEW_DIR) saguenay_$corner.spef]
file mkdir $::env(VIEW_DIR)

# The parts of an area that no cut covers, as rectangles: cut into bands at every
# cut edge, each band's gaps, and runs of equal gaps in bands that touch joined.
proc uncovered {area cuts} {
  lassign $area left bottom right top
  set edges [list $bottom $top]
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    lappend edges [expr {max($bottom, min($top, $y0))}] [expr {max($bottom, min($top, $y1))}]
  }
  set edges [lsort -integer -unique $edges]
  set open {}
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      if {$y0 < $high && $y1 > $low} {
        lappend spans [list [expr {max($left, $x0)}] [expr {min($right, $x1)}]]
      }
    }
    set gaps {}
    set x $left
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend gaps [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right} {
      lappend gaps [list $x $right]
    }
    set still {}
    foreach gap $gaps {
      if {[dict exists $open $gap]} {
        dict set still $gap [dict get $open $gap]
      } else {
        dict set still $gap $low
      }
    }
    dict for {gap start} $open {
      if {![dict exists $still $gap]} {
        lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $low]
      }
    }
    set open $still
  }
  dict for {gap start} $open {
    lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $top]
  }
  return $rects
}

# DESIGN
# One corner is loaded in each session. With both loaded, the fast view took the slow
# corner's clock-to-output.
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

switch -- $step {
  parasitics {
    foreach name {EXTRACTION_RULES VIEW_CAPACITANCE_SCALE} {
      if {![wanted $name]} {
        fail "$name is not set"
      }
    }

    # PARASITICS
    # The rules hold one nominal corner. The corner's capacitance scale goes into the
    # SPEF's capacitance unit, so that every value of the file scales with it.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    set nominal $spef.nominal
    write_spef $nominal
    set source [open $nominal]
    set target [open $spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> unit name]} {
        set line "*C_UNIT [expr {$unit * $::env(VIEW_CAPACITANCE_SCALE)}] $name"
        set scaled 1
      }
      puts $target $line
    }
    close $source
    close $target
    file delete $nominal
    if {!$scaled} {
      fail "no capacitance unit in the written SPEF"
    }

    # NETLIST
    if {[wanted VIEW_NETLIST]} {
      write_verilog $::env(VIEW_NETLIST)
    }

    # ABSTRACT
    # Every layer that the block uses is blocked over the whole die, but the pins are
    # cut out of it with a spacing around them, so that the chip can reach the
    # signal pins at the edges and drop its vias onto the supply straps.
    if {[wanted VIEW_LEF]} {
      write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
      set channel [open $::env(VIEW_LEF)]
      set text [read $channel]
      close $channel
      if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
        fail "no obstructions in the written abstract"
      }
      set blocked [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$section]]

      set pins {}
      foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            dict lappend pins [[$box getTechLayer] getName] \
              [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }

      set die [$block getDieArea]
      set obstructions "\n  OBS\n"
      foreach {- layer} $blocked {
        set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
        set cuts {}
        if {[dict exists $pins $layer]} {
          foreach box [dict get $pins $layer] {
            lassign $box x0 y0 x1 y1
            lappend cuts [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                               [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
          }
        }
        append obstructions "    LAYER $layer ;\n"
        foreach rect [uncovered [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $cuts] {
          append obstructions "     RECT [join [lmap value $rect {format %g [expr {$value / $dbu}]}]] ;\n"
        }
      }
      append obstructions "  END\n"
      set text [string replace $text {*}$section $obstructions]
      if {![regsub {\n  CLASS BLOCK ;\n} $text "\n  CLASS BLOCK ;\n  SYMMETRY X ;\n" text]} {
        fail "no CLASS BLOCK line in the written abstract"
      }
      set channel [open $::env(VIEW_LEF) w]
      puts -nonewline $channel $text
      close $channel
    }
  }

  model {
    if {![wanted VIEW_SDC]} {
      fail "VIEW_SDC is not set"
    }
    if {![file exists $spef]} {
      fail "no parasitics at $spef; run the parasitics step first"
    }

    # CONSTRAINTS
    # The timing model would count the ports' driving cell into every arc, and the chip
    # drives the pins with its own cells, so the model is timed from a copy without it.
    set source [open $::env(VIEW_SDC)]
    set lines [split [read $source] "\n"]
    close $source
    set sdc_copy [file join $::env(VIEW_DIR) saguenay_${corner}_model.sdc]
    set copy [open $sdc_copy w]
    set dropped 0
    foreach line $lines {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
      }
      puts $copy $line
    }
    close $copy
    if {$dropped == 0} {
      fail "$::env(VIEW_SDC) has no set_driving_cell line to drop"
    }
    read_sdc $sdc_copy
    set_propagated_clock [all_clocks]
    read_spef $spef

    # TIMING MODEL
    write_timing_model -library_name saguenay_$corner [file join $::env(VIEW_DIR) saguenay_$corner.lib]
    file delete $sdc_copy
  }

  default {
    fail "VIEW_STEP is parasitics or model, not $step"
  }
}
