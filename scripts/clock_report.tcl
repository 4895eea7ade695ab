proc fail {message} {
  puts "FAIL clock report: $message"
  exit 1
}

# TARGETS
# The specification's clock tree targets, in ns. Skew, insertion delay and slew hold at
# the slow corner. The SRAM clock offset, the register mean less an SRAM clock pin's
# arrival, has a window at each corner. The insertion delay and the windows are the
# speed grade's, from its make settings: CLOCK_INSERTION_TARGET and SRAM_OFFSET_WINDOWS
# (corner, least and most, for slow, typ and fast).
set clk_skew_target 0.150
set ring_clk_skew_target 0.100
set sink_slew_target 0.200
foreach name {CLOCK_INSERTION_TARGET SRAM_OFFSET_WINDOWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set clk_insertion_target $::env(CLOCK_INSERTION_TARGET)
set sram_offset_windows {}
foreach {corner least most} $::env(SRAM_OFFSET_WINDOWS) {
  if {![string is double -strict $least] || ![string is double -strict $most] || $least >= $most} {
    fail "SRAM_OFFSET_WINDOWS: no window at $corner"
  }
  dict set sram_offset_windows $corner [list $least $most]
}
if {[lsort [dict keys $sram_offset_windows]] ne {fast slow typ} || ![string is double -strict $clk_insertion_target]} {
  fail "the grade's targets name no window for each of slow, typ and fast, or no insertion delay"
}
puts [format "targets: insertion %.2f ns, register skew %.3f ns, SRAM offset windows %s" \
        $clk_insertion_target $clk_skew_target $::env(SRAM_OFFSET_WINDOWS)]

foreach name {CLOCK_DEF CLOCK_SDC CLOCK_LIB_DIR CLOCK_REPORT_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(CLOCK_DEF)]} {
  fail "no routed DEF at $::env(CLOCK_DEF)"
}
if {![file exists $::env(CLOCK_SDC)]} {
  fail "no constraints at $::env(CLOCK_SDC)"
}
set corner slow
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
  set corner $::env(CLOCK_CORNER)
}
if {![dict exists $sram_offset_windows $corner]} {
  fail "corner $corner is not slow, typ or fast"
}
set report_dir $::env(CLOCK_REPORT_DIR)
file mkdir $report_dir
source [file join [file dirname [info script]] .. flow clock_regions.tcl]

# A reader's warning fails the report, because a line that the reader skips
# (a SPEF net that the DEF lacks, a constraint that matches nothing) would
# leave a sink timed without its parasitics or its clock.
proc read_quietly {what args} {
  utl::teeStringBegin
  set status [catch {{*}$args} message]
  set text [utl::teeStringEnd]
  if {$status} {
    fail "$what: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR)} $line]} {
      fail "$what: $line"
    }
  }
}

# VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
lassign [dict get {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner] cell_suffix macro_suffix
set liberty_files [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach macro $macros {
  set view $::env(CLOCK_LIB_DIR)/${macro}_$macro_suffix.lib
  if {![file exists $view]} {
    set view $platform/lib/${macro}_$macro_suffix.lib
  }
  lappend liberty_files $view
}
foreach file $liberty_files {
  if {![file exists $file]} {
    fail "no $corner view $file"
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach file $liberty_files {
  read_quietly "$corner view" read_liberty $file
}
read_quietly "routed DEF" read_def $::env(CLOCK_DEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_quietly "constraints" read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    fail "no parasitics at $::env(CLOCK_SPEF)"
  }
  set parasitics $::env(CLOCK_SPEF)
  set source "sign-off's $corner-corner SPEF"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics $report_dir/saguenay.spef
  write_spef $parasitics
  set source "extraction with the platform's rules"
}
read_quietly "parasitics" read_spef $parasitics

# An output pin on no net, such as a spare gate's, drives no wire and has nothing to
# annotate; every other unannotated driver fails the report.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation summary"
}
set open_outputs 0
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    incr open_outputs
  } else {
    lappend missing $name
  }
}
if {[llength $missing] + $open_outputs != $unannotated} {
  fail "the annotation report lists [expr {[llength $missing] + $open_outputs}] drivers against its count of $unannotated"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers without parasitics from $parasitics, such as [lindex $missing 0]"
}
puts "parasitics: every driver on a net annotated; $open_outputs outputs on no net"

# SINKS
# Every clock pin of a register or SRAM, whatever reaches it, so that a sink
# that lost its clock shows up as an error instead of dropping out.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    continue
  }
  if {[[$inst getMaster] isBlock] && [get_property $pin lib_pin_name] ne "A_CLK"} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    fail "[get_full_name $pin] ($master) has no clock and no arrival"
  }
  if {[llength $clocks] > 1} {
    fail "[get_full_name $pin] ($master) is reached by [llength $clocks] clocks ([join $clocks {, }])"
  }
  if {[lindex $clocks 0] ni {clk ring_clk}} {
    fail "[get_full_name $pin] ($master) is on clock [lindex $clocks 0], which the report does not cover"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "[get_full_name $pin] ($master) has no arrival"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "[get_full_name $pin] ($master) has no slew"
  }
  set clock [lindex $clocks 0]
  set region [expr {$clock eq "clk" ? [clock_region $inst] : $clock}]
  if {$clock eq "clk" && [[$inst getMaster] isBlock]} {
    set clock clk_sram
  }
  lappend sinks [list [get_full_name $pin] $master $clock $region $arrival $slew]
}
if {![llength $sinks]} {
  fail "no register or SRAM clock pin found"
}

