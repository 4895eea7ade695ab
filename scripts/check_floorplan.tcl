# RESULTS
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS %-12s %s" $name $detail]
  } else {
    puts [format "FAIL %-12s %s" $name $detail]
    incr failures
  }
}

# LAYOUT
if {![info exists ::env(LAYOUT)] || ![file exists $::env(LAYOUT)]} {
  report layout 0 "no placed layout (set LAYOUT to a DEF or ODB file)"
  exit 1
}
if {[file extension $::env(LAYOUT)] eq ".odb"} {
  read_db $::env(LAYOUT)
} else {
  foreach name {TECH_LEF SC_LEF} {
    if {![info exists ::env($name)]} {
      report layout 0 "$name is not set, so the DEF cannot be read"
      exit 1
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
  read_def $::env(LAYOUT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# FLOW SETTINGS
# Settings come from the environment where the flow passes them, and otherwise from the
# flow's configuration file.
set config_file [file join [file dirname [file normalize [info script]]] .. flow config.mk]
if {[info exists ::env(FLOW_CONFIG)]} {
  set config_file $::env(FLOW_CONFIG)
}
proc flow_setting {name config_file} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {[file exists $config_file]} {
    set channel [open $config_file]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
      if {[regexp "^\\s*(export\\s+)?${name}\\s*\[:?\]?=\\s*(\\S+)" $line -> export value]} {
        return $value
      }
    }
  }
  return ""
}

# MACROS
# Two lanes have six macros, with the target and raw memory stack in the south row.
set lanes [flow_setting LANES $config_file]
if {$lanes eq "2"} {
  set srams {
    u_target                 south MX
    u_raw_pixels             south MX
    u_reflector_even         north R0
    u_reflector_odd          north R0
    u_residual_bank0_lanes01 south MX
    u_residual_bank1_lanes01 south MX
  }
} else {
  set srams {
    u_target                 north R0
    u_raw_pixels             north R0
    u_reflector_even         north R0
    u_reflector_odd          north R0
    u_residual_bank0_lanes01 south MX
    u_residual_bank1_lanes01 south MX
    u_residual_bank0_lanes23 south MX
    u_residual_bank1_lanes23 south MX
  }
}
set srams_expected [expr {[llength $srams] / 3}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
array set macro_of {}
foreach {wrapper row orient} $srams {
  foreach inst $macros {
    if {[regexp "(^|\[./\])${wrapper}\\\\?\[./\]u_macro\$" [$inst getName]]} {
      set macro_of($wrapper) $inst
    }
  }
}

# UTILIZATION
# The core is sized for 52% at the floorplan. The tolerance of 3 points covers the
# rounding of the core to whole rows and the tie cells and buffers that placement adds.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_SPACER - CORE_WELLTAP - CORE_ANTENNACELL - ENDCAP* {
    }
    default {
      if {![string match "*decap*" [$master getName]] && ![string match "*fill*" [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {abs($utilization - 52.0) <= 3.0}] \
  [format "%.1f%% of the core (52 +/- 3), cells %.0f um2, macros %.0f um2, core %.0f um2" \
     $utilization $cell_area $macro_area $core_area]

# MACRO ORIENTATION
set problems {}
if {[llength $macros] != $srams_expected} {
  lappend problems "[llength $macros] macros, expected $srams_expected"
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {wrapper row orient} $srams {
  if {![info exists macro_of($wrapper)]} {
    lappend problems "$wrapper has no macro"
    continue
  }
  set inst $macro_of($wrapper)
  if {[$inst getOrient] ne $orient} {
    lappend problems "$wrapper is [$inst getOrient], not $orient"
  }
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {($row eq "north") != ($centre > $core_middle)} {
    lappend problems "$wrapper is not in the $row row"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend problems "$wrapper is [$inst getPlacementStatus], not fixed"
  }
}
report orientation [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "north row R0, south row MX, $srams_expected macros, all fixed"}]

# KEEP-OUTS
# Every macro keeps logic 40 um away, except the facing sides of the target's pin channel
# (5 um).
# Rows are judged at every stage, because legalization puts cells only on rows. Cells are
# judged once they stand on rows, since global placement still lets them overlap.
set halo 40.0
set channel_halo 5.0
set stack_south [expr {$lanes eq "2"}]
set problems {}
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  set sides [list $halo $halo $halo $halo]
  if {[info exists macro_of(u_target)] && $inst eq $macro_of(u_target)} {
    lset sides [expr {$stack_south ? 3 : 1}] $channel_halo
  }
  if {[info exists macro_of(u_raw_pixels)] && $inst eq $macro_of(u_raw_pixels)} {
    lset sides [expr {$stack_south ? 1 : 3}] $channel_halo
  }
  lassign $sides left bottom right top
  lappend zones [list [$inst getName] \
                   [expr {[$box xMin] - $left * $dbu}] [expr {[$box yMin] - $bottom * $dbu}] \
                   [expr {[$box xMax] + $right * $dbu}] [expr {[$box yMax] + $top * $dbu}]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
}

proc overlaps {box zone} {
  lassign $zone name left bottom right top
  return [expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}]
}

set row_heights {}
foreach row [$block getRows] {
  lappend row_heights [lindex [$row getOrigin] 1]
  foreach zone $zones {
    if {[overlaps [$row getBBox] $zone]} {
      lappend problems "row [$row getName] runs into the halo of [lindex $zone 0]"
    }
  }
}
set row_heights [lsort -unique -integer $row_heights]

set intruders 0
set off_rows 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  if {[lsearch -sorted -integer $row_heights [[$inst getBBox] yMin]] < 0} {
    incr off_rows
  }
  foreach zone $zones {
    if {[overlaps [$inst getBBox] $zone]} {
      incr intruders
      if {$intruders <= 5} {
        set example "[$inst getName] within the halo of [lindex $zone 0]"
      }
    }
  }
}
if {$unplaced > 0} {
  lappend problems "$unplaced cells unplaced"
}
if {$off_rows == 0 && $intruders > 0} {
  lappend problems "$intruders cells within halos, such as $example"
}
if {[info exists macro_of(u_target)] && [info exists macro_of(u_raw_pixels)]} {
  if {$stack_south} {
    set channel [microns [expr {[[$macro_of(u_raw_pixels) getBBox] yMin] - [[$macro_of(u_target) getBBox] yMax]}]]
  } else {
    set channel [microns [expr {[[$macro_of(u_target) getBBox] yMin] - [[$macro_of(u_raw_pixels) getBBox] yMax]}]]
  }
  if {$channel < 50.0} {
    lappend problems [format "target pin channel %.2f um, under 50 um" $channel]
  }
} else {
  set channel 0.0
}
if {$off_rows > 0} {
  set stage [format "no row within a halo, cells not yet legalized (%d overlap a halo)" $intruders]
} else {
  set stage "no row and no cell within a halo"
}
report keep-outs [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : [format "%s, target pin channel %.2f um" $stage $channel]}]

# TARGET PIN CHANNEL
# The cells that load the target's read data must stand in the channel or at its mouths,
# or the A_DOUT pins miss their capacitance limit. Behind a buffer on a read pin, the
# registers that it loads are the target's pin registers and must stand there too.
if {[info exists macro_of(u_target)] && [info exists macro_of(u_raw_pixels)]} {
  set target_box [$macro_of(u_target) getBBox]
  set channel_left [expr {[$target_box xMin] - $halo * $dbu}]
  set channel_right [expr {[$target_box xMax] + $halo * $dbu}]
  if {$stack_south} {
    set channel_bottom [$target_box yMax]
    set channel_top [[$macro_of(u_raw_pixels) getBBox] yMin]
  } else {
    set channel_bottom [[$macro_of(u_raw_pixels) getBBox] yMax]
    set channel_top [$target_box yMin]
  }
  set loads 0
  set outside {}
  foreach iterm [$macro_of(u_target) getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set cells {}
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro_of(u_target)} {
        continue
      }
      lappend cells $inst
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach next [[[$inst findITerm X] getNet] getITerms] {
          if {[[[$next getInst] getMaster] isSequential] && [$next isInputSignal]} {
            lappend cells [$next getInst]
          }
        }
      }
    }
    foreach inst $cells {
      incr loads
      set box [$inst getBBox]
      if {[$box xMin] < $channel_left || [$box xMax] > $channel_right || [$box yMin] < $channel_bottom || [$box yMax] > $channel_top} {
        lappend outside [$inst getName]
      }
    }
  }
  report pin-channel [expr {$loads > 0 && [llength $outside] == 0}] \
    [expr {[llength $outside] ? "[llength $outside] of $loads A_DOUT loads and their registers outside the channel, such as [lindex $outside 0]" : "$loads A_DOUT loads and their registers, all in the channel"}]
} else {
  report pin-channel 0 "the target or the raw memory is missing"
}

