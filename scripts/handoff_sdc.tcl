proc fail {message} {
  puts "FAIL hand-off constraints: $message"
  exit 1
}

foreach name {HANDOFF_DATABASE HANDOFF_SOURCE HANDOFF_SDC HANDOFF_SLOW_LIBERTY HANDOFF_FAST_LIBERTY
              HANDOFF_SLOW_SPEF HANDOFF_FAST_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {HANDOFF_DATABASE HANDOFF_SOURCE HANDOFF_SLOW_SPEF HANDOFF_FAST_SPEF} {
  if {![file exists $::env($name)]} {
    fail "$name names $::env($name), which does not exist"
  }
}

# SOURCE COMMANDS
# The source is split into whole Tcl commands, comments and blank lines, in order.
set channel [open $::env(HANDOFF_SOURCE)]
set source_lines [split [read $channel] "\n"]
close $channel

proc split_commands {lines} {
  set items {}
  set pending ""
  foreach line $lines {
    if {$pending eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        lappend items [list blank ""]
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend items [list comment $trimmed]
        continue
      }
      set pending $trimmed
    } else {
      append pending "\n" $line
    }
    if {[info complete $pending]} {
      lappend items [list command $pending]
      set pending ""
    }
  }
  if {$pending ne ""} {
    fail "unfinished command at the end of $::env(HANDOFF_SOURCE)"
  }
  return $items
}

# GRADE VARIABLES
# Sign-off's modes set the speed grade's period, and so does the make file here; the
# written file holds the number.
set ::grade_variables {}
foreach name {CORE_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  dict set ::grade_variables $name $::env($name)
}

# LAYOUT-ONLY BRANCHES
# A branch on an environment variable is settled as sign-off reads the file, with
# the grade's variables set and none of the layout flow's. Its body is kept or
# dropped whole.
proc settle_branches {items} {
  set settled {}
  foreach item $items {
    lassign $item kind text
    if {$kind ne "command" || [lindex [regexp -inline {^\S+} $text] 0] ne "if"} {
      lappend settled $item
      continue
    }
    if {[catch {llength $text} words] || $words != 3} {
      fail "only an if without else can be settled: $text"
    }
    lassign $text - condition body
    foreach {- name} [regexp -all -inline {::env\((\w+)\)} $condition] {
      dict set ::layout_variables $name 1
    }
    set judge [interp create -safe]
    $judge eval {catch {unset ::env}}
    $judge eval [list array set ::env $::grade_variables]
    if {[catch {$judge eval [list expr $condition]} taken]} {
      fail "cannot settle the branch on $condition: $taken"
    }
    interp delete $judge
    if {$taken} {
      lappend settled {*}[settle_branches [split_commands [split [string trim $body] "\n"]]]
    } else {
      lappend settled [list dropped $condition]
    }
  }
  return $settled
}

set ::layout_variables {}
set items [settle_branches [split_commands $source_lines]]

# A comment paragraph runs to a line that ends a sentence. One that names a layout
# variable, or that stands right above a dropped branch, goes with it.
proc is_header {text} {
  regexp {^#\s+[A-Z][A-Z0-9 -]+$} $text
}

proc names_layout_variable {paragraph} {
  set text [join [lmap item $paragraph {lindex $item 1}]]
  foreach name [dict keys $::layout_variables] {
    if {[string first $name $text] >= 0} {
      return 1
    }
  }
  return 0
}

set kept {}
set paragraph {}
foreach item $items {
  lassign $item kind text
  if {$kind eq "comment" && ![is_header $text]} {
    lappend paragraph $item
    if {[string match *. $text]} {
      if {![names_layout_variable $paragraph]} {
        lappend kept {*}$paragraph
      }
      set paragraph {}
    }
    continue
  }
  if {$kind eq "dropped"} {
    set paragraph {}
    continue
  }
  lappend kept {*}$paragraph
  set paragraph {}
  lappend kept $item
}
lappend kept {*}$paragraph

# Headers left with nothing below them before the next header are dropped too.
set items {}
set count [llength $kept]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $kept $index] kind text
  if {$kind eq "comment" && [is_header $text]} {
    set empty 1
    for {set next [expr {$index + 1}]} {$next < $count} {incr next} {
      lassign [lindex $kept $next] next_kind next_text
      if {$next_kind eq "comment" && [is_header $next_text]} {
        break
      }
      if {$next_kind eq "command" && [regexp {^set\s+\w+\s+\$::env\(\w+\)$} $next_text]} {
        continue
      }
      if {$next_kind ne "blank"} {
        set empty 0
        break
      }
    }
    if {$empty} {
      while {[lindex $kept $index+1 0] eq "blank"} {
        incr index
      }
      continue
    }
  }
  lappend items [lindex $kept $index]
}

