# DIE AND CORE EDGES
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set core_height [expr {$core_top - $core_bottom}]

# PORT GROUPS
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set pixel_ports [ports_matching $block {pixel_* replay_*}]
set result_ports [ports_matching $block {result_*}]
set ring_ports [ports_matching $block {ring_*}]
set clock_ports [ports_matching $block {clk rst_n}]
set test_ports [ports_matching $block {scan_* test_mode}]

# Every port needs a region, because the pin placer may put an unconstrained port on any
# edge, the east one included.
set assigned [concat $pixel_ports $result_ports $ring_ports $clock_ports $test_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $assigned [$bterm getName]] < 0} {
    error "pin placement: port [$bterm getName] has no edge"
  }
}

# NORTH EDGE
set corner 20.0
set pixel_zone 360.0       ;# ends one halo west of the north macro row
set_io_pin_constraint -pin_names $pixel_ports -group -order \
  -region top:[expr {$die_left + $corner}]-[expr {$die_left + $pixel_zone}]

# SOUTH EDGE
set result_zone 340.0
set_io_pin_constraint -pin_names $result_ports -group -order \
  -region bottom:[expr {$die_left + $corner}]-[expr {$die_left + $result_zone}]

# WEST EDGE
# The ring station sits beside the result packer in the south-west, and the clock enters
# at the height of the lanes.
set_io_pin_constraint -pin_names $ring_ports -group -order \
  -region left:[expr {$core_bottom + $corner}]-[expr {$core_bottom + 0.35 * $core_height}]
set_io_pin_constraint -pin_names $clock_ports -group -order \
  -region left:[expr {$core_bottom + 0.40 * $core_height}]-[expr {$core_bottom + 0.46 * $core_height}]
set_io_pin_constraint -pin_names $test_ports -group -order \
  -region left:[expr {$core_bottom + 0.55 * $core_height}]-[expr {$core_top - $corner}]

# PLACEMENT
# Pins stand 4 um apart, so that a 67-bit stream spreads over most of its zone instead of
# packing at one end.
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance $corner -min_distance 4 -exclude right:*