set sink_file $report_dir/clock_sinks.txt
set channel [open $sink_file w]
puts $channel [format "%-64s %-32s %-9s %-12s %8s %8s" pin cell clock region arrival slew]
foreach sink [lsort -index 4 -real $sinks] {
  lassign $sink name master clock region arrival slew
  puts $channel [format "%-64s %-32s %-9s %-12s %8.3f %8.3f" $name $master $clock $region $arrival $slew]
}
close $channel

# FIGURES
proc spread {arrivals} {
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] $least $mean $most [expr {$most - $least}]]
}

set groups [dict create]
foreach sink $sinks {
  lassign $sink name master clock region arrival slew
  dict lappend groups $clock $arrival
  dict lappend groups $clock/$region $arrival
}

puts "arrival: latest rise arrival at each register and SRAM clock pin, $corner corner, propagated clocks, the constraints' OCV derates as read"
puts "parasitics: $source"
puts "clk counts registers, clk_sram the SRAM clock pins of clk"
puts [format "%-20s %6s %8s %8s %8s %8s" "insertion (ns)" sinks min mean max skew]
set figures [dict create]
set register_regions [lsearch -all -inline -not -regexp $clock_region_names {srams$}]
foreach {clock regions} [list clk $register_regions clk_sram {north_srams south_srams pin_channel} ring_clk ring_clk] {
  if {![dict exists $groups $clock]} {
    fail "no sink on $clock"
  }
  dict set figures $clock [spread [dict get $groups $clock]]
  puts [format "clock %-14s %6d %8.3f %8.3f %8.3f %8.3f" $clock {*}[dict get $figures $clock]]
  foreach region $regions {
    if {![dict exists $groups $clock/$region]} {
      fail "no sink of $clock in region $region"
    }
    puts [format "region %-13s %6d %8.3f %8.3f %8.3f %8.3f" $region {*}[spread [dict get $groups $clock/$region]]]
  }
}
set worst [lindex [lsort -index 5 -real -decreasing $sinks] 0]
puts [format "slew worst %.3f ns at %s (%s)" [lindex $worst 5] [lindex $worst 0] [lindex $worst 2]]

# SRAM OFFSET
lassign [dict get $figures clk] count least register_mean most skew
lassign [dict get $sram_offset_windows $corner] offset_least offset_most
set offsets {}
foreach sink $sinks {
  lassign $sink name master clock region arrival slew
  if {$clock eq "clk_sram"} {
    set offset [expr {$register_mean - $arrival}]
    lappend offsets $offset
    puts [format "sram offset %-44s %6.3f ns" $name $offset]
  }
}
# Every SRAM macro of the layout, eight at four lanes and six at two, has one clock pin.
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr sram_count
  }
}
if {[llength $offsets] != $sram_count || $sram_count == 0} {
  fail "[llength $offsets] SRAM clock pins on clk, $sram_count SRAMs in the layout"
}
puts [format "sram offset window %.3f to %.3f ns, measured %.3f to %.3f ns" $offset_least $offset_most \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
puts "sinks listed in $sink_file"

# VERDICT
set misses {}
if {$corner eq "slow"} {
  lassign [dict get $figures clk] count least mean most skew
  if {$skew > $clk_skew_target} {
    lappend misses [format "register skew on clk %.3f ns, target %.3f ns" $skew $clk_skew_target]
  }
  set most [tcl::mathfunc::max $most [lindex [dict get $figures clk_sram] 3]]
  if {$most > $clk_insertion_target} {
    lappend misses [format "insertion delay on clk %.3f ns, target %.3f ns" $most $clk_insertion_target]
  }
  lassign [dict get $figures ring_clk] count least mean most skew
  if {$skew > $ring_clk_skew_target} {
    lappend misses [format "skew on ring_clk %.3f ns, target %.3f ns" $skew $ring_clk_skew_target]
  }
  if {[lindex $worst 5] > $sink_slew_target} {
    lappend misses [format "clock slew %.3f ns at %s, target %.3f ns" [lindex $worst 5] [lindex $worst 0] $sink_slew_target]
  }
}
foreach offset $offsets {
  if {$offset < $offset_least || $offset > $offset_most} {
    lappend misses [format "SRAM clock offset %.3f ns outside %.3f to %.3f ns at the %s corner" $offset $offset_least $offset_most $corner]
  }
}
foreach miss $misses {
  puts "FAIL clock report: $miss"
}
if {[llength $misses]} {
  exit 1
}
puts "PASS clock report"
