# Usage: tclsh scripts/reset_x_check.tcl OUT_DIR SOURCES...
# SIMULATOR holds the four-state simulator's command, to which a file list is
# appended. SOURCES are the RTL files or one netlist.
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set project_dir [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "FAIL reset X check: $message"
  exit 1
}

if {![llength $sources]} {
  fail "no sources given"
}
foreach source $sources {
  if {![file exists $source]} {
    fail "no source $source"
  }
}
if {![info exists ::env(SIMULATOR)] || $::env(SIMULATOR) eq ""} {
  fail "SIMULATOR is not set"
}
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
file mkdir $out_dir

# FILE LIST
# The clock gate and the SRAMs come from the kit's models in both views.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set files {}
foreach source $sources {
  lappend files [file normalize $source]
}
lappend files "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
lappend files "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
foreach macro {256x64 256x48 64x64} {
  lappend files $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v
}
lappend files $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
lappend files $project_dir/tb/reset_x_check.sv
if {[info exists ::env(SIM_DEFINES)]} {
  foreach definition $::env(SIM_DEFINES) {
    lappend files "+define+$definition"
  }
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
set errors [regexp -all -line {^ERROR} $text]

foreach line [split $text \n] {
  if {[regexp {^(RESET X CHECK|unknown at|ERROR)} $line]} {
    puts $line
  }
}

# Passing takes the bench's PASS line and a clean exit of the simulator.
if {![regexp -line {^RESET X CHECK PASS} $text]} {
  fail "no PASS line, see $log"
}
if {$status || $errors} {
  fail "PASS line printed, but the simulator exited with an error ($errors error lines), see $log"
}
puts "PASS reset X check"
