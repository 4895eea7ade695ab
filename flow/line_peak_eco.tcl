# LIBRARIES AND DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LINE_PEAK_INPUT)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set packer u_result_packer
set report [open $::env(LINE_PEAK_REPORT) w]
puts $report "line peak ECO on [file normalize $::env(LINE_PEAK_INPUT)]"
puts $report "patch netlist [file normalize $::env(LINE_PEAK_PATCH)]"

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# START STATE
# Every instance's master and place, and every net's pins, so that the
# changes can be listed and only the touched nets rerouted.
proc snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [snapshot] start_cells start_nets
set start_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax]]
  }
}

# EXTRACTION
# As in the flow's ECO stage: the routed design goes out as DEF and is
# extracted in a session of its own, as sign-off reads it, and the slow and
# fast corners take 12% more and less capacitance.
set spef [file rootname $::env(LINE_PEAK_OUTPUT)].spef
set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
proc extract_routed {spef} {
  set ::env(EXTRACT_DEF) [file rootname $spef].def
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(DESIGN_DIR)/extract_def.tcl \
    > [file rootname $spef].extract.log 2>@1
  set source [open $spef]
  set text [read $source]
  close $source
  foreach corner $::env(CORNERS) {
    set scale [dict get $::capacitance_scale $corner]
    if {![regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "line peak ECO: no capacitance unit of 1 PF in $spef"
    }
    set copy [file rootname $spef]_$corner.spef
    set target [open $copy w]
    puts -nonewline $target $scaled
    close $target
    read_spef -corner $corner $copy
  }
}

proc worst_slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene $corner $side]
}

proc figures {} {
  set result {}
  foreach corner [sta::scenes] {
    set name [$corner name]
    dict set result "setup slack $name" [format %.3f [worst_slack $corner max]]
    dict set result "hold slack $name" [format %.3f [worst_slack $corner min]]
  }
  dict set result "setup tns" [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  dict set result "hold tns" [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  dict set result "failing setup endpoints" [sta::endpoint_violation_count max]
  dict set result "failing hold endpoints" [sta::endpoint_violation_count min]
  dict set result "slew violations" [sta::max_slew_violation_count]
  dict set result "capacitance violations" [sta::max_capacitance_violation_count]
  dict set result "fanout violations" [sta::max_fanout_violation_count]
  return $result
}

extract_routed [file rootname $spef]_start.spef
set before [figures]

# Routes of every net that the edits touch are updated at the end of the
# incremental session.
global_route -start_incremental

# PACKER REGISTERS
# Synthesis keeps every register's name, so the frozen registers are found by
# their RTL name with the synthesis suffix taken off. The database escapes the
# brackets of bus bits in names.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $packer.* $name] && [[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$[^$]*$} [string map {"\\" ""} [string range $name [string length $packer.] end]] ""] $inst
  }
}
puts $report "packer registers: [dict size $registers]"

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "line peak ECO: no register $::packer.$name in the frozen layout"
  }
  return [dict get $::registers $name]
}

# The patch's inputs are register outputs of the frozen packer and the
# result_ready port. Each output bit of the patch replaces the net at the
# D pin of one output or skid register, whose old net becomes an input.
proc start_pin {port bit} {
  switch -- $port {
    in_member - skid_valid - result_valid {
      return [list Q [register $port]]
    }
    record_count - record_head - record_scored - score_index - score_count - score_head {
      return [list Q [register $port\[$bit\]]]
    }
    record_pixels {
      return [list Q [register "record_pixels\[[expr {$bit / 16}]\]\[[expr {$bit % 16}]\]"]]
    }
    score_entry {
      return [list Q [register "score_entry\[[expr {$bit / 32}]\]\[[expr {$bit % 32}]\]"]]
    }
    result_data_next - result_data_peak_next {
      return [list D [register "result_data\[[expr {$bit + 16}]\]"]]
    }
    skid_data_next - skid_data_peak_next {
      return [list D [register "skid_data\[[expr {$bit + 16}]\]"]]
    }
  }
  error "line peak ECO: the patch port $port has no place in the frozen packer"
}

