# PIN RULES
# One rule for each interface: its edge, its layer, the centre of its first pin as an
# offset from the die's south-west corner (x on the north and south edges, y on the west
# edge), the pitch between its pins' centres and its ports in order, from west to east or
# from south to north. Pin placement and the floorplan check read the same table; the
# floorplan note (section "Pins") derives each offset and pitch.

# A bus's bits from 0 up.
proc pin_bus {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

# Pitches are two routing tracks: 0.48 um on Metal2, 0.42 um on Metal3.
# interface      edge  layer  first  pitch ports
set pin_rules [list \
  pixel          north Metal2 292.32 0.96  [concat [pin_bus pixel_data 64] pixel_last pixel_ready pixel_valid replay_ack replay_req] \
  result         south Metal2 276.00 0.96  [concat [pin_bus result_data 64] result_last result_ready result_valid] \
  ring           west  Metal3 254.10 0.84  [concat ring_clk [pin_bus ring_in_data 16] ring_in_valid [pin_bus ring_out_data 16] ring_out_valid ring_rst_n] \
  clock          west  Metal3 343.14 0.84  [list clk rst_n] \
  test           west  Metal3 439.74 0.84  [concat scan_en [pin_bus scan_in 9] [pin_bus scan_out 9] test_mode] \
]

# Pin shapes: 0.2 um wide, reaching 0.72 um into the die, as the pin placer drew them.
set pin_width 0.2
set pin_depth 0.72
