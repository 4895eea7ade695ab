# Usage: gatesyn tools/synth_patch.tcl OUT_DIR TOP SDC SOURCES...
set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sdc_file [lindex $argv 2]
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {![llength $sources]} {
  puts stderr "synth_patch.tcl: no RTL sources given"
  exit 1
}
file mkdir $out_dir

set_thread_count 4

# LIBRARY
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# CELL CHOICE
# As for the whole design: the scan swap of the layout places the scan flops.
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
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$sources
read_sdc $sdc_file
synthesize

# NETLIST
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
