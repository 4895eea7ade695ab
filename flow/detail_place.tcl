source [file join [file dirname [info script]] clock_cells.tcl]
source [file join [file dirname [info script]] channel_cells.tcl]

# CHANNEL CELLS
set block [ord::get_db_block]
puts "channel cells: [channel_cells $block] repair cells joined the pin channel"
