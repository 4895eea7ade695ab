if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) build/flow
}
read_db $::env(FLOW_DIR)/final/saguenay.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED CELLS
set synthesized [dict create]
set netlist [open $::env(FLOW_DIR)/synth/saguenay.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(sg13g2_\S+|RM_\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    dict set synthesized $name $master
  }
}
close $netlist

proc plain {name} {
  string map {\\ {}} $name
}

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The pins that a cell's output reaches through buffers and inverters.
proc fanout_of {inst} {
  set sinks {}
  set stack [list [output_net $inst]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lappend stack [output_net $load]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# The driver of a net before any chain of repeaters, an instance pin or "port".
proc source_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? "port" : "NULL"}]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [input_of $inst] eq "NULL"} {
      return $driver
    }
    set net [[input_of $inst] getNet]
  }
}

# TREES FROM ROOTS
# Every repeater that a root reaches through repeaters, and through clock gates for a clock.
proc tree_from {net through_gates} {
  set cells [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set gate [expr {$through_gates && [[$load getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"}]
      if {([is_repeater $load] || $gate) && ![dict exists $cells $load]} {
        dict set cells $load 1
        lappend stack [output_net $load]
      }
    }
  }
  return $cells
}

set scan_tree [tree_from [[$block findBTerm scan_en] getNet] 0]
set clock_tree [tree_from [[$block findBTerm clk] getNet] 1]
set ring_clock_tree [tree_from [[$block findBTerm ring_clk] getNet] 1]

# The core reset is the root that drives the most RESET_B pins through repeaters.
set reset_pins [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set root [source_of [$pin getNet]]
  if {$root ne "NULL" && $root ne "port"} {
    dict incr reset_pins [$root getNet]
  }
}
set reset_root ""
dict for {net count} $reset_pins {
  if {$reset_root eq "" || $count > [dict get $reset_pins $reset_root]} {
    set reset_root $net
  }
}
set reset_tree [tree_from $reset_root 0]

# NET CLASSES
proc datapath {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match datapath_* [$group getName]]} {
    return 1
  }
  regexp {^u_(lane|accumulator)} [plain [$inst getName]]
}

proc sram_class {pin} {
  switch -glob -- [[$pin getMTerm] getName] {
    A_DIN*  { return "SRAM data in (A_DIN)" }
    A_BM*   { return "SRAM bit mask (A_BM)" }
    A_ADDR* { return "SRAM address (A_ADDR)" }
    A_DOUT* { return "SRAM read data (A_DOUT)" }
    default { return "SRAM enables and other pins" }
  }
}

proc net_class {inst} {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return ties
  }
  if {[dict exists $::scan_tree $inst]} {
    return scan_en
  }
  if {[dict exists $::reset_tree $inst]} {
    return "core reset"
  }
  if {[dict exists $::clock_tree $inst] || [dict exists $::ring_clock_tree $inst]} {
    return clock
  }
  set net [output_net $inst]
  if {[is_repeater $inst] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    return clock
  }
  set sinks [fanout_of $inst]
  foreach sink $sinks {
    if {$sink ne "port" && [[[$sink getInst] getMaster] isBlock]} {
      return [sram_class $sink]
    }
  }
  if {[is_repeater $inst]} {
    set source [source_of [[input_of $inst] getNet]]
    if {$source ni {NULL port} && [[[$source getInst] getMaster] isBlock]} {
      return [sram_class $source]
    }
  }
  if {[datapath $inst]} {
    return datapath
  }
  set inside 0
  foreach sink $sinks {
    if {$sink ne "port" && [datapath [$sink getInst]]} {
      incr inside
    }
  }
  if {[llength $sinks] && $inside == [llength $sinks]} {
    return datapath
  }
  return "configuration and control"
}

proc prefix_of {inst} {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return "$master (named after its register)"
  }
  if {$master eq "sg13g2_slgcp_1"} {
    return "clock gate clones (*_station*)"
  }
  if {[regexp {^(clk_[a-z]+)_} $name -> prefix] || [regexp {^(clkbuf_leaf|clkbuf|clkload)_} $name -> prefix]} {
    return $prefix
  }
  regexp {^([A-Za-z_]*[A-Za-z])} $name -> prefix
  return $prefix
}

