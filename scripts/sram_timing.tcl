# SETTINGS
foreach name {SRAM_DEF SRAM_SPEF SRAM_CORNER SRAM_LIB_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL sram timing: $name is not set"
    exit 1
  }
}
set corner $::env(SRAM_CORNER)
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  puts "FAIL sram timing: corner $corner is not slow, typ or fast"
  exit 1
}
lassign [dict get $corner_views $corner] cell_view macro_suffix

# VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_liberty $platform/lib/$cell_view.lib
foreach macro $macros {
  set view $::env(SRAM_LIB_DIR)/${macro}_$macro_suffix.lib
  if {![file exists $view]} {
    set view $platform/lib/${macro}_$macro_suffix.lib
  }
  read_liberty $view
}
read_def $::env(SRAM_DEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_SPEF)

# CLOCK ARRIVALS
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} {
    continue
  }
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "corner %s: %d registers on clk, clock arrival min %.3f mean %.3f max %.3f ns" $corner \
        [llength $register_arrivals] [tcl::mathfunc::min {*}$register_arrivals] $register_mean \
        [tcl::mathfunc::max {*}$register_arrivals]]
foreach pin [lsort [lmap pin [get_pins -hierarchical */A_CLK] {get_full_name $pin}]] {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  puts [format "sram clock %-44s arrival %.3f ns, %.3f ns before the register mean" $pin $arrival \
          [expr {$register_mean - $arrival}]]
}

# SRAM INPUTS
# The worst setup and hold slack of each class of SRAM input pin, and the hold
# requirement of the pin that sets the worst hold slack.
foreach class {A_ADDR A_DIN A_BM A_WEN A_MEN A_REN} {
  set pins [get_pins -hierarchical "*/${class}*"]
  set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] "*BIST*"]
  set setup_worst ""
  set hold_worst ""
  foreach name $pins {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup] && ($setup_worst eq "" || $setup < [lindex $setup_worst 0])} {
      set setup_worst [list $setup $name]
    }
    if {[string is double -strict $hold] && ($hold_worst eq "" || $hold < [lindex $hold_worst 0])} {
      set hold_worst [list $hold $name]
    }
  }
  if {$setup_worst eq "" || $hold_worst eq ""} {
    puts "FAIL sram timing: no timed pin in class $class"
    exit 1
  }
  puts [format "sram input %-7s %4d pins: setup slack %.3f ns at %s, hold slack %.3f ns at %s" $class \
          [llength $pins] {*}$setup_worst {*}$hold_worst]
  report_checks -path_delay min -to [get_pins [lindex $hold_worst 1]] -format full -digits 3
}

# SRAM READS
set read_paths [find_timing_paths -through [get_pins -hierarchical */A_DOUT*] -path_delay max -group_path_count 1]
foreach path $read_paths {
  puts [format "sram read: worst setup slack %.3f ns" [get_property $path slack]]
}
set read_paths [find_timing_paths -through [get_pins -hierarchical */A_DOUT*] -path_delay min -group_path_count 1]
foreach path $read_paths {
  puts [format "sram read: worst hold slack %.3f ns" [get_property $path slack]]
}
