proc fail {message} {
  puts "FAIL hold gap: $message"
  exit 1
}

foreach name {GAP_DATABASE GAP_LIB_DIR GAP_SDC GAP_REPORT_DIR FLOW_HOME OPENROAD_EXE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(GAP_DATABASE)]} {
  fail "no routed database at $::env(GAP_DATABASE)"
}
set report_dir [file normalize $::env(GAP_REPORT_DIR)]
file mkdir $report_dir

# VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}

define_corners slow fast
dict for {corner views} $corner_views {
  lassign $views stdcell suffix
  read_liberty -corner $corner $platform/lib/$stdcell.lib
  foreach macro $macros {
    set view $::env(GAP_LIB_DIR)/$macro$suffix.lib
    if {![file exists $view]} {
      fail "no $corner view $view"
    }
    read_liberty -corner $corner $view
  }
}
read_db $::env(GAP_DATABASE)

# CONSTRAINTS
# Scan pins free as in the layout flow. SRAM_HOLD_MARGIN is cleared so that
# the SRAM clock pins keep the 50 ps of the specification and every slack is
# the raw one.
set ::env(SCAN_PINS_FREE) 1
unset -nocomplain ::env(SRAM_HOLD_MARGIN)
set ::clock_tree_built 1
source $platform/setRC.tcl
set estimate_source placement
if {[info exists ::env(GAP_ESTIMATE)] && $::env(GAP_ESTIMATE) ne ""} {
  set estimate_source $::env(GAP_ESTIMATE)
}
if {$estimate_source ni {placement global_routing}} {
  fail "GAP_ESTIMATE must be placement or global_routing"
}
estimate_parasitics -$estimate_source
# The port budgets take their reference pin from the timing at this point, as
# in the repair after the clock tree, and keep it for the extracted wires, so
# that port paths differ by their wires alone.
source $::env(GAP_SDC)
set_propagated_clock [all_clocks]

# ENDPOINT CLASSES
proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return other
  }
  set cell [get_property [$pin instance] ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match RM_IHPSG13_* $cell]} {
    switch -glob -- $port {
      A_DIN* {return sram_din}
      A_BM* {return sram_bm}
      A_ADDR* {return sram_addr}
      default {return sram_other}
    }
  }
  if {[string match sg13g2_sdf* $cell] || [string match sg13g2_df* $cell]} {
    switch -- $port {
      D {return register_d}
      SCD {return register_scd}
      SCE {return register_sce}
    }
  }
  return other
}

# Worst hold slack of every endpoint in one scene, in ns. An endpoint that
# ends paths of more than one group keeps its worst.
proc endpoint_slacks {scene} {
  set slacks {}
  foreach end [find_timing_paths -path_delay min -scenes $scene \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
    if {![dict exists $::classes $name]} {
      dict set ::classes $name [endpoint_class $pin]
    }
  }
  return $slacks
}

# ESTIMATE
set classes {}
set estimate {}
foreach corner {slow fast} {
  dict set estimate $corner [endpoint_slacks $corner]
}

# EXTRACTION
# As in the ECO stage: the routed DEF is extracted in a session of its own,
# and each corner reads a copy whose capacitance unit carries its scale.
set capacitance_scale {slow 1.12 fast 0.88}
set def $report_dir/saguenay.def
set spef $report_dir/saguenay.spef
write_def $def
set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
set ::env(SC_LEF) $platform/lef/sg13g2_stdcell.lef
set ::env(ADDITIONAL_LEFS) [lmap macro $macros {string cat $platform/lef/$macro.lef}]
set ::env(RCX_RULES) $platform/rcx_patterns.rules
set ::env(EXTRACT_DEF) $def
set ::env(EXTRACT_SPEF) $spef
set extract_script [file join [file dirname [file normalize [info script]]] .. flow extract_def.tcl]
if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads 4 $extract_script \
              > $report_dir/extract.log 2>@1}]} {
  fail "extraction failed, see $report_dir/extract.log"
}
set source [open $spef]
set text [read $source]
close $source
set spef_nets [regexp -all -line {^\*D_NET } $text]
foreach corner {slow fast} {
  set scale [dict get $capacitance_scale $corner]
  if {![regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT $scale PF" scaled]} {
    fail "no capacitance unit of 1 PF in $spef"
  }
  set copy $report_dir/saguenay_$corner.spef
  set target [open $copy w]
  puts -nonewline $target $scaled
  close $target
  read_spef -corner $corner $copy
}
unset text scaled

# EXTRACTED WIRES
set extracted {}
foreach corner {slow fast} {
  dict set extracted $corner [endpoint_slacks $corner]
}

# PER ENDPOINT
set table [open $report_dir/hold_gap.tsv w]
puts $table "corner\tclass\tendpoint\testimate_ns\textracted_ns\tgap_ns"
foreach corner {slow fast} {
  foreach name [lsort [dict keys [dict get $extracted $corner]]] {
    if {![dict exists $estimate $corner $name]} {
      continue
    }
    set before [dict get $estimate $corner $name]
    set after [dict get $extracted $corner $name]
    puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $corner [dict get $classes $name] $name \
                   $before $after [expr {$after - $before}]]
  }
}
close $table

