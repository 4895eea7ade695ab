# Usage: gatesyn tools/synth.tcl OUT_DIR SDC SOURCES...
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

if {![llength $sources]} {
  puts stderr "synth.tcl: no RTL sources given"
  exit 1
}
file mkdir $out_dir

set threads 4
if {[info exists ::env(SYNTH_THREADS)] && $::env(SYNTH_THREADS) ne ""} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# CELL CHOICE
# The platform bars the gating cells, the bus holder and the large reset
# flop, and pads have no place inside a macro. Scan flops are barred as well,
# so that only the scan swap after the floorplan places them.
set_dont_use -quiet {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_IOPad*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the sign-off
# register check and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# SYNTH_PARAMETERS overrides top parameters (LANES=2) for sizing runs only.
# SYNTH_DEFINES sets macros of the sources (SAGUENAY_LANES=2 for the two-lane
# derivative).
set overrides {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend overrides -parameter $parameter
  }
}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach definition $::env(SYNTH_DEFINES) {
    lappend overrides -define $definition
  }
}
read_rtl -top saguenay {*}$overrides {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# NETLIST
write_netlist $out_dir/saguenay.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

set cells 0
set cell_area 0.0
set logic_cells 0
set logic_area 0.0
set flops 0
set macro_count 0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_*df* $master]} {
    incr flops
  }
  if {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} {
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + $area}]
}

# Slack here takes ideal clocks, wires by fan-out and no buffers on wide nets,
# so it reads lower than the layout estimate that the log gives (FLOW-040).
set summary [open $out_dir/summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cells_without_buffers_and_ties %d" $logic_cells]
puts $summary [format "flops %d" $flops]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "cell_area_without_buffers_and_ties_um2 %.1f" $logic_area]
puts $summary [format "macros %d" $macro_count]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "worst_setup_slack_ideal_clock_ns %.3f" [worst_slack -max]]
close $summary
