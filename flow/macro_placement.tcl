# CORE BOX
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]

# SRAM LOOKUP
proc find_sram {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    if {[regexp "(^|\[./\])${wrapper}\\\\?\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] SRAM macros match $wrapper, expected exactly one"
  }
  return [lindex $found 0]
}

proc macro_box {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set target [find_sram $block u_target]
set raw_pixels [find_sram $block u_raw_pixels]
set reflector_even [find_sram $block u_reflector_even]
set reflector_odd [find_sram $block u_reflector_odd]
set residuals {}
foreach wrapper {u_residual_bank0_lanes01 u_residual_bank1_lanes01 u_residual_bank0_lanes23 u_residual_bank1_lanes23} {
  lappend residuals [find_sram $block $wrapper]
}
set srams [concat [list $target $raw_pixels $reflector_even $reflector_odd] $residuals]

set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr block_count
  }
}
if {$block_count != [llength $srams]} {
  error "macro placement: the netlist holds $block_count macros, the floorplan places [llength $srams]"
}

# SPACING
# The pin zones match the pin placement, and each row starts one halo east of its zone.
set halo 40.0              ;# toward logic rows
set channel_halo 5.0       ;# target and raw faces of the pin channel
set channel_min 70.0       ;# at 10 rows the channel's east end overflowed
set pixel_zone 360.0       ;# pixel and replay pins, north-west
set result_zone 340.0      ;# result pins, south-west
set stack_spacing [expr {2 * $halo}]   ;# leaves the channel's east mouth open
set reflector_spacing 40.0
set residual_spacing 40.0
set sliver 20.0            ;# narrower strips beside a halo are blocked

set sram_width [expr {[[$target getMaster] getWidth] / $dbu}]
set target_height [expr {[[$target getMaster] getHeight] / $dbu}]
set raw_height [expr {[[$raw_pixels getMaster] getHeight] / $dbu}]
set reflector_width [expr {[[$reflector_even getMaster] getWidth] / $dbu}]
set residual_width [expr {[[[lindex $residuals 0] getMaster] getWidth] / $dbu}]
set residual_height [expr {[[[lindex $residuals 0] getMaster] getHeight] / $dbu}]

# NORTH ROW
# Pins lie on the bottom edge of these macros, so R0 faces them south.
set north_left [expr {$core_left + $pixel_zone + $halo}]
set north_right [expr {$north_left + $sram_width + $stack_spacing + 2 * $reflector_width + $reflector_spacing}]
if {$north_right > $core_right} {
  error [format "macro placement: the north row needs %.1f um more core width" [expr {$north_right - $core_right}]]
}

place_macro -macro_name [$target getName] \
  -location [list $north_left [expr {$core_top - $target_height}]] -orientation R0
lassign [macro_box $target $dbu] target_left target_bottom target_right target_top

# The channel is rounded up so that whole rows fill it between its 5 um halos, because a
# part row is cut away and its space is lost to the target's pin registers.
set row_top [expr {$core_bottom + floor(($target_bottom - $channel_halo - $core_bottom) / $row_height) * $row_height}]
set channel_rows [expr {int(ceil(($channel_min - $channel_halo - ($target_bottom - $row_top)) / $row_height))}]
set raw_top [expr {$row_top - $channel_rows * $row_height - $channel_halo}]
place_macro -macro_name [$raw_pixels getName] \
  -location [list $target_left [expr {$raw_top - $raw_height}]] -orientation R0
lassign [macro_box $raw_pixels $dbu] raw_left raw_bottom raw_right raw_top

set x [expr {max($target_right, $raw_right) + $stack_spacing}]
foreach inst [list $reflector_even $reflector_odd] {
  set height [expr {[[$inst getMaster] getHeight] / $dbu}]
  place_macro -macro_name [$inst getName] \
    -location [list $x [expr {$core_top - $height}]] -orientation R0
  set x [expr {[lindex [macro_box $inst $dbu] 2] + $reflector_spacing}]
}

# SOUTH ROW
# MX turns the bottom-edge pins of the residual macros north, toward the lanes.
set south_left [expr {$core_left + $result_zone + $halo}]
set south_right [expr {$south_left + 4 * $residual_width + 3 * $residual_spacing}]
if {$south_right > $core_right} {
  error [format "macro placement: the south row needs %.1f um more core width" [expr {$south_right - $core_right}]]
}

set x $south_left
foreach inst $residuals {
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX
  set x [expr {[lindex [macro_box $inst $dbu] 2] + $residual_spacing}]
}

set band [expr {$raw_bottom - $halo - ($core_bottom + $residual_height + $halo)}]
if {$band < 200.0} {
  error [format "macro placement: only %.1f um of rows are left between the rows of macros" $band]
}

foreach inst $srams {
  $inst setPlacementStatus LOCKED
}

