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

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