# VARIABLES AND PORT DELAYS
# Collections held in variables are written out in place, helper sources are
# dropped, and each at_mean_arrival names the clock whose mean arrival the port
# delays of that variable count from.
set variables {}
set clock_of {}
set plan {}
set delay_pattern {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(-?[0-9.]+)\s+(.+)$}
foreach item $items {
  lassign $item kind text
  if {$kind ne "command"} {
    lappend plan $item
    continue
  }
  if {[regexp {^source\s} $text]} {
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
    dict set clock_of $name $clock
    lappend plan [list arrival $clock]
    continue
  }
  if {[regexp {^set\s+(\w+)\s+(\[.*\])$} $text -> name value]} {
    dict set variables $name $value
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\$::env\((\w+)\)$} $text -> name variable]} {
    if {![dict exists $::grade_variables $variable]} {
      fail "$variable is no grade variable: $text"
    }
    dict set variables $name [dict get $::grade_variables $variable]
    continue
  }
  foreach {name value} $variables {
    regsub -all "\\\$$name\\M" $text [string map {\\ \\\\ & \\&} $value] text
  }

  # Arithmetic on the grade's figures is written out as its result.
  set arithmetic {\[(?:expr|format)\s[^][]*\]}
  while {[regexp -indices $arithmetic $text span]} {
    set judge [interp create -safe]
    set status [catch {$judge eval [string range $text [lindex $span 0]+1 [lindex $span 1]-1]} value]
    interp delete $judge
    if {$status} {
      fail "cannot work out [string range $text {*}$span]: $value"
    }
    set text [string replace $text {*}$span $value]
  }
  if {[regexp $delay_pattern $text -> command name side budget objects]} {
    if {![dict exists $clock_of $name]} {
      fail "$name is no at_mean_arrival result: $text"
    }
    set sides [expr {$side eq "" ? {-max -min} : [list $side]}]
    foreach side $sides {
      lappend plan [list delay $command [dict get $clock_of $name] $side $budget $objects]
    }
    continue
  }
  if {[regexp {\$|::env|at_mean_arrival|^source\s} $text]} {
    fail "no plain SDC for: $text"
  }
  lappend plan [list command $text]
}
if {![dict size $clock_of]} {
  fail "$::env(HANDOFF_SOURCE) has no at_mean_arrival"
}

# DESIGN
# Setup bounds are held at the slow corner and hold bounds at the fast one, so
# both are loaded, each with its own parasitics.
define_corners slow fast
foreach corner {slow fast} {
  set upper [string toupper $corner]
  foreach library $::env(HANDOFF_${upper}_LIBERTY) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DATABASE)

set measure_sdc [file rootname $::env(HANDOFF_SDC)].measure.sdc
set channel [open $measure_sdc w]
foreach item $plan {
  if {[lindex $item 0] eq "command"} {
    puts $channel [lindex $item 1]
  }
}
close $channel
read_sdc $measure_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(HANDOFF_SLOW_SPEF)
read_spef -corner fast $::env(HANDOFF_FAST_SPEF)

# MEAN CLOCK ARRIVAL
# As sign-off's at_mean_arrival does, the sinks are the clock's rising-edge
# registers, without macros and clock gates. On a reference pin the timer takes
# the derated arrival on the side of each check: late for an input's -max and
# an output's -min, early for the others. The written delays take the mean of
# that side, so they give away only the reconvergence credit of an output path.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set arrivals {}
foreach clock [lsort -unique [dict values $clock_of]] {
  set sinks [clock_sinks $clock]
  if {![llength $sinks]} {
    fail "clock $clock reaches no register"
  }
  foreach corner {slow fast} {
    set early {}
    set late {}
    foreach pin $sinks {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> first last]} {
        fail "no rising arrival of $clock at [get_full_name $pin] at the $corner corner"
      }
      lappend early $first
      lappend late $last
    }
    dict set arrivals $clock $corner early [mean $early]
    dict set arrivals $clock $corner late [mean $late]
    dict set arrivals $clock $corner middle [expr {([mean $early] + [mean $late]) / 2}]
  }
  dict set arrivals $clock sinks [llength $sinks]
  puts [format "%s: %d registers, mean arrival %.3f ns slow (%.3f to %.3f), %.3f ns fast (%.3f to %.3f)" \
          $clock [llength $sinks] {*}[concat {*}[lmap corner {slow fast} {
            lmap side {middle early late} {dict get $arrivals $clock $corner $side}}]]]
}

# WRITTEN CONSTRAINTS
# Input delays grow by the arrival and output delays shrink by it, so that both
# count from the clock at the block's pin.
set channel [open $::env(HANDOFF_SDC) w]
set written 0
foreach item $plan {
  if {[lindex $item 0] eq "blank" && !$written} {
    continue
  }
  set written 1
  switch -- [lindex $item 0] {
    blank {
      puts $channel ""
    }
    comment -
    command {
      puts $channel [lindex $item 1]
    }
    arrival {
      set clock [lindex $item 1]
      puts $channel [format "# %s reaches its %d registers at a mean %.3f ns at the slow corner (%.3f early," \
                       $clock [dict get $arrivals $clock sinks] {*}[lmap side {middle early} {dict get $arrivals $clock slow $side}]]
      puts $channel [format "# %.3f late) and %.3f ns at the fast corner (%.3f early, %.3f late). Input delays" \
                       [dict get $arrivals $clock slow late] {*}[lmap side {middle early late} {dict get $arrivals $clock fast $side}]]
      puts $channel "# add the late slow arrival to -max and the early fast one to -min, and output"
      puts $channel "# delays take the early slow arrival off -max and the late fast one off -min."
    }
    delay {
      lassign $item - command clock side budget objects
      if {$command eq "set_input_delay"} {
        set offset [expr {$side eq "-max" ? [dict get $arrivals $clock slow late] : [dict get $arrivals $clock fast early]}]
        set value [expr {$budget + $offset}]
      } else {
        set offset [expr {$side eq "-max" ? [dict get $arrivals $clock slow early] : [dict get $arrivals $clock fast late]}]
        set value [expr {$budget - $offset}]
      }
      puts $channel [format "%s -clock %s %s %.3f %s" $command $clock $side $value $objects]
    }
  }
}
close $channel
file delete $measure_sdc
puts "wrote $::env(HANDOFF_SDC)"