# PIN SIDES
set north_row_left [$core xMax]
foreach {wrapper row orient} $srams {
  if {$row eq "north" && [info exists macro_of($wrapper)]} {
    set north_row_left [expr {min($north_row_left, [[$macro_of($wrapper) getBBox] xMin])}]
  }
}
set result_limit [expr {[$die xMin] + 340.0 * $dbu}]
set problems {}
set counts [dict create north 0 south 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend problems "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  dict incr counts $edge
  if {[string match pixel_* $name] || [string match replay_* $name]} {
    set wanted north
    set limit $north_row_left
  } elseif {[string match result_* $name]} {
    set wanted south
    set limit $result_limit
  } elseif {[regexp {^(ring_.*|clk|rst_n|scan_.*|test_mode)$} $name]} {
    set wanted west
    set limit [$die xMax]
  } else {
    set wanted "no edge"
    set limit [$die xMin]
  }
  if {$edge ne $wanted} {
    lappend problems [format "%s on the %s edge at (%.2f %.2f), wanted %s" $name $edge \
                        [microns [$box xMin]] [microns [$box yMin]] $wanted]
  } elseif {[$box xMax] > $limit} {
    lappend problems [format "%s at x = %.2f, east of its zone, which ends at %.2f" $name \
                        [microns [$box xMin]] [microns $limit]]
  }
}
if {[dict get $counts east] > 0} {
  set problems [linsert $problems 0 "ports on the east edge: [dict get $counts east]"]
}
report pin-sides [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "north [dict get $counts north], south [dict get $counts south], west [dict get $counts west], east 0"}]

