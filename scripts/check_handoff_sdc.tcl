proc fail {message} {
  puts "FAIL hand-off constraints: $message"
  exit 1
}

foreach name {CHECK_SDC CHECK_NETLIST CHECK_LEF CHECK_LIBERTY CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(CHECK_SDC) $::env(CHECK_NETLIST) $::env(CHECK_LEF) $::env(CHECK_LIBERTY)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
set sdc $::env(CHECK_SDC)
set name [file tail $sdc]
set report_dir [file dirname $::env(CHECK_REPORT)]
file mkdir $report_dir

# PLAIN SDC
# The hand-off file must stand alone: no sourced file, no environment, no Tcl
# variable and no sign-off helper.
set channel [open $sdc]
set text [read $channel]
close $channel
set faults 0
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[string match #* [string trim $line]]} {
    continue
  }
  if {[regexp {\$|::env|\msource\M|at_mean_arrival|-reference_pin} $line]} {
    puts "FAIL $name:$number is no plain SDC: $line"
    incr faults
  }
}

# UNMATCHED OBJECTS
# Every pattern of every object query must match on its own, so a misspelt name
# in a list of good ones is caught too.
proc checked_query {command arguments} {
  set result [::sta::${command}_unchecked {*}$arguments]
  if {[llength $arguments] == 0 || "-of_objects" in $arguments || "-quiet" in $arguments} {
    return $result
  }
  set options [lrange $arguments 0 end-1]
  foreach pattern [lindex $arguments end] {
    if {![llength [::sta::${command}_unchecked {*}$options [list $pattern]]]} {
      lappend ::unmatched "$command $pattern"
    }
  }
  return $result
}

set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::${command}_unchecked
  catch {rename ::$command {}}
  proc ::sta::$command {args} "checked_query $command \$args"
  interp alias {} ::$command {} ::sta::$command
}

# DESIGN
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
set channel [open $::env(CHECK_NETLIST)]
set modules [regexp -all -inline -line {^\s*module\s+(\S+)} [read $channel]]
close $channel
if {[llength $modules] != 2} {
  fail "$::env(CHECK_NETLIST) should hold one flat module"
}
read_verilog $::env(CHECK_NETLIST)
link_design [lindex $modules 1]

if {[catch {read_sdc $sdc} message]} {
  fail "$name does not read: $message"
}
set_propagated_clock [all_clocks]

foreach query [lsort -unique $::unmatched] {
  puts "FAIL $name: $query matches nothing"
  incr faults
}

# UNCONSTRAINED ENDPOINTS
# Every input and output has a delay, every register a clock, and every endpoint
# a check.
set gaps_file [file rootname $::env(CHECK_REPORT)].setup.txt
check_setup -verbose > $gaps_file
set channel [open $gaps_file]
set gaps [string trim [read $channel]]
close $channel
if {$gaps ne ""} {
  puts "FAIL $name: the constraints leave gaps, see $gaps_file"
  puts [join [lrange [split $gaps "\n"] 0 9] "\n"]
  incr faults
}

set report [open $::env(CHECK_REPORT) w]
if {$faults} {
  puts $report "FAIL $name: $faults faults"
  close $report
  puts "FAIL $name: $faults faults"
  exit 1
}
puts $report "PASS $name: plain SDC, every object matched, every endpoint constrained"
close $report
puts "PASS $name: plain SDC, every object matched, every endpoint constrained"
