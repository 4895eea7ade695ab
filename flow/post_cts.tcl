# PIN CHANNEL CLOCK
# The tree builder places no cell in the target's pin channel, whose region takes only its
# own group, so the leaf buffers of the channel's registers stood beyond the raw pixel
# macro and their wires ran round it. A leaf buffer whose sinks all lie in a group is
# moved to their centre and joins that group.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set leaves {}
  foreach inst [$group getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] eq "NULL"} {
        dict set leaves [$iterm getInst] [$clock_pin getNet]
      }
    }
  }
  set moved 0
  dict for {leaf net} $leaves {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    set outside 0
    foreach sink $sinks {
      if {[$sink getGroup] ne $group} {
        incr outside
      }
    }
    if {$outside > 0} {
      continue
    }
    set x 0
    set y 0
    foreach sink $sinks {
      set box [$sink getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [$box yMin]
    }
    $leaf setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $group addInst $leaf
    incr moved
  }
  puts "pin channel clock: [dict size $leaves] leaf buffers, $moved moved into [$group getName]"
}

# TIMING REPAIR
# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before the timing repair that the clock tree step skipped.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