# The port's own net meets only the input buffer that the flow put on it (a
# delay gate where hold repair chose one), so the patch reads that buffer's
# output.
proc ready_net {} {
  set port_net [[$::block findBTerm result_ready] getNet]
  set port_loads [loads $port_net]
  if {[llength $port_loads] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "line peak ECO: result_ready does not meet a single input buffer"
  }
  return [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}

# PATCH NETLIST
# One module of library cells: port declarations and instances with named
# pins, each statement ending in a semicolon.
proc escaped {name} {
  string map {\[ \\\[ \] \\\]} $name
}

proc plain {name} {
  string trim [string trimleft [string trim $name] "\\"]
}

set source [open $::env(LINE_PEAK_PATCH)]
set text [read $source]
close $source
regsub -all {/\*.*?\*/} $text "" text
set patch_ports [dict create]
set patch_cells {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction range msb lsb name]} {
    if {$range eq ""} {
      set msb 0
      set lsb 0
    }
    dict set patch_ports $name [list $direction $msb $lsb [expr {$range ne ""}]]
  } elseif {[regexp {^(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name pins]} {
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      lappend connections $pin [plain $net]
    }
    lappend patch_cells [list $master [plain $name] $connections]
  } elseif {$statement ne "" && ![regexp {^(module|wire|endmodule|assign)\M} $statement]} {
    error "line peak ECO: unread statement in the patch netlist: [string range $statement 0 80]"
  } elseif {[string match assign* $statement]} {
    error "line peak ECO: the patch netlist joins nets by assignment: $statement"
  }
}
puts $report "patch netlist: [llength $patch_cells] cells, [dict size $patch_ports] ports"

# REGISTER NAMES
# The new registers take the names that synthesis of the changed RTL gives
# them, so that the equivalence check pairs them by name.
set synth_names [dict create]
set source [open $::env(LINE_PEAK_SYNTH)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*sg13g2_\w+\s+\\(\S+)} $line -> name] && [string match $packer.peak_* $name]} {
    dict set synth_names [regsub {\$[^$]*$} $name ""] $name
  }
}
close $source

# NEW CELLS
# Flops become their scan twins, as the scan swap of the flow does.
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set new_cells {}
set new_flops {}
set new_nets [dict create]
set changed_nets [dict create]
set clock_pins {}
set reset_pins {}
set scan_enable_pins {}
set gate_count 0
set net_count 0
set patch_input_pins [dict create]

proc patch_net {name} {
  global block packer new_nets net_count changed_nets
  if {[dict exists $new_nets $name]} {
    return [dict get $new_nets $name]
  }
  if {[regexp {^_\d+_$} $name]} {
    set net_name line_peak_net_[incr net_count]
  } else {
    set net_name [escaped $packer.$name]
  }
  if {[$block findNet $net_name] ne "NULL"} {
    error "line peak ECO: net $net_name already stands in the frozen layout"
  }
  set net [odb::dbNet_create $block $net_name]
  dict set new_nets $name $net
  dict set changed_nets [$net getName] 1
  return $net
}

# The old next-state nets are read before any D pin moves, since a patch
# cell can name its output before its input.
set old_next_state [dict create]
foreach port {result_data_next skid_data_next} {
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set old_next_state "$port\[$bit\]" [[[lindex [start_pin $port $bit] 1] findITerm D] getNet]
  }
}

