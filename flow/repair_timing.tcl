# REBUFFER CELLS
# The rebuffer* cells are the repeater trees that timing-driven global
# placement leaves on long nets, up to 16 in series across the die. They are
# kept: removing their buffers left -14.3 ns, and repair rebuilt them to the
# same slack.

# SETUP
# Setup is repaired to 0.1 ns, about 1.5% of the period, so that the hold
# buffers that follow and the global router's wires leave it met.
set setup_margin 0.1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# HOLD
# The SRAM clock pins carry SRAM_HOLD_MARGIN as extra hold uncertainty from the
# constraints, so their inputs get that much more than the general margin.
if {![info exists ::env(SRAM_HOLD_MARGIN)]} {
  error "SRAM_HOLD_MARGIN is not set, so hold into the SRAMs would be repaired without its margin"
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -hold -hold_margin $hold_margin -verbose

# SLEW AND CAPACITANCE
set slew_margin 10   ;# percent of each limit
set cap_margin 10    ;# percent of each limit
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP AND HOLD AFTER BUFFERING
# New slew buffers can take setup slack and eat into hold margins, so both
# repairs run once more. This setup pass keeps every buffer, because removing
# them left target address pins at a slew of 1.6 ns, and the last buffering
# pass finds little to do.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# LEGALIZE
source [file join [file dirname [info script]] channel_cells.tcl]
puts "channel cells: [channel_cells [ord::get_db_block]] repair cells joined the pin channel"
detailed_placement
check_placement -verbose

# RESULT
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
