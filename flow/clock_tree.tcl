source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set gate_master_name sg13g2_slgcp_1

# CLOCK SINKS
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks [loads $clock_net]
foreach iterm $sinks {
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] && ![$master isBlock] && [$master getName] ne $gate_master_name} {
    error "clock tree: [[$iterm getInst] getName] ([$master getName]) already stands on clk"
  }
}

# STATIONS
set core_left [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set station_xs {}
for {set index 0} {$index < 8} {incr index} {
  lappend station_xs [expr {$core_left + (2 * $index + 1) * $core_width / 16}]
}

proc nearest_station {station_xs x} {
  set nearest 0
  for {set index 1} {$index < [llength $station_xs]} {incr index} {
    if {abs([lindex $station_xs $index] - $x) < abs([lindex $station_xs $nearest] - $x)} {
      set nearest $index
    }
  }
  return $nearest
}

# CLOCK GATES
# A gate whose registers fall to more than one station, or number more than 120, is
# cloned: one gate for each station's registers, in groups of at most 120 along the long
# axis. Every gate moves to the centre of its registers. Groups of 64 gave 15 more gated
# taps, each with its own delay cells.
set gated_nets {}
set gate_drive_count 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne $gate_master_name} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_station [dict create]
  foreach load [lsort -command {apply {{a b} {expr {[lindex [centre [list $a]] 0] - [lindex [centre [list $b]] 0]}}}} [loads $gated_net]] {
    lassign [centre [list $load]] x y
    dict lappend by_station [nearest_station $station_xs $x] $load
  }
  set chunks [dict create]
  dict for {station registers} $by_station {
    set parts [expr {int(ceil([llength $registers] / 120.0))}]
    set size [expr {int(ceil([llength $registers] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
      dict set chunks ${station}_$part [lrange $registers [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
  }
  set by_station $chunks
  set first 1
  dict for {station registers} $by_station {
    if {$first} {
      set first 0
      set clone $gate
      set clone_net $gated_net
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_station$station]
      set clone_net [odb::dbNet_create $block [$gated_net getName]_station$station]
      $clone_net setSigType CLOCK
      foreach pin {GATE SCE CLK} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach register $registers {
        $register disconnect
        $register connect $clone_net
      }
      lappend sinks [$clone findITerm CLK]
    }
    lassign [centre $registers] x y
    place_clock_cell $block $clone $x $y

    # The gate cell is weak, and the tree builder hung four levels of inverters on it. A
    # strong buffer beside the gate drives the registers instead, and the builder gives
    # its net one level of leaf buffers, as under a tap.
    foreach register $registers {
      $register disconnect
    }
    set drive_net [clock_buffer $block $trunk_master clk_gate_[incr gate_drive_count] $x $y $clone_net]
    foreach register $registers {
      $register connect $drive_net
    }
    lappend gated_nets $drive_net
  }
  puts "clock gate [$gate getName]: [dict size $by_station] gates"
}

# FEED
# The root stands at the pin, and repeaters at most 400 um apart carry the clock along the
# pin's row to the core's centre.
set pin_box [$clock_port getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set centre_x [expr {$core_left + $core_width / 2}]
set repeater_span [expr {400 * $dbu}]

set trunk_nets {}
set net [clock_buffer $block $trunk_master clk_root $core_left $trunk_y $clock_net]
lappend trunk_nets $net
set feed_count [expr {int(ceil(double($centre_x - $core_left) / $repeater_span))}]
for {set index 1} {$index < $feed_count} {incr index} {
  set x [expr {$core_left + ($centre_x - $core_left) * $index / $feed_count}]
  set net [clock_buffer $block $trunk_master clk_feed_$index $x $trunk_y $net]
  lappend trunk_nets $net
}
set net [clock_buffer $block $trunk_master clk_trunk_0_0 $centre_x $trunk_y $net]
lappend trunk_nets $net

# TRUNK
# Three mirrored levels of branches, a quarter, an eighth and a sixteenth of the core width
# long, end in eight stations. A branch longer than the repeater span has a repeater
# midway, on both sides alike.
# REGISTER CLOCK STAGE
# A grade whose SRAM clock offset is larger than the trunk gives by itself delays the
# registers' side of each first-level node by the cells in REGISTER_CLOCK_STAGE, which
# stand beside the node. The SRAM taps hang on the node ahead of the stage, so the stage
# is shared by every register of that half of the core.
set register_stage {}
if {[info exists ::env(REGISTER_CLOCK_STAGE)]} {
  set register_stage $::env(REGISTER_CLOCK_STAGE)
}
foreach name $register_stage {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    error "clock tree: REGISTER_CLOCK_STAGE names $name, which the library lacks"
  }
}

set level_nodes [list [list $centre_x $net]]
for {set level 1} {$level <= 3} {incr level} {
  set span [expr {$core_width >> ($level + 1)}]
  set next {}
  set index 0
  foreach node $level_nodes {
    lassign $node x parent
    if {$level == 2} {
      set stage_index 0
      foreach name $register_stage {
        set parent [clock_buffer $block [[ord::get_db] findMaster $name] \
                      clk_stage_[expr {$index / 2}]_[incr stage_index] $x $trunk_y $parent]
        lappend trunk_nets $parent
      }
    }
    foreach side {-1 1} {
      set source $parent
      if {$span > $repeater_span} {
        set source [clock_buffer $block $trunk_master clk_trunk_${level}_${index}_mid [expr {$x + $side * $span / 2}] $trunk_y $parent]
        lappend trunk_nets $source
      }
      set child_x [expr {$x + $side * $span}]
      set child [clock_buffer $block $trunk_master clk_trunk_${level}_${index} $child_x $trunk_y $source]
      lappend trunk_nets $child
      lappend next [list $child_x $child]
      incr index
    }
  }
  set level_nodes $next
  if {$level == 1} {
    set first_level $next
  }
}
set stations $level_nodes

# TAPS
# Each sink goes to the station nearest to it along the long axis, and each pair of region
# and station gets a tap at the centre of its sinks. A clock gate and an SRAM clock pin get
# a tap of their own, since the balance below works tap by tap and a gate's branch is
# slower than a buffer's.
set taps [dict create]
set gate_count 0
set spare_sinks {}
foreach iterm $sinks {
  if {[string match spare_* [[$iterm getInst] getName]]} {
    lappend spare_sinks $iterm
    continue
  }
  lassign [centre [list $iterm]] x y
  set nearest [nearest_station $station_xs $x]
  set master [[$iterm getInst] getMaster]
  set name "[clock_region [$iterm getInst]]_$nearest"
  if {[$master getName] eq $gate_master_name} {
    append name _gate[incr gate_count]
  } elseif {[$master isBlock]} {
    append name _sram[incr gate_count]
  }
  dict lappend taps [list $name $nearest] $iterm
}

# A tap of more than 120 sinks is split along the long axis, since the spread of a leaf
# tree's arrivals grows with the area that it covers.
set split_taps [dict create]
dict for {key members} $taps {
  lassign $key name station
  set parts [expr {int(ceil([llength $members] / 120.0))}]
  if {$parts == 1} {
    dict set split_taps $key $members
    continue
  }
  set ordered [lsort -integer -command {apply {{a b} {expr {[lindex [centre [list $a]] 0] - [lindex [centre [list $b]] 0]}}}} $members]
  set size [expr {int(ceil([llength $ordered] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    dict set split_taps [list ${name}_part$part $station] [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
}
set taps $split_taps

# SPARE REGISTERS
# Each spare register joins the nearest register tap of its own region and station, or,
# where its station has none of its region, the nearest register tap of any, so that the
# spares add no tap and no balance delay cell. Every lane register stands behind a clock
# gate, so a spare in a lane region always takes a tap of another region.
foreach iterm $spare_sinks {
  lassign [centre [list $iterm]] x y
  set station [nearest_station $station_xs $x]
  set prefix "[clock_region [$iterm getInst]]_$station"
  set best ""
  foreach pass {own any} {
    dict for {key members} $taps {
      lassign $key name tap_station
      if {[string match *_gate* $name] || [string match *_sram* $name]} {
        continue
      }
      if {$pass eq "own" && $name ne $prefix && ![string match ${prefix}_part* $name]} {
        continue
      }
      lassign [centre $members] tx ty
      set distance [expr {hypot($tx - $x, $ty - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $key]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "clock tree: no register tap for spare register [[$iterm getInst] getName]"
  }
  set key [lindex $best 1]
  dict lappend taps $key $iterm
  puts [format "clock tree: spare register %s joins tap %s, %.1f um from its centre" \
          [[$iterm getInst] getName] [lindex $key 0] [expr {[lindex $best 0] / double($dbu)}]]
}

# An SRAM clock pin runs ahead of the registers by the offset in SRAM_CLOCK_OFFSET, so its
# tap hangs on the first level of the trunk, two levels above its station, and the balance
# takes up the rest. One level up left the SRAM taps later than the gated taps less the
# offset, so that they would have set the aim.
set tap_nets {}
dict for {key members} $taps {
  lassign $key name station
  lassign [centre $members] x y
  foreach iterm $members {
    $iterm disconnect
  }
  set source [lindex $stations $station 1]
  if {[string match *_sram* $name]} {
    set source [lindex $first_level [expr {$station / 4}] 1]
  }
  set tap_net [clock_buffer $block $trunk_master clk_tap_$name $x $y $source]
  foreach iterm $members {
    $iterm connect $tap_net
  }
  lappend tap_nets $tap_net
  puts [format "clock tap %-32s %4d sinks at (%7.1f, %6.1f)" clk_tap_$name [llength $members] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# TRUNK WIRES
# Double width and spacing on the feed, trunk and station nets.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# CORE RESET
# Placement repair strings the core reset, which reaches every register of the core, into
# chains of small buffers more than 4 ns long. Those buffers are taken out, and the tree
# builder buffers the reset like a clock, in balanced levels of strong cells.
proc buffer_driver {iterm} {
  set chain {}
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list "" $chain]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list $driver $chain]
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
}

set reset_roots [dict create]
set reset_roots_count [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lassign [buffer_driver $pin] driver chain
  if {$driver ne "" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    dict lappend reset_roots $driver {*}$chain
    dict update reset_roots_count $driver count {
      set count [expr {[info exists count] ? $count + 1 : 1}]
    }
  }
}
set reset_driver ""
dict for {driver count} $reset_roots_count {
  if {$reset_driver eq "" || $count > [dict get $reset_roots_count $reset_driver]} {
    set reset_driver $driver
  }
}
set reset_buffers [lsort -unique [lmap inst [dict get $reset_roots $reset_driver] {$inst getName}]]
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}
set reset_net [$reset_driver getNet]
puts [format "core reset: %s drives %d reset pins, %d buffers removed" [$reset_net getName] \
        [dict get $reset_roots_count $reset_driver] [llength $reset_buffers]]

# SCAN ENABLE
# scan_en reaches every scan flop and clock gate, and only shift mode times it. Placement
# strings it into repeater trees of buffers and inverter pairs across the die, so those
# cells are taken out and the tree builder buffers scan_en like the core reset. A load
# behind an odd number of inverters would need the inverse, and stops the script.
set scan_net [[$block findBTerm scan_en] getNet]
set scan_cells {}
set scan_leaves {}
set pending [list [list $scan_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending end] net inverted
  set pending [lrange $pending 0 end-1]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend scan_cells $inst
      lappend pending [list [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend scan_cells $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {$inverted} {
      error "scan enable: [$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
    } else {
      lappend scan_leaves $iterm
    }
  }
}
foreach iterm $scan_leaves {
  $iterm disconnect
}
foreach inst $scan_cells {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
}

# The port drives one strong buffer placed beside its pin, and the tree builder starts
# from that buffer. Left to the builder, the tree's root stood from beside the pin to
# 536 um into the die, and the pin's load in the views followed it.
proc beside_pin {block bterm} {
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

set scan_port [$block findBTerm scan_en]
set scan_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_en_root]
set scan_tree_net [odb::dbNet_create $block scan_en_tree]
[$scan_root findITerm A] connect $scan_net
[$scan_root findITerm X] connect $scan_tree_net
foreach iterm $scan_leaves {
  $iterm connect $scan_tree_net
}
place_clock_cell $block $scan_root {*}[beside_pin $block $scan_port]
lassign [$scan_root getLocation] root_x root_y
puts [format "scan enable: %s drives %d pins, %d repeaters removed, root at (%.2f, %.2f)" [$scan_net getName] \
        [llength $scan_leaves] [llength $scan_cells] [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]]

# TEST MODE ROOT
# test_mode drives the reset-bypass gates, which stand far apart. Both modes fix it by case
# analysis, so port buffering skips it and a buffer made at the floorplan is removed by
# timing-driven placement. Its root is made here, beside the pin, and kept with its net,
# so that the pin's load is one buffer's.
set test_port [$block findBTerm test_mode]
set test_net [$test_port getNet]
set test_loads [loads $test_net]
if {[llength $test_loads] == 0} {
  error "test mode: test_mode drives nothing"
}
set test_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] test_mode_root]
set test_tree_net [odb::dbNet_create $block test_mode_tree]
foreach iterm $test_loads {
  $iterm disconnect
  $iterm connect $test_tree_net
}
[$test_root findITerm A] connect $test_net
[$test_root findITerm X] connect $test_tree_net
place_clock_cell $block $test_root {*}[beside_pin $block $test_port]
$test_root setDoNotTouch 1
$test_net setDoNotTouch 1
$test_tree_net setDoNotTouch 1
lassign [$test_root getLocation] root_x root_y
puts [format "test mode: root drives %d pins, at (%.2f, %.2f)" [llength $test_loads] \
        [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]]

# RESET PORT BUFFERS
# Each reset port's own buffer moves beside its pin, for the same reason.
foreach port {rst_n ring_rst_n} {
  set bterm [$block findBTerm $port]
  set port_loads [loads [$bterm getNet]]
  set buffer [expr {[llength $port_loads] == 1 ? [[lindex $port_loads 0] getInst] : ""}]
  if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "reset ports: $port does not drive a single buffer"
  }
  place_clock_cell $block $buffer {*}[beside_pin $block $bterm]
  lassign [$buffer getLocation] buffer_x buffer_y
  puts [format "reset ports: %s buffer %s at (%.2f, %.2f)" $port [$buffer getName] [expr {$buffer_x / 1000.0}] [expr {$buffer_y / 1000.0}]]
}

# LEAVES
# The tree builder clusters the sinks of every tap and gate, and builds the ring clock's
# own tree, the core reset's and scan_en's. Its arguments are handed to the flow's clock
# tree step that follows this hook.
set leaf_nets [concat $tap_nets $gated_nets [list [[$block findBTerm ring_clk] getNet] $reset_net $scan_tree_net]]
set ::designed_tree_roots [list [$reset_net getName] [$scan_net getName]]
set ::env(CTS_ARGS) [list -clk_nets [lmap net $leaf_nets {$net getName}] \
                       -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
                       -max_sink_slew 0.2 -apply_ndr none]
puts [format "clock tree: %d sinks, %d trunk nets, %d taps, %d gated nets" \
        [llength $sinks] [llength $trunk_nets] [llength $tap_nets] [llength $gated_nets]]
