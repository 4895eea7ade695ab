# LIBRARIES AND DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SHIFT_INPUT)

# SHIFT MODE
# scan_en is left free, so that its paths to the scan flops and clock gates are timed at
# the shift clock with shift mode's port budget.
set ::env(SCAN_PINS_FREE) 1
set ::clock_tree_built 1
source $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# HOLD
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source [file join [file dirname [info script]] clock_cells.tcl]
source [file join [file dirname [info script]] channel_cells.tcl]
puts "channel cells: [channel_cells [ord::get_db_block]] repair cells joined the pin channel"
detailed_placement
check_placement -verbose

# RESULT
# Setup is only reported: every shift path has about 30 ns to spare, scan_en's paths into
# the ring clock's registers among them, which are timed against ring_clk. The functional
# repair at global routing and the ECO stage follow this pass.
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -from [get_ports scan_en] -format end
report_checks -path_delay min -from [get_ports scan_en] -format end
foreach scene [sta::scenes] {
  set slack [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {$slack < 0} {
    error [format "shift pass: hold slack %.3f ns left at the %s corner" $slack [$scene name]]
  }
}
write_db $::env(SHIFT_OUTPUT)
