foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_DATABASE)
read_sdc $::env(SDC_CHECK_FILE)

set report [open $::env(CHECK_REPORT) w]
set failures 0

proc record {report verdict text} {
  puts $report "$verdict $text"
  puts "$verdict $text"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CONSTRAINTS
# Every endpoint is timed, every input and output has a delay and every
# register has a clock.
set setup_file [file rootname $::env(CHECK_REPORT)].setup.txt
check_setup -verbose > $setup_file
set channel [open $setup_file r]
set gaps [string trim [read $channel]]
close $channel
if {$gaps ne ""} {
  record $report FAIL "constraints leave gaps, see [file tail $setup_file]"
  incr failures
} else {
  record $report PASS "constraints cover every port, endpoint and register"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    record $report FAIL "macro $name is not placed"
    incr macro_faults
    continue
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    record $report FAIL "macro $name is rotated ([$inst getOrient])"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    record $report FAIL "macro $name leaves the core"
    incr macro_faults
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      record $report FAIL "macros $name and [$other getName] overlap"
      incr macro_faults
    }
  }
}
if {$macro_faults} {
  incr failures
} else {
  record $report PASS "[llength $macros] macros placed inside the core, unrotated and apart"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 20} {
        record $report FAIL "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open_supplies
    }
  }
}
# Before legalization the cells stand off the rails, so only the grid itself
# is checked there.
set grid_options {}
if {[info exists ::env(CHECK_GRID_ONLY)] && $::env(CHECK_GRID_ONLY)} {
  lappend grid_options -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
    record $report FAIL "supply net [$net getName] is not connected throughout: $message"
    incr open_supplies
  } else {
    record $report PASS "supply net [$net getName] is connected throughout"
  }
}
if {$open_supplies} {
  incr failures
} else {
  record $report PASS "every supply pin is connected"
}

close $report
puts "layout checks: $failures groups failed"