foreach cell $patch_cells {
  lassign $cell master_name name connections
  if {[dict exists $scan_masters $master_name]} {
    set key [regsub {\$[^$]*$} $name ""]
    if {![dict exists $synth_names $packer.$key]} {
      error "line peak ECO: synthesis of the changed RTL has no register $packer.$key"
    }
    set inst_name [escaped [dict get $synth_names $packer.$key]]
    set master_name [dict get $scan_masters $master_name]
  } else {
    set inst_name line_peak_[incr gate_count]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "line peak ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    error "line peak ECO: cell $inst_name already stands in the frozen layout"
  }
  lappend new_cells $inst
  if {[$master isSequential]} {
    lappend new_flops $inst
    lappend scan_enable_pins [$inst findITerm SCE]
  }
  foreach {pin net_text} $connections {
    set iterm [$inst findITerm $pin]
    if {$net_text eq "clk"} {
      lappend clock_pins $iterm
      continue
    }
    if {$net_text eq "rst_n"} {
      lappend reset_pins $iterm
      continue
    }
    set port $net_text
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $net_text -> port bit
    if {![dict exists $patch_ports $port]} {
      $iterm connect [patch_net $net_text]
      continue
    }
    if {$port eq "result_ready"} {
      set net [ready_net]
      $iterm connect $net
      dict lappend patch_input_pins [$net getName] $iterm
      dict set changed_nets [$net getName] 1
      continue
    }
    lassign [start_pin $port $bit] start_pin_name register_inst
    set start_iterm [$register_inst findITerm $start_pin_name]
    if {[dict exists $old_next_state $net_text]} {
      set net [dict get $old_next_state $net_text]
      $iterm connect $net
    } elseif {[lindex [dict get $patch_ports $port] 0] eq "input"} {
      set net [$start_iterm getNet]
      $iterm connect $net
      dict lappend patch_input_pins [$net getName] $iterm
    } else {
      set net [patch_net $net_text]
      $start_iterm disconnect
      $start_iterm connect $net
      $iterm connect $net
    }
    dict set changed_nets [$net getName] 1
  }
}
# Old next-state nets that lost their D pin now feed the patch; a patch
# output bit must have reached its register.
foreach port {result_data_peak_next skid_data_peak_next} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set register_inst [lindex [start_pin $port $bit] 1]
    set net [[$register_inst findITerm D] getNet]
    if {![dict exists $new_nets "$port\[$bit\]"] || [dict get $new_nets "$port\[$bit\]"] ne $net} {
      error "line peak ECO: [$register_inst getName]/D is not on the patch's $port\[$bit\]"
    }
  }
}
puts $report [format "new cells: %d, %d of them flops; new nets: %d" [llength $new_cells] [llength $new_flops] [dict size $new_nets]]

# INPUT BUFFERS
# A frozen net that feeds three or more patch pins, or would break the fanout
# limit of eight, drives them through one new buffer, so that the frozen
# paths through it see a single new load. The
# buffer stands beside the net's driver and keeps its smallest size.
set input_buffers 0
set input_buffer_cells {}
dict for {name pins} $patch_input_pins {
  set frozen_loads [expr {[llength [loads [$block findNet $name]]] - [llength $pins]}]
  if {[llength $pins] < 3 && $frozen_loads + [llength $pins] <= 8} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] line_peak_input_[incr input_buffers]]
  set buffered [odb::dbNet_create $block line_peak_input_net_$input_buffers]
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm X] connect $buffered
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend new_cells $buffer
  lappend input_buffer_cells $buffer
  $buffer setDoNotTouch 1
  dict set changed_nets [$buffered getName] 1
}
puts $report "input buffers: $input_buffers frozen nets drive the patch through one new buffer"

# PLACEMENT TARGETS
# Each new cell starts at the mean of the frozen pins on its nets, or at the
# packer's centre, and then moves to the mean of its neighbours a few times.
# The targets are kept inside the box that holds most of the packer's cells.
set packer_xs {}
set packer_ys {}
foreach inst [$block getInsts] {
  if {[string match $packer.* [$inst getName]] && [dict exists $start_cells [$inst getName]]} {
    lassign [centre $inst] x y
    lappend packer_xs $x
    lappend packer_ys $y
  }
}
set packer_xs [lsort -integer $packer_xs]
set packer_ys [lsort -integer $packer_ys]
set count [llength $packer_xs]
set box_low_x [lindex $packer_xs [expr {$count / 20}]]
set box_high_x [lindex $packer_xs [expr {$count - 1 - $count / 20}]]
set box_low_y [lindex $packer_ys [expr {$count / 20}]]
set box_high_y [lindex $packer_ys [expr {$count - 1 - $count / 20}]]
set packer_centre [list [expr {($box_low_x + $box_high_x) / 2}] [expr {($box_low_y + $box_high_y) / 2}]]
puts $report [format "packer box: x %.1f to %.1f um, y %.1f to %.1f um" \
                [expr {$box_low_x / double($dbu)}] [expr {$box_high_x / double($dbu)}] \
                [expr {$box_low_y / double($dbu)}] [expr {$box_high_y / double($dbu)}]]

