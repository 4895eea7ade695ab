set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal1 is left mostly to pin access, and crowding Metal2 slows the
# detailed router, so the lower layers give up more of their capacity.
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The target's pin channel holds only its pin registers at half density, so pin access
# needs little of Metal3 there, and every net that leaves the channel runs along it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The floorplan step reads this file before the macros, and with them the channel, exist.
set channel [$block findRegion target_pin_channel]
foreach box [expr {$channel eq "NULL" ? {} : [$channel getBoundaries]}] {
  set_global_routing_region_adjustment \
    [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
    -layer Metal3 -adjustment 0.25
}