# KEEP-OUTS
# Halos go in as hard placement blockages with their rows removed, since an instance halo
# is stored as one box and cannot hold the channel's unequal sides.
proc remove_rows {block box} {
  lassign $box left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set row_right [$row_box xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {($left - $origin_x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$origin_x + (($right - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($row_right - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

proc keep_out {block inst sides core_box dbu sliver} {
  lassign [macro_box $inst $dbu] left bottom right top
  lassign $core_box core_left core_bottom core_right core_top
  lassign $sides halo_left halo_bottom halo_right halo_top
  if {$left - $core_left < $halo_left + $sliver} {
    set halo_left [expr {$left - $core_left}]
  }
  if {$bottom - $core_bottom < $halo_bottom + $sliver} {
    set halo_bottom [expr {$bottom - $core_bottom}]
  }
  if {$core_right - $right < $halo_right + $sliver} {
    set halo_right [expr {$core_right - $right}]
  }
  if {$core_top - $top < $halo_top + $sliver} {
    set halo_top [expr {$core_top - $top}]
  }
  set region [list [expr {$left - $halo_left}] [expr {$bottom - $halo_bottom}] \
                [expr {$right + $halo_right}] [expr {$top + $halo_top}]]
  create_blockage -region $region
  remove_rows $block [lmap value $region {expr {round($value * $dbu)}}]
}

# The pin channel between the target and the raw memory stays free of blockages. A partial
# blockage of 60% there kept every one of the target's pin registers out of it.
set core_box [list $core_left $core_bottom $core_right $core_top]
keep_out $block $target [list $halo $channel_halo $halo $halo] $core_box $dbu $sliver
keep_out $block $raw_pixels [list $halo $halo $halo $channel_halo] $core_box $dbu $sliver
foreach inst [concat [list $reflector_even $reflector_odd] $residuals] {
  keep_out $block $inst [list $halo $halo $halo $halo] $core_box $dbu $sliver
}

# TARGET READ BUFFERS
# The ring read path loads each A_DOUT with a mux input next to another lane's bit, up to
# 600 um away, which no read pin drives within its limit. Every read pin therefore drives
# one buffer of its own, fixed under the pin in the channel's top free row. The buffer and
# the read net are held, because buffers that later steps put on a read net join no group.
set read_master [[ord::get_db] findMaster sg13g2_buf_4]
set read_buffers {}
foreach iterm [$target getITerms] {
  set pin [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {![regexp {^A_DOUT\[(\d+)\]$} $pin -> bit] || $net eq "NULL"} {
    continue
  }
  set buffer [odb::dbInst_create $block $read_master target_read_buffer_$bit]
  set buffered [odb::dbNet_create $block target_read_$bit]
  foreach load [$net getITerms] {
    if {[$load getInst] ne $target} {
      $load disconnect
      $load connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  set pin_box [$iterm getBBox]
  lappend read_buffers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $buffer]
}

# Rows under the whole target, top row first. A buffer that would overlap its western
# neighbour goes one row down.
set read_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round(($raw_top + $channel_halo) * $dbu) && [$box yMax] <= round(($target_bottom - $channel_halo) * $dbu) &&
      [$box xMin] <= round($target_left * $dbu) && [$box xMax] >= round($target_right * $dbu)} {
    lappend read_rows [list [$box yMin] [$row getOrient] [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
  }
}
set read_rows [lsort -integer -decreasing -index 0 $read_rows]
if {[llength $read_rows] < 2} {
  error "macro placement: the pin channel has [llength $read_rows] rows under the target"
}
set row_ends [lrepeat [llength $read_rows] 0]
foreach item [lsort -integer -index 0 $read_buffers] {
  lassign $item pin_x buffer
  set width [[$buffer getMaster] getWidth]
  set placed 0
  for {set index 0} {$index < [llength $read_rows]} {incr index} {
    lassign [lindex $read_rows $index] row_y orient origin_x site_width
    set x [expr {$origin_x + round(($pin_x - $width / 2.0 - $origin_x) / $site_width) * $site_width}]
    if {$x >= [lindex $row_ends $index]} {
      $buffer setOrient $orient
      $buffer setLocation $x $row_y
      $buffer setPlacementStatus FIRM
      lset row_ends $index [expr {$x + $width}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "macro placement: no room under the target for [$buffer getName]"
  }
}

# TARGET PIN REGISTERS
# The cells on the target's pins are fenced into the pin channel: the registers, gates and
# ties on the pins' nets, and the registers behind one buffer, such as the read buffers.
# The ring read mux behind the read buffers stays free, so that it can stand by the ring
# station. Buffers that repair puts behind a cell of the channel join its group.
proc registers_beyond {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$other getInst] ne $inst && [$master isSequential] && [$master getType] ne "BLOCK"} {
        lappend cells [$other getInst]
      }
    }
  }
  return $cells
}

set pin_cells {}
foreach iterm [$target getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
    continue
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq $target} {
      continue
    }
    lappend pin_cells $inst
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pin_cells {*}[registers_beyond $inst]
    }
  }
}
set pin_cells [lsort -unique $pin_cells]

set channel_box [list [expr {$target_left - $halo}] [expr {$raw_top + $channel_halo}] \
                   [expr {$target_right + $halo}] [expr {$target_bottom - $channel_halo}]]
set region [odb::dbRegion_create $block target_pin_channel]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $channel_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region target_pin_channel]
set pin_cell_area 0.0
foreach inst $pin_cells {
  $group addInst $inst
  set master [$inst getMaster]
  set pin_cell_area [expr {$pin_cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set channel_area [expr {([lindex $channel_box 2] - [lindex $channel_box 0]) * ([lindex $channel_box 3] - [lindex $channel_box 1])}]
puts [format "macro pin channel: %d cells, %.0f um2 in %.0f um2" [llength $pin_cells] $pin_cell_area $channel_area]

# REPORT
foreach inst $srams {
  lassign [macro_box $inst $dbu] left bottom right top
  puts [format "macro %-34s %-3s (%8.2f %7.2f) (%8.2f %7.2f)" [$inst getName] [$inst getOrient] $left $bottom $right $top]
}
puts [format "macro channel %.2f um, %d rows" [expr {$target_bottom - $raw_top}] $channel_rows]