set targets [dict create]
foreach inst $new_cells {
  dict set targets [$inst getName] $packer_centre
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 24} {
        continue
      }
      set share [expr {1.0 / max(1, [llength $pins] - 1)}]
      foreach other $pins {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $targets [$other_inst getName]]} {
          lassign [dict get $targets [$other_inst getName]] x y
        } else {
          lassign [centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $share * $x}]
        set sum_y [expr {$sum_y + $share * $y}]
        set weight [expr {$weight + $share}]
      }
    }
    if {$weight > 0} {
      set x [expr {min(max(round($sum_x / $weight), $box_low_x), $box_high_x)}]
      set y [expr {min(max(round($sum_y / $weight), $box_low_y), $box_high_y)}]
      dict set targets [$inst getName] [list $x $y]
    }
  }
}

# The comparator's paths cross the whole patch, so every patch cell is then
# drawn 40% of the way to the patch's centre to keep its wires short.
set sum_x 0
set sum_y 0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  incr sum_x $x
  incr sum_y $y
}
set patch_centre_x [expr {$sum_x / [llength $new_cells]}]
set patch_centre_y [expr {$sum_y / [llength $new_cells]}]
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  dict set targets [$inst getName] [list [expr {round(0.6 * $x + 0.4 * $patch_centre_x)}] [expr {round(0.6 * $y + 0.4 * $patch_centre_y)}]]
}
puts $report [format "patch centre: (%.1f, %.1f) um" [expr {$patch_centre_x / double($dbu)}] [expr {$patch_centre_y / double($dbu)}]]

# The gate that joins the peak index into a register's next state stands
# beside that register, since the frozen path into it has the least slack.
foreach port {result_data_peak_next skid_data_peak_next} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set register_inst [lindex [start_pin $port $bit] 1]
    set gate [[driver [[$register_inst findITerm D] getNet]] getInst]
    dict set targets [$gate getName] [centre $register_inst]
  }
}

foreach buffer $input_buffer_cells {
  set source [driver [[$buffer findITerm A] getNet]]
  if {$source ne ""} {
    dict set targets [$buffer getName] [centre [$source getInst]]
  }
}

# CLOCK
# Each new flop hangs on the nearest leaf buffer of the clk tree that drives
# fewer than eight pins, so that no clock tree cell is added, moved or
# changed. The leaf buffer must be of drive 4 or more: a buf_1 leaf, sized
# for its two flops, gave eight pins a slew of 175 ps at the typical corner
# (the limit is 150 ps). A leaf counts only if buffers alone lie between it and the clk
# port, since a leaf behind a clock gate would gate the new flop.
proc ungated_clk_leaf {net} {
  set inst [[driver $net] getInst]
  for {set depth 0} {$depth < 40} {incr depth} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set up [[lindex $inputs 0] getNet]
    foreach bterm [$up getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set up_driver [driver $up]
    if {$up_driver eq ""} {
      return 0
    }
    set inst [$up_driver getInst]
  }
  return 0
}

