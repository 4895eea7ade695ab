# LIBRARIES AND DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SHIFT_INPUT)

# SHIFT MODE
# scan_en is free, as in the shift pass after the tree, and the parasitics are the ECO
# stage's extraction of the routed layout at each corner.
set ::env(SCAN_PINS_FREE) 1
set ::clock_tree_built 1
source $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set spef [file rootname $::env(SHIFT_INPUT)]_$corner.spef
  if {![file exists $spef]} {
    puts "FAIL shift check: no parasitics $spef"
    exit 1
  }
  read_spef -corner $corner $spef
}

# SCAN ENABLE
# Setup and hold are judged at the registers of both clocks. The tester drives scan_en with
# both shift clocks running, and the constraints time it against each clock whose scan
# flops it reaches (chains 0 to 7 on clk, chain 8 on ring_clk), at the shift period.
proc worst {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set setup [worst [find_timing_paths -from [get_ports scan_en] -to $core_registers -path_delay max]]
set hold [worst [find_timing_paths -from [get_ports scan_en] -path_delay min]]
set ring_setup [worst [find_timing_paths -from [get_ports scan_en] -to $ring_registers -path_delay max]]
set ring_hold [worst [find_timing_paths -from [get_ports scan_en] -to $ring_registers -path_delay min]]
if {$setup eq "" || $hold eq "" || $ring_setup eq "" || $ring_hold eq ""} {
  puts "FAIL shift check: no timed path from scan_en to the registers of one of the clocks"
  exit 1
}
puts [format "scan_en setup slack %.3f ns at the core clock's registers" $setup]
puts [format "scan_en setup slack %.3f ns at the ring clock's registers" $ring_setup]
puts [format "scan_en hold slack %.3f ns, %.3f ns at the ring clock's registers" $hold $ring_hold]
report_checks -path_delay max -from [get_ports scan_en] -to $ring_registers -format full -digits 3
report_checks -path_delay min -from [get_ports scan_en] -format full -digits 3

# SHIFT PATHS
set shift_hold ""
foreach scene [sta::scenes] {
  set slack [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {$shift_hold eq "" || $slack < $shift_hold} {
    set shift_hold $slack
  }
}
puts [format "shift mode hold slack %.3f ns" $shift_hold]

if {$setup < 0 || $hold < 0 || $ring_setup < 0 || $ring_hold < 0 || $shift_hold < 0} {
  puts "FAIL shift check: a shift-mode path misses on the routed layout"
  exit 1
}
puts "PASS shift check"
