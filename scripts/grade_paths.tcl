# Setup endpoints of a routed layout under a speed grade's constraints, by
# class, at one corner on given parasitics. For each class: the endpoints
# under each slack bound, the worst slack and its path. The grade comes from
# CORE_PERIOD, which the functional constraints read.
#
# Settings: PATHS_DEF, PATHS_SPEF, PATHS_LIB_DIR (the flow's SRAM views),
# PATHS_REPORT_DIR, FLOW_HOME, CORE_PERIOD; PATHS_BOUNDS (slack bounds in ns,
# default "0.0 0.25").

proc fail {message} {
  puts "FAIL grade paths: $message"
  exit 1
}
foreach name {PATHS_DEF PATHS_SPEF PATHS_LIB_DIR PATHS_REPORT_DIR FLOW_HOME CORE_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {PATHS_DEF PATHS_SPEF} {
  if {![file exists $::env($name)]} {
    fail "no file at $::env($name)"
  }
}
set bounds {0.0 0.25}
if {[info exists ::env(PATHS_BOUNDS)] && $::env(PATHS_BOUNDS) ne ""} {
  set bounds $::env(PATHS_BOUNDS)
}
set report_dir $::env(PATHS_REPORT_DIR)
file mkdir $report_dir

# VIEWS, slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  set view $::env(PATHS_LIB_DIR)/${macro}_slow_1p08V_125C.lib
  if {![file exists $view]} {
    fail "no SRAM view at $view"
  }
  read_liberty $view
}
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# CLASSES
# The first rule that matches a path gives its class.
proc path_class {start end} {
  set start_inst [regsub {/[^/]*$} $start ""]
  set end_inst [regsub {/[^/]*$} $end ""]
  if {[regexp {^u_accumulator\.running_sum} $start_inst] && [regexp {^u_accumulator\.running_sum} $end_inst]} {
    return "accumulator loop"
  }
  if {[regexp {\.u_macro$} $start_inst]} {
    return "SRAM reads"
  }
  if {[regexp {\.u_macro$} $end_inst]} {
    return "SRAM inputs"
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return "ports"
  }
  if {[regexp {^u_ring_station\.u_registers} $start_inst] || [regexp {^u_ring_station\.u_registers} $end_inst]} {
    return "configuration"
  }
  if {[regexp {^u_ring_station} $start_inst] || [regexp {^u_ring_station} $end_inst]} {
    return "ring station"
  }
  if {[regexp {^(target_pin|target_data_reg|u_target)} $start_inst] || [regexp {^(target_pin|target_data_reg|u_target)} $end_inst]} {
    return "target pin channel"
  }
  if {[regexp {^u_lane} $end_inst]} {
    return "lanes"
  }
  if {[regexp {^u_accumulator} $end_inst]} {
    return "accumulator, other"
  }
  return "control and pin registers"
}

# ENDPOINTS
set limit [tcl::mathfunc::max {*}$bounds]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max $limit -sort_by_slack]
set classes {}
set report [open $report_dir/endpoints.txt w]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  puts $report [format "%8.3f  %-20s  %s -> %s" $slack $class $start $end]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create worst $slack start $start end $end]
    foreach bound $bounds {
      dict set classes $class count_$bound 0
    }
  }
  foreach bound $bounds {
    if {$slack < $bound} {
      dict set classes $class count_$bound [expr {[dict get $classes $class count_$bound] + 1}]
    }
  }
}
close $report

puts [format "grade: clk period %s ns, %d endpoints under %+.2f ns" $::env(CORE_PERIOD) [llength $paths] $limit]
set header [format "%-26s" "class"]
foreach bound $bounds {
  append header [format "  %10s" [format "< %+.2f" $bound]]
}
puts "$header  worst (ns)  worst path"
foreach class [lsort [dict keys $classes]] {
  set line [format "%-26s" $class]
  foreach bound $bounds {
    append line [format "  %10d" [dict get $classes $class count_$bound]]
  }
  puts [format "class %s  %10.3f  %s -> %s" $line [dict get $classes $class worst] \
          [dict get $classes $class start] [dict get $classes $class end]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/worst_paths.rpt
if {[llength $paths]} {
  puts [format "worst setup slack %.3f ns" [get_property [lindex $paths 0] slack]]
} else {
  puts [format "worst setup slack above %+.2f ns" $limit]
}