set leaf_room [dict create]
set packer_leaves [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || ![dict exists $start_cells [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {[string match $packer.* [$inst getName]]} {
    dict set packer_leaves [$net getName] 1
  }
  if {[dict exists $leaf_room [$net getName]] || [driver $net] eq ""} {
    continue
  }
  set leaf_master [[[[driver $net] getInst] getMaster] getName]
  if {![string match clkbuf_leaf_* [[[driver $net] getInst] getName]] || ![ungated_clk_leaf $net]
      || ![regexp {_(\d+)$} $leaf_master -> leaf_strength] || $leaf_strength < 4} {
    dict set leaf_room [$net getName] {0 {0 0}}
    continue
  }
  dict set leaf_room [$net getName] [list [expr {8 - [llength [loads $net]]}] [centre [[driver $net] getInst]]]
}
set packer_free 0
dict for {name -} $packer_leaves {
  incr packer_free [expr {max(0, [lindex [dict get $leaf_room $name] 0])}]
}
puts $report [format "clock leaves of the packer's registers: %d nets, %d free pins" [dict size $packer_leaves] $packer_free]
# Pairs of new flop and leaf are taken nearest first, and each flop then
# stands within CLOCK_REACH of its leaf buffer, on the line to its place
# from the logic, so that its clock wire stays short: at half the way, flops
# up to 180 um from their leaf gave the leaf nets a slew of 234 ps at the
# typical corner and the clk registers a skew of 262 ps.
set clock_reach [expr {25 * $dbu}]
set pairs {}
foreach iterm $clock_pins {
  set place [dict get $targets [[$iterm getInst] getName]]
  dict for {name room} $leaf_room {
    if {[lindex $room 0] > 0} {
      lappend pairs [list [distance $place [lindex $room 1]] $iterm $name]
    }
  }
}
set on_packer_leaves 0
set longest 0
set assigned [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair gap iterm name
  if {[dict exists $assigned $iterm] || [lindex [dict get $leaf_room $name] 0] <= 0} {
    continue
  }
  dict set assigned $iterm $name
  $iterm connect [$block findNet $name]
  lassign [dict get $leaf_room $name] room leaf_place
  dict set leaf_room $name [list [expr {$room - 1}] $leaf_place]
  dict set changed_nets $name 1
  if {[dict exists $packer_leaves $name]} {
    incr on_packer_leaves
  }
  set longest [expr {max($longest, $gap)}]
  set inst_name [[$iterm getInst] getName]
  lassign [dict get $targets $inst_name] x y
  set pull [expr {$gap > $clock_reach ? double($clock_reach) / $gap : 1.0}]
  dict set targets $inst_name [list [expr {round([lindex $leaf_place 0] + ($x - [lindex $leaf_place 0]) * $pull)}] \
                                    [expr {round([lindex $leaf_place 1] + ($y - [lindex $leaf_place 1]) * $pull)}]]
  puts $report [format "clock: %-44s on %s, %.0f um from its leaf buffer" $inst_name $name [expr {$gap / double($dbu)}]]
}
if {[dict size $assigned] != [llength $clock_pins]} {
  error "line peak ECO: the clock leaves have free pins for [dict size $assigned] of [llength $clock_pins] new flops"
}
puts $report [format "clock: %d of %d new flops on the packer's own leaves, the farthest %.0f um from its leaf buffer" \
                $on_packer_leaves [llength $clock_pins] [expr {$longest / double($dbu)}]]

# DESIGNED TREES
# The core reset's and scan_en's trees are kept from repair. The new pins hang
# on new leaf buffers of at most eight pins under the node net of the tree
# that lies nearest the new flops and has true polarity and room for them.
# Only that net's kept flag is cleared for the connection, and it is set again
# on it and on every new net and cell.
proc tree_nets {root} {
  # net -> {polarity depth}
  set result [dict create]
  set pending [list [list $root 0 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverted depth
    set pending [lrange $pending 0 end-1]
    dict set result [$net getName] [list $inverted $depth]
    foreach iterm [loads $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend pending [list [[[$iterm getInst] findITerm X] getNet] $inverted [expr {$depth + 1}]]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]]
      }
    }
  }
  return $result
}