# SUMMARY
# An endpoint counts as near its margin where its estimated slack is below
# 0.3 ns, since those are the endpoints that repair before routing works on.
# The lowest gap of the whole class is kept apart. Percentiles take the
# nearest rank.
set near_limit 0.3
proc rank {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  lindex $sorted $index
}

set order {sram_din sram_bm sram_addr sram_other register_d register_scd register_sce other}
set summary [open $report_dir/hold_gap.txt w]
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    incr signal_nets
  }
}
foreach channel [list stdout $summary] {
  puts $channel "database [file normalize $::env(GAP_DATABASE)], estimate from $estimate_source"
  puts $channel "extracted nets $spef_nets, signal nets $signal_nets"
}
foreach corner {slow fast} {
  set lines [list [format "%-6s %-13s %6s %6s %8s %8s %8s %8s %8s %10s %10s" \
                     corner class ends near "gap min" "gap p5" "gap p50" "gap max" "all min" "worst est" "worst ext"]]
  foreach class $order {
    set ends 0
    set gaps {}
    set lowest_gap ""
    set worst_estimate ""
    set worst_extracted ""
    dict for {name after} [dict get $extracted $corner] {
      if {[dict get $classes $name] ne $class || ![dict exists $estimate $corner $name]} {
        continue
      }
      incr ends
      set before [dict get $estimate $corner $name]
      if {$worst_estimate eq "" || $before < $worst_estimate} {
        set worst_estimate $before
      }
      if {$worst_extracted eq "" || $after < $worst_extracted} {
        set worst_extracted $after
      }
      set gap [expr {$after - $before}]
      if {$lowest_gap eq "" || $gap < $lowest_gap} {
        set lowest_gap $gap
      }
      if {$before < $near_limit} {
        lappend gaps $gap
      }
    }
    if {!$ends} {
      lappend lines [format "%-6s %-13s %6d" $corner $class 0]
      continue
    }
    if {[llength $gaps]} {
      set gaps [lsort -real $gaps]
      set spread [format "%8.3f %8.3f %8.3f %8.3f" [lindex $gaps 0] [rank $gaps 0.05] \
                    [rank $gaps 0.5] [lindex $gaps end]]
    } else {
      set spread [format "%8s %8s %8s %8s" - - - -]
    }
    lappend lines [format "%-6s %-13s %6d %6d %s %8.3f %10.3f %10.3f" $corner $class $ends [llength $gaps] \
                     $spread $lowest_gap $worst_estimate $worst_extracted]
  }
  foreach channel [list stdout $summary] {
    puts $channel [join $lines \n]
  }
}

# GAP BY ESTIMATED SLACK
# Every class together, to show how the gap grows with the estimated wire
# delay and so with the estimated slack.
set bands {0.0 0.1 0.2 0.3 0.5 1.0 100.0}
foreach corner {slow fast} {
  set lines [list [format "%-6s %-12s %6s %8s %8s %8s" corner "estimate" ends "gap min" "gap p5" "gap p50"]]
  foreach low [lrange $bands 0 end-1] high [lrange $bands 1 end] {
    set gaps {}
    dict for {name after} [dict get $extracted $corner] {
      if {![dict exists $estimate $corner $name]} {
        continue
      }
      set before [dict get $estimate $corner $name]
      if {$before >= $low && $before < $high} {
        lappend gaps [expr {$after - $before}]
      }
    }
    if {![llength $gaps]} {
      continue
    }
    set gaps [lsort -real $gaps]
    lappend lines [format "%-6s %5.1f-%-6.1f %6d %8.3f %8.3f %8.3f" $corner $low $high [llength $gaps] \
                     [lindex $gaps 0] [rank $gaps 0.05] [rank $gaps 0.5]]
  }
  foreach channel [list stdout $summary] {
    puts $channel [join $lines \n]
  }
}
close $summary

# Endpoints timed on one side only are left out of the table and counted here.
foreach corner {slow fast} {
  set estimate_only 0
  foreach name [dict keys [dict get $estimate $corner]] {
    if {![dict exists $extracted $corner $name]} {
      incr estimate_only
    }
  }
  set extracted_only 0
  foreach name [dict keys [dict get $extracted $corner]] {
    if {![dict exists $estimate $corner $name]} {
      incr extracted_only
    }
  }
  puts "hold gap $corner: [dict size [dict get $extracted $corner]] endpoints extracted,\
    $estimate_only on the estimate only, $extracted_only on the extracted wires only"
}
puts "PASS hold gap: $report_dir/hold_gap.txt"
