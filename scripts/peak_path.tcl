# The line peak in a routed layout: where its flops stand against the rest
# of the result packer, and its setup paths at the slow corner on given
# parasitics (the queue head's compare into peak_score and peak_index, and
# peak_index into the result word). PEAK_SPEF = placement times a placed
# layout on the placement estimate.
#
# Settings: PEAK_DEF, PEAK_SPEF, PEAK_LIB_DIR (the flow's SRAM views),
# PEAK_REPORT_DIR, FLOW_HOME, CORE_PERIOD.

proc fail {message} {
  puts "FAIL peak path: $message"
  exit 1
}
foreach name {PEAK_DEF PEAK_SPEF PEAK_LIB_DIR PEAK_REPORT_DIR FLOW_HOME CORE_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {PEAK_DEF PEAK_SPEF} {
  if {$::env($name) ne "placement" && ![file exists $::env($name)]} {
    fail "no file at $::env($name)"
  }
}
set report_dir $::env(PEAK_REPORT_DIR)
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
  set view $::env(PEAK_LIB_DIR)/${macro}_slow_1p08V_125C.lib
  if {![file exists $view]} {
    fail "no SRAM view at $view"
  }
  read_liberty $view
}
read_def $::env(PEAK_DEF)
set placed [expr {$::env(PEAK_SPEF) eq "placement"}]
set ::clock_tree_built [expr {!$placed}]
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
if {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(PEAK_SPEF)
}

# PLACEMENT
# Bounding box of each group's flops, in um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc extent {pattern} {
  global block dbu
  set count 0
  set box {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    incr count
    set b [$inst getBBox]
    set x [expr {[$b xMin] / double($dbu)}]
    set y [expr {[$b yMin] / double($dbu)}]
    if {$box eq {}} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  return [list $count $box]
}
foreach {label pattern} {
  "result packer flops" u_result_packer.*
  "line peak flops" u_result_packer.peak_*
  "peak_score flops" u_result_packer.peak_score*
  "peak_index flops" u_result_packer.peak_index*
  "score queue flops" u_result_packer.score_*
} {
  lassign [extent $pattern] count box
  if {$count == 0} {
    fail "no flops match $pattern"
  }
  lassign $box x0 y0 x1 y1
  puts [format "placement %-20s %4d flops in x %7.1f to %7.1f, y %6.1f to %6.1f um" $label $count $x0 $x1 $y0 $y1]
}

# PATHS
# The worst setup path of each kind, with its full report.
proc worst {label args} {
  global report_dir
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no path for $label"
  }
  set path [lindex $paths 0]
  puts [format "path %-26s slack %7.3f ns from %s to %s" $label [expr {[$path slack] * 1e9}] \
          [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  set file $report_dir/[string map {" " _} $label].rpt
  report_checks {*}$args -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 3 > $file
}
set peak_flops [get_cells u_result_packer.peak_*]
if {[llength $peak_flops] == 0} {
  fail "no line peak flops"
}
worst "into peak_score" -to [get_pins u_result_packer.peak_score*/D]
worst "into peak_index" -to [get_pins u_result_packer.peak_index*/D]
worst "peak_index onward" -from [get_cells u_result_packer.peak_index*]
worst "result packer, any" -through [get_pins u_result_packer.*/D]
puts "PASS peak path: reports in $report_dir"