proc hang_pins {title root pins} {
  global block db report targets dbu new_cells changed_nets
  set nets [tree_nets $root]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [dict get $targets [[$iterm getInst] getName]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set flop_centre [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  set leaf_count [expr {int(ceil([llength $pins] / 8.0))}]

  # A node net drives only buffers and inverters of the tree and has room for
  # one more load within the fanout limit of eight.
  set best ""
  dict for {name state} $nets {
    lassign $state inverted depth
    set net [$block findNet $name]
    set net_loads [loads $net]
    if {$inverted || [llength $net_loads] >= 8 || [driver $net] eq ""} {
      continue
    }
    set node 1
    foreach iterm $net_loads {
      if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        set node 0
      }
    }
    if {!$node} {
      continue
    }
    set gap [distance $flop_centre [centre [[driver $net] getInst]]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "line peak ECO: the $title tree has no node net of true polarity with room"
  }

  # The leaves hang on the node itself where it has room for all of them, and
  # otherwise on one new branch buffer under it, beside the new flops.
  $best setDoNotTouch 0
  set source $best
  set branch ""
  if {[llength [loads $best]] + $leaf_count > 8} {
    set branch [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] line_peak_${title}_branch]
    set source [odb::dbNet_create $block line_peak_${title}_branch_net]
    [$branch findITerm A] connect $best
    [$branch findITerm X] connect $source
    dict set targets [$branch getName] $flop_centre
    lappend new_cells $branch
    $branch setDoNotTouch 1
    dict set changed_nets [$source getName] 1
  }

  # Groups of at most eight pins by place, along x.
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::targets [[$a getInst] getName]] 0] - [lindex [dict get $::targets [[$b getInst] getName]] 0]}
  }}} $pins]
  set size [expr {int(ceil([llength $ordered] / double($leaf_count)))}]
  for {set index 0} {$index < $leaf_count} {incr index} {
    set group [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] line_peak_${title}_leaf_$index]
    set leaf_net [odb::dbNet_create $block line_peak_${title}_$index]
    [$leaf findITerm A] connect $source
    [$leaf findITerm X] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $leaf_net
      lassign [dict get $targets [[$iterm getInst] getName]] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set targets [$leaf getName] [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lappend new_cells $leaf
    $leaf setDoNotTouch 1
    $leaf_net setDoNotTouch 1
    dict set changed_nets [$leaf_net getName] 1
  }
  $best setDoNotTouch 1
  if {$branch ne ""} {
    $source setDoNotTouch 1
  }
  dict set changed_nets [$best getName] 1
  puts $report [format "%s: %d pins on %d new leaves%s under %s (depth %d, driver %s, %.0f um from the new flops)" $title \
                  [llength $pins] $leaf_count [expr {$branch ne "" ? " and a branch buffer" : ""}] [$best getName] \
                  [lindex [dict get $nets [$best getName]] 1] [[[driver $best] getInst] getName] [expr {$best_gap / double($dbu)}]]
}

# The core reset's tree is traced up from the RESET_B pin of a packer
# register through its buffers and inverters to the net that logic drives.
set reset_root [[[register score_index\[0\]] findITerm RESET_B] getNet]
while {1} {
  set up [driver $reset_root]
  if {$up eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$up getInst] getMaster] getName]]} {
    break
  }
  set reset_root [[[$up getInst] findITerm A] getNet]
}
hang_pins reset $reset_root $reset_pins
hang_pins scan_enable [[$block findBTerm scan_en] getNet] $scan_enable_pins

# SCAN CHAIN
# The new flops join the clk chain whose link passes nearest to them, never
# the ring clock's chain 8 and never behind a synchronizer's first stage. They
# are stitched in place order, and the old link's far end takes the last one.
proc read_chains {path} {
  set chains {}
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)} $line -> number clock scan_in scan_out count]} {
      lappend chains [list $number $clock $scan_in $scan_out {}]
    } elseif {[string trim $line] ne ""} {
      set chain [lindex $chains end]
      lset chain 4 [concat [lindex $chain 4] [list [string trim $line]]]
      lset chains end $chain
    }
  }
  close $source
  return $chains
}
set chains [read_chains $::env(LINE_PEAK_CHAINS_INPUT)]
set flop_x 0
set flop_y 0
foreach inst $new_flops {
  lassign [dict get $targets [$inst getName]] x y
  incr flop_x $x
  incr flop_y $y
}
set flop_centre [list [expr {$flop_x / [llength $new_flops]}] [expr {$flop_y / [llength $new_flops]}]]
set best ""
foreach chain $chains {
  lassign $chain number clock scan_in scan_out members
  if {$clock ne "clk"} {
    continue
  }
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set first [$block findInst [lindex $members $index]]
    set second [$block findInst [lindex $members $index+1]]
    if {[regexp {(^|\.)stage1\$} [$first getName]]} {
      continue
    }
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    set gap [distance $flop_centre [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]]
    if {$best eq "" || $gap < $best_gap} {
      set best [list $number $index]
      set best_gap $gap
    }
  }
}
if {$best eq ""} {
  error "line peak ECO: no clk chain link found"
}
lassign $best chain_number link_index
set chain [lsearch -inline -index 0 $chains $chain_number]
set members [lindex $chain 4]
set first [$block findInst [lindex $members $link_index]]
set second [$block findInst [lindex $members $link_index+1]]