# PIN RULES
# Every signal pin must stand where its interface's rule puts it, with the rule's shape,
# flush with its edge. FIRM and LOCKED are the database's names for a FIXED pin.
set rules_file [file join [file dirname [file normalize [info script]]] .. flow pin_rules.tcl]
set problems {}
if {![file exists $rules_file]} {
  lappend problems "no pin rule table at $rules_file"
} elseif {[catch {source $rules_file} message]} {
  lappend problems "the pin rule table does not load: $message"
} elseif {![info exists pin_rules] || ![info exists pin_width] || ![info exists pin_depth]} {
  lappend problems "$rules_file sets no pin_rules, pin_width or pin_depth"
}
set ruled [dict create]
set rule_count 0
if {[llength $problems] == 0} {
  foreach {interface edge layer first pitch ports} $pin_rules {
    incr rule_count
    set index 0
    foreach port $ports {
      if {[dict exists $ruled $port]} {
        lappend problems "$port stands in the rules [lindex [dict get $ruled $port] 0] and $interface"
      } elseif {[$block findBTerm $port] eq "NULL"} {
        lappend problems "rule $interface names $port, which the layout lacks"
      }
      dict set ruled $port [list $interface $edge $layer [expr {$first + $index * $pitch}]]
      incr index
    }
  }
}
set pin_count 0
set misplaced 0
set worst_offset 0.0
set worst_pin ""
if {[llength $problems] == 0} {
  set half_width [expr {round($pin_width * $dbu / 2)}]
  set depth [expr {round($pin_depth * $dbu)}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $ruled $name]} {
      lappend problems "$name has no rule"
      continue
    }
    lassign [dict get $ruled $name] interface edge layer along
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
      lappend problems "$name has [llength $pins] pins, not one pin of one shape"
      continue
    }
    incr pin_count
    set pin [lindex $pins 0]
    set box [lindex [$pin getBoxes] 0]
    if {[$pin getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is [$pin getPlacementStatus], not FIXED"
    }
    if {[[$box getTechLayer] getName] ne $layer} {
      lappend problems "$name on [[$box getTechLayer] getName], not $layer"
    }
    switch $edge {
      north {
        set centre [expr {[$die xMin] + round($along * $dbu)}]
        set wanted [list [expr {$centre - $half_width}] [expr {[$die yMax] - $depth}] [expr {$centre + $half_width}] [$die yMax]]
      }
      south {
        set centre [expr {[$die xMin] + round($along * $dbu)}]
        set wanted [list [expr {$centre - $half_width}] [$die yMin] [expr {$centre + $half_width}] [expr {[$die yMin] + $depth}]]
      }
      west {
        set centre [expr {[$die yMin] + round($along * $dbu)}]
        set wanted [list [$die xMin] [expr {$centre - $half_width}] [expr {[$die xMin] + $depth}] [expr {$centre + $half_width}]]
      }
      default {
        lappend problems "rule $interface has edge $edge, which holds no pins"
        continue
      }
    }
    set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $wanted x0 y0 x1 y1
    set offset [microns [expr {hypot(([$box xMin] + [$box xMax] - $x0 - $x1) / 2.0, ([$box yMin] + [$box yMax] - $y0 - $y1) / 2.0)}]]
    if {$offset > $worst_offset} {
      set worst_offset $offset
      set worst_pin $name
    }
    if {$actual ne $wanted} {
      incr misplaced
      lappend problems [format "%s at (%.3f %.3f %.3f %.3f), rule %s puts it at (%.3f %.3f %.3f %.3f)" $name \
                          {*}[lmap value $actual {microns $value}] $interface {*}[lmap value $wanted {microns $value}]]
    }
  }
}
if {$misplaced > 0} {
  set problems [linsert $problems 0 [format "%d of %d pins off their rule's place or shape, largest deviation %.3f um (%s)" \
                                       $misplaced $pin_count $worst_offset $worst_pin]]
}
if {[llength $problems] == 0 && $pin_count == 0} {
  lappend problems "no signal pins"
}
report pin-rules [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : [format "%d signal pins on %d rules, each FIXED at its rule's place and shape, largest deviation %.3f um" $pin_count $rule_count $worst_offset]}]

