set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal1 is left mostly to pin access, and crowding Metal2 slows the
# detailed router, so the lower layers give up more of their capacity.
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The target's pin channel holds only its pin registers at half density, so pin access
# needs less of Metal1 and Metal3 there, and every net that leaves the channel runs along
# it and turns south at its east mouth, between the stack and the reflector row, down to
# the raw memory's lower edge. The first layouts of this channel overflowed there and
# nowhere else.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The floorplan step reads this file before the macros, and with them the channel, exist.
set channel [$block findRegion target_pin_channel]
foreach box [expr {$channel eq "NULL" ? {} : [$channel getBoundaries]}] {
  set mouth_right [$box xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] >= [$box xMax]} {
      set mouth_right [expr {$mouth_right == [$box xMax] ? [[$inst getBBox] xMin] : min($mouth_right, [[$inst getBBox] xMin])}]
    }
  }
  set mouth_bottom [$box yMin]
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$inst_box yMax] <= [$box yMin] && [$inst_box xMin] < [$box xMax] && [$inst_box xMax] > [$box xMin]} {
      set mouth_bottom [expr {min($mouth_bottom, [$inst_box yMin])}]
    }
  }
  set area [list [expr {[$box xMin] / double($dbu)}] [expr {$mouth_bottom / double($dbu)}] \
                 [expr {$mouth_right / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set_global_routing_region_adjustment $area -layer Metal1 -adjustment 0.6
  set_global_routing_region_adjustment $area -layer Metal3 -adjustment 0.25
}