# ADDED CELLS
set by_prefix [dict create]
set by_class [dict create]
set added_total {0 0.0}
set resized {0 0.0}
set final_names [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK CORE_ANTENNACELL}} {
    continue
  }
  set name [plain [$inst getName]]
  dict set final_names $name 1
  if {[dict exists $synthesized $name]} {
    set before [dict get $synthesized $name]
    if {$before ne [$master getName] && ![string match sg13g2_sdf* [$master getName]]} {
      lset resized 0 [expr {[lindex $resized 0] + 1}]
      lset resized 1 [expr {[lindex $resized 1] + [area $master] - [area [[ord::get_db] findMaster $before]]}]
    }
    continue
  }
  set cell_area [area $master]
  foreach {table key} [list by_prefix [prefix_of $inst] by_class [net_class $inst]] {
    dict update $table $key entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
      set entry [list [incr count] [expr {$sum + $cell_area}]]
    }
  }
  set added_total [list [expr {[lindex $added_total 0] + 1}] [expr {[lindex $added_total 1] + $cell_area}]]
}

# SPARE CELLS
set spares [dict create]
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict incr spares [[$inst getMaster] getName]
    dict set spare_groups $group 1
  }
}

set removed {0 0.0}
dict for {name master} $synthesized {
  if {![dict exists $final_names $name]} {
    lset removed 0 [expr {[lindex $removed 0] + 1}]
    lset removed 1 [expr {[lindex $removed 1] + [area [[ord::get_db] findMaster $master]]}]
  }
}

# HOLD CHAINS
# A chain ends at a hold cell that drives no other hold cell, and its endpoint is the pin
# that this cell reaches through any repeaters after it.
proc endpoint_class {pin} {
  if {$pin eq "port"} {
    return "output port"
  }
  set master [[$pin getInst] getMaster]
  set mterm [[$pin getMTerm] getName]
  if {[$master isBlock]} {
    switch -glob -- $mterm {
      A_DIN*  { return "SRAM A_DIN" }
      A_BM*   { return "SRAM A_BM" }
      A_ADDR* { return "SRAM A_ADDR" }
      default { return "SRAM other pins" }
    }
  }
  if {[$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} {
    return "register $mterm"
  }
  return other
}

set chains [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  set last 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      set last 0
    }
  }
  if {!$last} {
    continue
  }
  set length 1
  set cell $inst
  while {1} {
    set driver [driver_of [[input_of $cell] getNet]]
    if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
      break
    }
    set cell [$driver getInst]
    incr length
  }
  set sinks [fanout_of $inst]
  set classes [lsort -unique [lmap sink $sinks {endpoint_class $sink}]]
  set key [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed: [join $classes {, }]"}]
  dict update chains $key entry {
    lassign [expr {[info exists entry] ? $entry : {0 0 0}}] count cells longest
    set entry [list [incr count] [expr {$cells + $length}] [expr {max($longest, $length)}]]
  }
}

# REPORT
proc by_area {table} {
  lsort -real -decreasing -index 1 [lmap {key value} $table {list $key [lindex $value 1] $value}]
}

puts [format "synthesized cells: %d; removed by layout: %d (%.0f um2); resized: %d (%+.0f um2)" \
        [dict size $synthesized] {*}$removed {*}$resized]
puts [format "added cells: %d, %.0f um2" {*}$added_total]
foreach {title table} [list "added cells by name prefix" $by_prefix "added cells by net class" $by_class] {
  puts "\n$title"
  puts [format "%-44s %7s %10s" group cells "area um2"]
  foreach row [by_area $table] {
    lassign [lindex $row 2] count sum
    puts [format "%-44s %7d %10.0f" [lindex $row 0] $count $sum]
  }
}
puts "\nspare cells by master, [dict size $spare_groups] groups"
puts [format "%-44s %7s" master cells]
set spare_total 0
foreach master [lsort [dict keys $spares]] {
  puts [format "%-44s %7d" $master [dict get $spares $master]]
  incr spare_total [dict get $spares $master]
}
puts [format "%-44s %7d" total $spare_total]
puts "\nhold chains by endpoint"
puts [format "%-44s %7s %7s %7s" endpoint chains cells longest]
foreach row [lsort -integer -decreasing -index 1 [lmap {key value} $chains {list $key [lindex $value 0] $value}]] {
  puts [format "%-44s %7d %7d %7d" [lindex $row 0] {*}[lindex $row 2]]
}