# ROUTING LAYERS
set problems {}
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set min_layer [flow_setting MIN_ROUTING_LAYER $config_file]
set max_layer [flow_setting MAX_ROUTING_LAYER $config_file]
foreach {name value} [list MIN_ROUTING_LAYER $min_layer MAX_ROUTING_LAYER $max_layer] {
  if {$value eq ""} {
    lappend problems "$name not found in the environment or $config_file"
  } elseif {[$tech findLayer $value] eq "NULL"} {
    lappend problems "$name $value is no layer"
  } elseif {[[$tech findLayer $value] getRoutingLevel] > $top_signal || [[$tech findLayer $value] getRoutingLevel] < 1} {
    lappend problems "$name $value lies outside Metal1 to Metal5"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 2 || $level > $top_signal} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
# Wire layers are read from the DEF text, which names the layer of every routed segment.
set def_file $::env(LAYOUT)
if {[file extension $def_file] eq ".odb"} {
  set temporary /tmp
  if {[info exists ::env(TMPDIR)]} {
    set temporary $::env(TMPDIR)
  }
  set def_file [file join $temporary check_floorplan_[pid].def]
  write_def $def_file
}
set high_wires 0
set in_nets 0
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW)\s+(\S+)} $line -> keyword layer_name]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      incr high_wires
    }
  }
}
close $channel
if {$def_file ne $::env(LAYOUT)} {
  file delete $def_file
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend problems "[$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
}
if {$high_wires > 0} {
  lappend problems "$high_wires signal wire segments above Metal5"
}
report layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "signals on $min_layer to $max_layer, pins on Metal2 to Metal5, TopMetal2 unused"}]

# SCAN CHAINS
# The chain list holds a header line for each chain (index, clock, ports and count) and
# then its flops, one to a line.
# Each flop's clock is traced back to its port through buffers, inverters and clock gates.
proc clock_port {block inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs {}
      foreach candidate [$source getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      set iterm [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
  }
  return ""
}

set chain_file ""
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
}
if {$chain_file eq "" || ![file exists $chain_file]} {
  report scan-chains 0 "no chain list (SCAN_CHAIN_FILE='$chain_file'), so the chains were not checked"
} else {
  set problems {}
  set chains [dict create]
  set channel [open $chain_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+\S+\s+\S+\s+(\d+)} $line -> chain clock count]} {
      dict set chains $chain [dict create clock $clock count $count flops {}]
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && [info exists chain]} {
      dict with chains $chain {
        lappend flops $name
      }
    }
  }
  close $channel
  if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7 8}} {
    lappend problems "chains [lsort -integer [dict keys $chains]], expected 0 to 8"
  }
  set flop_count 0
  dict for {chain entry} $chains {
    set wanted [expr {$chain == 8 ? "ring_clk" : "clk"}]
    set flops [dict get $entry flops]
    if {[dict get $entry clock] ne $wanted} {
      lappend problems "chain $chain is listed on [dict get $entry clock], not $wanted"
    }
    if {[llength $flops] != [dict get $entry count] || [llength $flops] == 0} {
      lappend problems "chain $chain lists [llength $flops] flops against a count of [dict get $entry count]"
    }
    foreach name $flops {
      incr flop_count
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "chain $chain: $name is not in the layout"
        continue
      }
      set port [clock_port $block $inst]
      if {$port ne $wanted} {
        lappend problems "chain $chain: $name clocked by '$port', not $wanted"
      }
    }
  }
  report scan-chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[dict size $chains] chains, $flop_count flops, 0 to 7 on clk, 8 on ring_clk"}]
}

# SPARE CELLS
# Every group holds these cells, named spare_<group>_<suffix>.
set spare_masters {
  sdfrbpq_1 sg13g2_sdfrbpq_1
  tiehi     sg13g2_tiehi
  tielo_0   sg13g2_tielo
  tielo_1   sg13g2_tielo
  tielo_2   sg13g2_tielo
  mux2_1    sg13g2_mux2_1
  xor2_1    sg13g2_xor2_1
  buf_2     sg13g2_buf_2
  nand2_1_0 sg13g2_nand2_1
  nand2_1_1 sg13g2_nand2_1
  nor2_1_0  sg13g2_nor2_1
  nor2_1_1  sg13g2_nor2_1
  inv_2_0   sg13g2_inv_2
  inv_2_1   sg13g2_inv_2
  a21oi_1   sg13g2_a21oi_1
  o21ai_1   sg13g2_o21ai_1
}
set group_size [dict size $spare_masters]

# Group count
set group_count [flow_setting SPARE_GROUPS $config_file]
set setting_problems {}
if {![string is integer -strict $group_count] || $group_count < 1} {
  set setting_problems [list "SPARE_GROUPS is '$group_count', not a number of groups"]
  set group_count 0
}

array set spare {}
set unexpected {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group suffix]} {
    if {[regexp {^(0|[1-9]\d*)$} $group] && $group < $group_count && [dict exists $spare_masters $suffix]} {
      set spare($group,$suffix) $inst
    } else {
      lappend unexpected [$inst getName]
    }
  }
}

