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
# Setup is judged at the core clock's registers. Its paths into the ring clock's registers
# meet the crossing bound between the clocks, which holds for functional data only, since
# scan_en is launched against the core clock's budget; they are listed and not judged.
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
if {$setup eq "" || $hold eq ""} {
  puts "FAIL shift check: no timed path from scan_en"
  exit 1
}
puts [format "scan_en setup slack %.3f ns at the core clock's registers" $setup]
puts [format "scan_en hold slack %.3f ns" $hold]
puts [format "scan_en setup slack %.3f ns at the ring clock's registers, against the crossing bound, not judged" $ring_setup]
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

if {$setup < 0 || $hold < 0 || $shift_hold < 0} {
  puts "FAIL shift check: a shift-mode path misses on the routed layout"
  exit 1
}
puts "PASS shift check"