# Order: nearest neighbour from the link's first flop.
set position [centre $first]
set left $new_flops
set order {}
while {[llength $left]} {
  set best_index 0
  set best_gap ""
  for {set index 0} {$index < [llength $left]} {incr index} {
    set gap [distance $position [dict get $targets [[lindex $left $index] getName]]]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best_index $index
      set best_gap $gap
    }
  }
  set next [lindex $left $best_index]
  lappend order $next
  set position [dict get $targets [$next getName]]
  set left [lreplace $left $best_index $best_index]
}
set link_net [[$second findITerm SCD] getNet]
[$second findITerm SCD] disconnect
[[lindex $order 0] findITerm SCD] connect $link_net
dict set changed_nets [$link_net getName] 1
for {set index 1} {$index < [llength $order]} {incr index} {
  set net [[[lindex $order $index-1] findITerm Q] getNet]
  [[lindex $order $index] findITerm SCD] connect $net
}
[$second findITerm SCD] connect [[[lindex $order end] findITerm Q] getNet]
set new_members [concat [lrange $members 0 $link_index] [lmap inst $order {$inst getName}] [lrange $members $link_index+1 end]]
set chain_index [lsearch -index 0 $chains $chain_number]
lset chains $chain_index 4 $new_members
puts $report [format "scan: %d flops into chain %d between %s and %s, which grows from %d to %d flops" \
                [llength $order] $chain_number [$first getName] [$second getName] [llength $members] [llength $new_members]]

set output [open $::env(LINE_PEAK_CHAINS_OUTPUT) w]
foreach chain $chains {
  lassign $chain number clock scan_in scan_out members
  puts $output "chain $number $clock $scan_in $scan_out [llength $members]"
  foreach name $members {
    puts $output "  $name"
  }
}
close $output

# PLACEMENT
# The fillers come out, the new cells go to their targets, and only they are
# legalized. Every frozen cell is held as FIRM until the database is
# written, since repair moves neighbours of the cells that it changes. The
# finishing stage fills the rows again.
remove_fillers
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
check_placement -verbose

# REPAIR OF THE NEW AND CHANGED NETS
# Every other net and every frozen cell is held with the kept flag for the
# repair, and released again after it.
set released_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend released_nets $net
  }
}
set released_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend released_cells $inst
  }
}
estimate_parasitics -placement
repair_design
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach net $released_nets {
  $net setDoNotTouch 0
}
foreach inst $released_cells {
  $inst setDoNotTouch 0
}