# Each group's extent as placed, in dbu
set group_extent [dict create]
for {set group 0} {$group < $group_count} {incr group} {
  foreach {suffix master_name} $spare_masters {
    if {![info exists spare($group,$suffix)] || [$spare($group,$suffix) getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$spare($group,$suffix) getBBox]
    if {[dict exists $group_extent $group]} {
      lassign [dict get $group_extent $group] x0 y0 x1 y1
      dict set group_extent $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set group_extent $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A net's source through buffers, delay cells and other single-input cells, as
# {port NAME} or {cell NAME} for a register. An empty list means the trace ended on
# anything else.
proc signal_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [$inst findITerm CLK] ne "NULL"} {
      return [list cell [$inst getName]]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc source_name {source} {
  expr {[llength $source] ? [lindex $source 1] : "an untraced net"}
}

# A DEF carries no dont_touch, so only a database can pass this item.
set problems $setting_problems
set from_database [expr {[file extension $::env(LAYOUT)] eq ".odb"}]
if {!$from_database} {
  lappend problems "a DEF keeps no dont_touch, so the spares' dont_touch was not checked"
}
set cell_count 0
set kinds [dict create registers 0 gates 0 ties 0]
for {set group 0} {$group < $group_count} {incr group} {
  foreach {suffix master_name} $spare_masters {
    set name spare_${group}_$suffix
    if {![info exists spare($group,$suffix)]} {
      lappend problems "$name is missing"
      continue
    }
    set inst $spare($group,$suffix)
    incr cell_count
    if {$suffix eq "sdfrbpq_1"} {
      dict incr kinds registers
    } elseif {[string match tie* $suffix]} {
      dict incr kinds ties
    } else {
      dict incr kinds gates
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend problems "$name is unplaced"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      lappend problems "$name is [[$inst getMaster] getName], not $master_name"
    }
    if {$from_database && $suffix ne "sdfrbpq_1" && ![$inst isDoNotTouch]} {
      lappend problems "$name is not dont_touch"
    }
    if {$from_database && $suffix eq "sdfrbpq_1" && [$inst isDoNotTouch]} {
      lappend problems "$name is dont_touch, which stops the tree builder"
    }
  }
}
if {[llength $unexpected]} {
  lappend problems "[llength $unexpected] spare_* cells outside the $group_count groups, such as [lindex $unexpected 0]"
}
report spare-cells [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : [format "%d groups, %d cells (%d registers, %d gates, %d ties), all placed, gates and ties dont_touch, registers not" \
     $group_count $cell_count [dict get $kinds registers] [dict get $kinds gates] [dict get $kinds ties]]}]

# SPARE TIES
# Every gate input and the register's data input hang on a low tie of their own group,
# the register's reset on the group's high tie, at most 8 loads a tie.
set tie_limit 8
set problems $setting_problems
set tied 0
set open 0
set tie_count 0
set most_loads 0
for {set group 0} {$group < $group_count} {incr group} {
  foreach {suffix master_name} $spare_masters {
    if {![info exists spare($group,$suffix)]} {
      continue
    }
    set inst $spare($group,$suffix)
    set name [$inst getName]

    if {[string match tie* $suffix]} {
      incr tie_count
      set output [$inst findITerm [expr {$suffix eq "tiehi" ? "L_HI" : "L_LO"}]]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      set loads {}
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {$iterm ne $output} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loads [$bterm getName]
        }
      }
      set most_loads [expr {max($most_loads, [llength $loads])}]
      if {[llength $loads] > $tie_limit} {
        lappend problems "$name drives [llength $loads] loads, over $tie_limit"
      }
      foreach load $loads {
        if {![string match spare_${group}_* $load]} {
          lappend problems "$name drives $load, outside its group"
        }
      }
      continue
    }

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$suffix eq "sdfrbpq_1" && $pin in {CLK SCE SCD}} {
          continue
        }
        set high [expr {$pin eq "RESET_B"}]
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} {
          lappend problems "$name/$pin is not tied"
        } elseif {![string match spare_${group}_[expr {$high ? "tiehi" : "tielo_*"}] [[$driver getInst] getName]]} {
          lappend problems "$name/$pin hangs on [[$driver getInst] getName], not on a [expr {$high ? "high" : "low"}] tie of its group"
        } else {
          incr tied
        }
      } elseif {[$iterm isOutputSignal] && $suffix ne "sdfrbpq_1"} {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend problems "$name/$pin drives [$net getName], not open"
        } else {
          incr open
        }
      }
    }
  }
}
report spare-ties [expr {[llength $problems] == 0 && $tie_count > 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$tied spare inputs tied by $tie_count ties, at most $most_loads loads a tie (limit $tie_limit), $open gate outputs open"}]

# SPARE REGISTERS
# Each register must stay unsized on the clk and scan_en trees and be stitched where the
# chain list puts it, in a clk chain. Its scan input comes from the flop listed before
# it, through any hold buffers, and the flop after it takes its output.
set problems $setting_problems
if {![info exists chains]} {
  lappend problems "no chain list, so the spare registers' chains were not checked"
  set chains [dict create]
}
set chain_of [dict create]
dict for {chain entry} $chains {
  set flops [dict get $entry flops]
  for {set index 0} {$index < [llength $flops]} {incr index} {
    dict lappend chain_of [lindex $flops $index] [list $chain $index]
  }
}
set per_chain [dict create]
for {set group 0} {$group < $group_count} {incr group} {
  if {![info exists spare($group,sdfrbpq_1)]} {
    lappend problems "spare_${group}_sdfrbpq_1 is missing"
    continue
  }
  set inst $spare($group,sdfrbpq_1)
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    lappend problems "$name is resized to [[$inst getMaster] getName]"
  }
  set port [clock_port $block $inst]
  if {$port ne "clk"} {
    lappend problems "$name clocked by '$port', not clk"
  }
  set enable [$inst findITerm SCE]
  set source [expr {$enable eq "NULL" ? {} : [signal_source [$enable getNet]]}]
  if {$source ne {port scan_en}} {
    lappend problems "$name takes its scan enable from [source_name $source], not scan_en"
  }

  if {![dict exists $chain_of $name]} {
    lappend problems "$name is in no chain"
    continue
  }
  set places [dict get $chain_of $name]
  if {[llength $places] != 1} {
    lappend problems "$name is listed [llength $places] times"
    continue
  }
  lassign [lindex $places 0] chain index
  if {$chain < 0 || $chain > 7} {
    lappend problems "$name is in chain $chain, not in 0 to 7"
    continue
  }
  dict incr per_chain $chain
  set flops [dict get $chains $chain flops]
  set before [expr {$index > 0 ? [list cell [lindex $flops [expr {$index - 1}]]] : [list port "scan_in\[$chain\]"]}]
  set source [signal_source [[$inst findITerm SCD] getNet]]
  if {$source ne $before} {
    lappend problems "$name takes its scan input from [source_name $source], not from [lindex $before 1]"
  }
  if {$index + 1 < [llength $flops]} {
    set after [$block findInst [lindex $flops [expr {$index + 1}]]]
    if {$after eq "NULL" || [signal_source [[$after findITerm SCD] getNet]] ne [list cell $name]} {
      lappend problems "[lindex $flops [expr {$index + 1}]] does not take its scan input from $name"
    }
  } else {
    set driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set inputs {}
    if {$driver ne "NULL"} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    if {[llength $inputs] != 1 || [signal_source [[lindex $inputs 0] getNet]] ne [list cell $name]} {
      lappend problems "scan_out\[$chain\] is not driven from $name, the chain's last flop"
    }
  }

  # A register after a synchronizer's first stage (a flop named stage1, as the chain
  # stitch finds them) and before the flop that this stage feeds at D has split the
  # synchronizer. Other pipeline pairs may be split.
  if {$index > 0 && $index + 1 < [llength $flops]} {
    set previous [$block findInst [lindex $flops [expr {$index - 1}]]]
    set next [$block findInst [lindex $flops [expr {$index + 1}]]]
    if {$previous ne "NULL" && $next ne "NULL" && [regexp {(^|\.)stage1\$} [$previous getName]] &&
        [[$previous findITerm Q] getNet] ne "NULL"} {
      foreach iterm [[[$previous findITerm Q] getNet] getITerms] {
        if {[$iterm getInst] eq $next && [[$iterm getMTerm] getName] eq "D"} {
          lappend problems "$name stands between the synchronizer stages [$previous getName] and [$next getName]"
        }
      }
    }
  }
}
set chain_counts [lmap chain [lsort -integer [dict keys $per_chain]] {format "%d in chain %d" [dict get $per_chain $chain] $chain}]
report spare-register [expr {[llength $problems] == 0 && $group_count > 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$group_count sg13g2_sdfrbpq_1 clocked from clk, scan enable from scan_en, stitched where listed ([join $chain_counts {, }])"}]

# SPARE GROUPS
# The spare script lists each spare's intended place: group, instance, master, lower-left
# x and y (um) and orientation. Each group must stay inside a 60 x 8 um box round the
# middle of its intended place.
set box_width 60.0
set box_height 8.0
set places_file [flow_setting SPARE_PLACES_FILE $config_file]
# The configuration file names the places file through make variables; the make file
# exports them.
while {[regexp {\$\((\w+)\)} $places_file -> variable] && [info exists ::env($variable)]} {
  set places_file [string map [list "\$($variable)" $::env($variable)] $places_file]
}
set problems $setting_problems
set intended [dict create]
if {$places_file eq "" || [string match {*$(*} $places_file] || ![file exists $places_file]} {
  lappend problems "no places file (SPARE_PLACES_FILE='$places_file'), so the moves and boxes were not checked"
} else {
  set channel [open $places_file]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*(\d+)\s+(spare_(\d+)_(\S+))\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> group name name_group suffix master_name x y orient] ||
        ![string is double -strict $x] || ![string is double -strict $y]} {
      lappend problems "$places_file line $line_number unparsed: $line"
      continue
    }
    if {$group != $name_group || ![dict exists $spare_masters $suffix] || [dict get $spare_masters $suffix] ne $master_name} {
      lappend problems "$places_file line $line_number lists $name as $master_name in group $group"
      continue
    }
    if {[dict exists $intended $name]} {
      lappend problems "$name is listed twice in $places_file"
    }
    set master [[ord::get_db] findMaster $master_name]
    dict set intended $name [list $group [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient \
                               [$master getWidth] [$master getHeight]]
  }
  close $channel
  if {[dict size $intended] != $group_count * $group_size} {
    lappend problems "$places_file lists [dict size $intended] spares, expected [expr {$group_count * $group_size}]"
  }
}

set moved 0
set largest_move 0.0
set farthest ""
set outline [dict create]
dict for {name entry} $intended {
  lassign $entry group x y orient width height
  if {[dict exists $outline $group]} {
    lassign [dict get $outline $group] x0 y0 x1 y1
    dict set outline $group [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x + $width)}] [expr {max($y1, $y + $height)}]]
  } else {
    dict set outline $group [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
}
for {set group 0} {$group < $group_count && [dict size $intended] > 0} {incr group} {
  if {![dict exists $outline $group]} {
    lappend problems "group $group is not in $places_file"
    continue
  }
  lassign [dict get $outline $group] x0 y0 x1 y1
  set left [expr {($x0 + $x1 - $box_width * $dbu) / 2}]
  set right [expr {($x0 + $x1 + $box_width * $dbu) / 2}]
  set bottom [expr {($y0 + $y1 - $box_height * $dbu) / 2}]
  set top [expr {($y0 + $y1 + $box_height * $dbu) / 2}]
  set strays {}
  set group_move 0.0
  foreach {suffix master_name} $spare_masters {
    set name spare_${group}_$suffix
    if {![dict exists $intended $name]} {
      lappend problems "$name is not in $places_file"
      continue
    }
    if {![info exists spare($group,$suffix)] || [$spare($group,$suffix) getPlacementStatus] in {NONE UNPLACED}} {
      lappend problems "$name is missing or unplaced"
      continue
    }
    set inst $spare($group,$suffix)
    lassign [lrange [dict get $intended $name] 1 3] x y orient
    lassign [$inst getLocation] placed_x placed_y
    set move [microns [expr {hypot($placed_x - $x, $placed_y - $y)}]]
    if {$move > 0 || [$inst getOrient] ne $orient} {
      incr moved
      puts [format "spare move: %s %.2f um, %s to %s" $name $move $orient [$inst getOrient]]
    }
    if {$move > $largest_move} {
      set largest_move $move
      set farthest $name
    }
    set box [$inst getBBox]
    if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} {
      lappend strays $name
      set group_move [expr {max($group_move, $move)}]
    }
  }
  if {[llength $strays]} {
    lappend problems [format "group %d has %d cells outside its box (%.2f %.2f) to (%.2f %.2f), such as %s, up to %.2f um from their places" \
                        $group [llength $strays] [microns $left] [microns $bottom] [microns $right] [microns $top] \
                        [lindex $strays 0] $group_move]
  }
}
set moves [expr {$moved ? [format "%d of %d spares moved, largest %.2f um (%s)" $moved [dict size $intended] $largest_move $farthest] : "no spare moved"}]
report spare-groups [expr {[llength $problems] == 0 && $group_count > 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : [format "%d groups, each inside %.0f x %.0f um round its intended place, %s" $group_count $box_width $box_height $moves]}]

