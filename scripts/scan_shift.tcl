# Usage: tclsh scripts/scan_shift.tcl NETLIST CHAIN_FILE OUT_DIR
# SIMULATOR holds the simulator's command, to which a file list is appended.
lassign $argv netlist chain_file out_dir
set script_dir [file dirname [file normalize [info script]]]

proc fail {message} {
  puts "FAIL scan shift: $message"
  exit 1
}

foreach {name path} [list netlist $netlist "chain list" $chain_file] {
  if {$path eq "" || ![file exists $path]} {
    fail "no $name ($path)"
  }
}
if {![info exists ::env(SIMULATOR)] || $::env(SIMULATOR) eq ""} {
  fail "SIMULATOR is not set"
}
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
file mkdir $out_dir

# CHAIN LIST
set lengths {}
set clocks {}
set channel [open $chain_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+\S+\s+\S+\s+(\d+)} $line -> index clock length]} {
    dict set lengths $index $length
    dict set clocks $index $clock
  }
}
close $channel

set expected_chains {0 1 2 3 4 5 6 7 8}
if {[lsort -integer [dict keys $lengths]] ne $expected_chains} {
  fail "chain list names chains [lsort -integer [dict keys $lengths]], expected $expected_chains"
}

# The chain list must belong to this netlist: its lengths add up to the
# netlist's scan flops.
set scan_flops 0
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*sg13g2_sdf\w+\s} $line]} {
    incr scan_flops
  }
}
close $channel

set listed 0
dict for {index length} $lengths {
  incr listed $length
}
if {$listed != $scan_flops} {
  fail "the chain list holds $listed flops and the netlist $scan_flops scan flops"
}

# FILE LIST
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set files [list [file normalize $netlist]]
lappend files "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
lappend files "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
foreach macro {256x64 256x48 64x64} {
  lappend files $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v
}
lappend files $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
lappend files $script_dir/scan_shift.sv
dict for {index length} $lengths {
  lappend files "+length$index=$length"
  lappend files "+clock$index=[dict get $clocks $index]"
}

set file_list [file join $out_dir files.f]
set channel [open $file_list w]
puts $channel [join $files \n]
close $channel

# RUN
set log [file join $out_dir sim.log]
set status [catch {exec {*}$::env(SIMULATOR) $file_list > $log 2>@1}]

set channel [open $log r]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[regexp {^(chain \d+|SCAN SHIFT)} $line]} {
    puts $line
  }
}

if {$status || ![regexp -line {^SCAN SHIFT PASS} $text]} {
  fail "see $log"
}
puts "PASS scan shift: [dict size $lengths] chains, $scan_flops flops"
