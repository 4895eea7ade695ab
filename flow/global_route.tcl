source [file join [file dirname [info script]] clock_cells.tcl]
source [file join [file dirname [info script]] channel_cells.tcl]

# CHANNEL CELLS
# The stage's own repairs put hold buffers on nets inside the target's pin channel, and
# its legalization pushed them out to the channel's ends, so their nets crossed the mouths
# twice. They join the channel here and their nets are routed again.
set block [ord::get_db_block]
global_route -start_incremental
puts "channel cells: [channel_cells $block] repair cells joined the pin channel"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_channel_cells.rpt