# SPARE REGIONS
# No group may stand in the accumulator loop's region, the target's pin channel or a
# channel between two macros of one row. A spare inside a lane region must be in that
# region's group, or legalization pushes it out.
set problems $setting_problems
set keep_outs {}
foreach name {datapath_accumulator target_pin_channel} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    lappend problems "no region $name"
    continue
  }
  foreach box [$region getBoundaries] {
    lappend keep_outs [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_channels 0
foreach a $macros {
  foreach b $macros {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMax] > [$box_b xMin] || [$box_a yMin] >= [$box_b yMax] || [$box_b yMin] >= [$box_a yMax]} {
      continue
    }
    set between 0
    foreach c $macros {
      set box_c [$c getBBox]
      if {$c ne $a && $c ne $b && [$box_c xMin] >= [$box_a xMax] && [$box_c xMax] <= [$box_b xMin] &&
          [$box_c yMin] < [$box_a yMax] && [$box_a yMin] < [$box_c yMax]} {
        set between 1
      }
    }
    if {!$between} {
      incr macro_channels
      lappend keep_outs [list "the channel between [$a getName] and [$b getName]" \
                           [$box_a xMax] [expr {min([$box_a yMin], [$box_b yMin])}] \
                           [$box_b xMin] [expr {max([$box_a yMax], [$box_b yMax])}]]
    }
  }
}

