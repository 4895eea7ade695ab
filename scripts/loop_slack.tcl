proc fail {message} {
  puts "FAIL loop slack: $message"
  exit 1
}

foreach name {LOOP_DEF LOOP_SDC LOOP_REPORT_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(LOOP_DEF)]} {
  fail "no routed DEF at $::env(LOOP_DEF)"
}
set report_dir $::env(LOOP_REPORT_DIR)
file mkdir $report_dir

# VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# The SRAM views are the build's copies with a usable A_DOUT limit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  set view $::env(LOOP_LIB_DIR)/${macro}_slow_1p08V_125C.lib
  if {![file exists $view]} {
    fail "no slow view $view"
  }
  read_liberty $view
}

read_def $::env(LOOP_DEF)

# CONSTRAINTS
# Functional mode, with the built tree's latencies.
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's slow-corner SPEF where given, else extraction with the
# platform's rules, which have one corner only.
if {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""} {
  if {![file exists $::env(LOOP_SPEF)]} {
    fail "no parasitics at $::env(LOOP_SPEF)"
  }
  set parasitics $::env(LOOP_SPEF)
  set source "sign-off's slow-corner SPEF"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics $report_dir/saguenay.spef
  write_spef $parasitics
  set source "extraction with the platform's rules"
}
read_spef $parasitics

# LOOP REGISTERS
set loop_registers {}
set loop_inputs {}
foreach cell [all_registers -cells] {
  if {![regexp {^u_accumulator\.running_sum\\?\[\d+\\?\]} [get_full_name $cell]]} {
    continue
  }
  lappend loop_registers $cell
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend loop_inputs $pin
    }
  }
}
if {![llength $loop_registers]} {
  fail "no running-sum register of u_accumulator found"
}
if {[llength $loop_inputs] != [llength $loop_registers]} {
  fail "[llength $loop_registers] running-sum registers but [llength $loop_inputs] D pins"
}

# LOOP PATHS
set paths [find_timing_paths -from $loop_registers -to $loop_inputs -path_delay max \
             -group_path_count [llength $loop_inputs] -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  fail "no timed path from the running sum back to itself"
}

set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}

report_checks -from $loop_registers -to $loop_inputs -path_delay max \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/loop_path.rpt

puts "loop registers [llength $loop_registers], endpoints with a loop path [llength $paths]"
puts "parasitics: $source"
puts [format "loop setup slack %.3f ns" $worst]