# ROUTING
proc reroute {start_cells start_nets} {
  global block
  lassign [snapshot] cells nets
  set changed_cells {}
  dict for {name state} $cells {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $state} {
      dict set changed_cells $name 1
    }
  }
  set touched {}
  dict for {name pins} $nets {
    set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins}]
    foreach pin $pins {
      if {[dict exists $changed_cells [lindex [split $pin /] 0]]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend touched $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(LINE_PEAK_DRC_REPORT) -verbose 1
  return $touched
}
set rerouted [reroute $start_cells $start_nets]
puts $report "routing: [llength $rerouted] nets routed again"

# TIMING ON THE EXTRACTED WIRES
# Hold and setup are repaired where the ECO leaves a miss, by new cells on the
# new and changed nets, up to three rounds. The frozen cells and nets are held
# as in the first repair.
# Setup counts as missed below the line peak's aim, or below the start's own
# slack where that is smaller, since the patch cannot mend frozen paths. The
# aim is the ECO's setup target at sign-off plus 0.05 ns: +0.30 ns at
# 137.5 MHz (the grade's ECO margin) and +0.05 ns at 160 MHz, whose target is
# 0 ns. At the 160 MHz grade's ECO margin of 0.15 ns, two buffering rounds
# took the worst slack from +0.103 to +0.107 ns for about 150 cells and went
# past the ECO's budget of 700.
set line_peak_aims {7.27 0.30 6.25 0.05}
set clk_period [format %.2f [get_property [get_clocks clk] period]]
if {![dict exists $line_peak_aims $clk_period]} {
  error "line peak ECO: no setup aim for a clk period of $clk_period ns"
}
set ::line_peak_aim [dict get $line_peak_aims $clk_period]
puts $report "setup aim: $::line_peak_aim ns (clk period $clk_period ns)"
proc misses {} {
  set setup 0
  set hold 0
  foreach corner [sta::scenes] {
    set aim [expr {min($::line_peak_aim, [dict get $::before "setup slack [$corner name]"])}]
    if {[worst_slack $corner max] < $aim - 0.001} {
      set setup 1
    }
    if {[worst_slack $corner min] < 0.0} {
      set hold 1
    }
  }
  return [list $setup $hold]
}
extract_routed $spef
for {set round 1} {$round <= 3} {incr round} {
  lassign [misses] setup_left hold_left
  puts $report [format "timing before round %d: setup %s ns, hold %s ns (slow, typ, fast)" $round \
                  [join [lmap corner [sta::scenes] {format %.3f [worst_slack $corner max]}] ", "] \
                  [join [lmap corner [sta::scenes] {format %.3f [worst_slack $corner min]}] ", "]]
  if {!$setup_left && !$hold_left} {
    break
  }
  lassign [snapshot] cells_before nets_before
  global_route -start_incremental
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $changed_nets [$net getName]]
        && ![string match line_peak_* [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  # The first round only sizes the new cells, since buffers on the comparator's
  # paths had added a hundred cells for a few tens of picoseconds.
  if {$setup_left && $round == 1} {
    repair_timing -setup -setup_margin $::line_peak_aim -sequence {size swap} -verbose
  } elseif {$setup_left} {
    repair_timing -setup -setup_margin $::line_peak_aim -skip_cell_moves -verbose
  }
  repair_timing -hold -hold_margin 0.0 -skip_cell_moves -verbose
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  set firm {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend firm $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set changed_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set round_rerouted [reroute $cells_before $nets_before]
  lappend rerouted {*}$round_rerouted
  puts $report "timing round $round: [llength $round_rerouted] nets routed again"
  extract_routed $spef
}
set after [figures]
foreach buffer $input_buffer_cells {
  $buffer setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# REPORT
lassign [snapshot] end_cells end_nets
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend added "$name [lindex $state 0]"
  } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $state 0]} {
    lappend resized "$name [lindex [dict get $start_cells $name] 0] -> [lindex $state 0]"
  } elseif {[dict get $start_cells $name] ne $state} {
    lappend moved $name
  }
}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend removed "$name [lindex $state 0]"
  }
}
set removed_cells {}
foreach line $removed {
  if {![string match sg13g2_fill_* [lindex $line 1]]} {
    lappend removed_cells $line
  }
}
# Fillers of the start that new cells now cover, row by row.
set new_by_row [dict create]
foreach line $added {
  set box [[$block findInst [lindex $line 0]] getBBox]
  dict lappend new_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set fillers_under_new {}
foreach filler $start_fillers {
  lassign $filler name master x_min y_min x_max
  if {![dict exists $new_by_row $y_min]} {
    continue
  }
  foreach span [dict get $new_by_row $y_min] {
    if {[lindex $span 0] < $x_max && [lindex $span 1] > $x_min} {
      lappend fillers_under_new "$name $master"
      break
    }
  }
}
puts $report ""
puts $report [format "%-32s %10s %10s" figure before after]
dict for {figure value} $before {
  puts $report [format "%-32s %10s %10s" $figure $value [dict get $after $figure]]
}
puts $report ""
puts $report "cells added [llength $added]"
puts $report "cells removed [llength $removed_cells] (fillers aside)"
puts $report "cells resized [llength $resized]"
puts $report "cells moved [llength $moved]"
puts $report "fillers under new cells [llength $fillers_under_new] (every filler is taken out, and the finishing stage fills the rows again)"
puts $report "nets routed again [llength [lsort -unique $rerouted]]"
foreach {title lines} [list added $added removed $removed_cells resized $resized moved $moved "fillers under new cells" $fillers_under_new rerouted [lsort -unique $rerouted]] {
  puts $report ""
  puts $report "[string toupper $title]"
  foreach line $lines {
    puts $report $line
  }
}
close $report

write_db $::env(LINE_PEAK_OUTPUT)