set in_lanes 0
for {set group 0} {$group < $group_count} {incr group} {
  if {![dict exists $group_extent $group]} {
    lappend problems "group $group has no placed cell"
    continue
  }
  lassign [dict get $group_extent $group] x0 y0 x1 y1
  foreach zone $keep_outs {
    lassign $zone name left bottom right top
    if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
      lappend problems [format "group %d at (%.2f %.2f) lies in %s" $group [microns $x0] [microns $y0] $name]
    }
  }

  set strays {}
  set lane ""
  foreach {suffix master_name} $spare_masters {
    if {![info exists spare($group,$suffix)] || [$spare($group,$suffix) getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set inst $spare($group,$suffix)
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside NULL
    foreach region [$block getRegions] {
      foreach region_box [$region getBoundaries] {
        if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
          set inside $region
        }
      }
    }
    set member [$inst getGroup]
    if {$inside ne "NULL" && [string match datapath_lane* [$inside getName]]} {
      set lane [$inside getName]
      if {$member eq "NULL" || [lsearch -exact [$inside getGroups] $member] < 0} {
        lappend strays "[$inst getName] in [$inside getName]"
      }
    } elseif {$member ne "NULL" && [$member getRegion] ne $inside} {
      lappend strays "[$inst getName] of group [$member getName] outside its region"
    }
  }
  if {[llength $strays]} {
    lappend problems "group $group has [llength $strays] cells outside their region's group, such as [lindex $strays 0]"
  }
  if {$lane ne ""} {
    incr in_lanes
  }
}
report spare-regions [expr {[llength $problems] == 0 && $group_count > 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "no group in datapath_accumulator, target_pin_channel or the $macro_channels channels between macros, $in_lanes groups in lane regions and in their groups"}]

# SPARE SPREAD
# The largest distance from a logic cell's centre to the nearest group's centre, the spare
# script's own measure. No group may stand in the target's pin channel, so the channel's
# cells are reported apart and not held to the limit.
set spread_limit 250.0
set problems $setting_problems
set group_centres {}
for {set group 0} {$group < $group_count} {incr group} {
  if {[dict exists $group_extent $group]} {
    lassign [dict get $group_extent $group] x0 y0 x1 y1
    lappend group_centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  } else {
    lappend problems "group $group has no placed cell"
  }
}
set channel_region [$block findRegion target_pin_channel]
if {$channel_region eq "NULL"} {
  lappend problems "no region target_pin_channel"
}
set farthest_outside 0.0
set farthest_inside 0.0
set outside_count 0
set inside_count 0
set farthest_cell ""
if {[llength $group_centres] > 0 && $channel_region ne "NULL"} {
  set channel_box [lindex [$channel_region getBoundaries] 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach centre $group_centres {
      lassign $centre cx cy
      set distance [expr {($cx - $x) * ($cx - $x) + ($cy - $y) * ($cy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set nearest [microns [expr {sqrt($nearest)}]]
    if {$x >= [$channel_box xMin] && $x <= [$channel_box xMax] && $y >= [$channel_box yMin] && $y <= [$channel_box yMax]} {
      incr inside_count
      set farthest_inside [expr {max($farthest_inside, $nearest)}]
    } else {
      incr outside_count
      if {$nearest > $farthest_outside} {
        set farthest_outside $nearest
        set farthest_cell [$inst getName]
      }
    }
  }
  if {$outside_count == 0} {
    lappend problems "no placed logic cell to measure"
  }
  if {$farthest_outside > $spread_limit} {
    lappend problems [format "%s lies %.1f um from the nearest group, over %.0f um" $farthest_cell $farthest_outside $spread_limit]
  }
}
report spare-spread [expr {[llength $problems] == 0 && $group_count > 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : [format "%d cells outside the pin channel within %.1f um of a group (limit %.0f um), the channel's %d cells within %.1f um" \
     $outside_count $farthest_outside $spread_limit $inside_count $farthest_inside]}]

# TEST MODE ROOT
# Once the clock tree stands, test_mode must drive one buffer, its root, within 20 um of
# the pin, measured from the pin shape's centre to the buffer's centre. The root is made
# with the tree, so before it the port still drives the reset-bypass gates itself.
set root_limit 20.0
set problems {}
set port [$block findBTerm test_mode]
set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
set clock_term [$block findBTerm clk]
set clock_net [expr {$clock_term eq "NULL" ? "NULL" : [$clock_term getNet]}]
set clock_pins 0
if {$clock_net eq "NULL"} {
  lappend problems "clk has no net, so the stage is unknown"
} else {
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr clock_pins
    }
  }
}
set loads {}
if {$net eq "NULL" || [llength [$port getBPins]] == 0} {
  lappend problems "test_mode has no net or no pin"
} else {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
}
if {[llength $problems] == 0 && $clock_pins == 0} {
  set pin_box [$port getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  if {[llength $loads] != 1} {
    lappend problems "test_mode drives [llength $loads] loads, not one buffer"
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set distance [microns [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $pin_x, ([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend problems "test_mode drives [$inst getName] ([[$inst getMaster] getName]), not a buffer"
    } elseif {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend problems "[$inst getName] is unplaced"
    } elseif {$distance > $root_limit} {
      lappend problems [format "%s stands %.1f um from the test_mode pin, over %.0f um" [$inst getName] $distance $root_limit]
    } else {
      set detail [format "one load, %s (%s), %.1f um from the pin, centre to centre (limit %.0f um)" \
                    [$inst getName] [[$inst getMaster] getName] $distance $root_limit]
    }
  }
} elseif {[llength $problems] == 0} {
  if {[llength $loads] == 0} {
    lappend problems "test_mode drives nothing"
  }
  set skipped "not judged before the clock tree, which makes the root; test_mode drives [llength $loads] cells itself"
}
if {[info exists skipped] && [llength $problems] == 0} {
  puts [format "SKIP %-12s %s" test-mode $skipped]
} else {
  report test-mode [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : $detail}]
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
