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
# Two lanes keep only the lanes 0-1 residual macros.
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
set residual_wrappers {u_residual_bank0_lanes01 u_residual_bank1_lanes01}
if {$lanes == 4} {
  lappend residual_wrappers u_residual_bank0_lanes23 u_residual_bank1_lanes23
}
set residuals {}
foreach wrapper $residual_wrappers {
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
set pixel_zone 360.0       ;# pixel and replay pins, north-west
set result_zone 340.0      ;# result pins, south-west
set stack_spacing [expr {3 * $halo}]   ;# the channel's nets turn south at its east mouth
set reflector_spacing 40.0
set residual_spacing 40.0
set sliver 20.0            ;# narrower strips beside a halo are blocked

set sram_width [expr {[[$target getMaster] getWidth] / $dbu}]
set target_height [expr {[[$target getMaster] getHeight] / $dbu}]
set raw_height [expr {[[$raw_pixels getMaster] getHeight] / $dbu}]
set reflector_width [expr {[[$reflector_even getMaster] getWidth] / $dbu}]
set residual_width [expr {[[[lindex $residuals 0] getMaster] getWidth] / $dbu}]
set residual_height [expr {[[[lindex $residuals 0] getMaster] getHeight] / $dbu}]

# TARGET PIN REGISTERS
# Every pin of the target has one register or tie on its net, and these cells are fenced
# into the pin channel. Buffers that repair later puts on their nets join the group.
set pin_cells {}
set pin_nets {}
foreach iterm [$target getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
    continue
  }
  lappend pin_nets $net
  foreach other [$net getITerms] {
    if {[$other getInst] ne $target} {
      lappend pin_cells [$other getInst]
    }
  }
}
set pin_cells [lsort -unique $pin_cells]

set pin_cell_area 0.0
foreach inst $pin_cells {
  set master [$inst getMaster]
  set pin_cell_area [expr {$pin_cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# Nets that leave the channel, other than the pins' own, ties, and the clock and scan nets.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaving {}
foreach inst $pin_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $pin_nets} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SCE SCD} || [tied $net]} {
      continue
    }
    lappend leaving $net
  }
}
set leaving [lsort -unique $leaving]

# CHANNEL HEIGHT
# Rows for the channel's cells at half density, or rows for the nets that leave it,
# whichever is more. Nearly all of them leave at the east end, toward the datapath, and
# the first channels of this kind (9 and 18 rows) showed up to 2 horizontal crossings at
# that end for each net that leaves, with the repair buffers and scan enables on them. A
# 3.78 um row holds nine tracks on each of Metal3 and Metal5, of which the global router
# keeps 70% and 85% (flow/fastroute.tcl), about 14 in all.
set channel_density 0.5
set crossings_per_net 2.0
set tracks_per_row 14.0
set channel_width [expr {$sram_width + 2 * $halo}]
set area_rows [expr {int(ceil($pin_cell_area / $channel_density / ($channel_width * $row_height)))}]
set track_rows [expr {int(ceil([llength $leaving] * $crossings_per_net / $tracks_per_row))}]
set channel_rows [expr {max($area_rows, $track_rows)}]
puts [format "macro pin channel: %d cells of %.0f um2 need %d rows, %d nets leave and need %d rows" \
        [llength $pin_cells] $pin_cell_area $area_rows [llength $leaving] $track_rows]

if {$lanes == 4} {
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
} else {
  # SOUTH ROW, TWO LANES
  # The target and raw memory stack in the south-west, west of the residual macros, with
  # the pin channel between them. MX turns every pin north: the target's into the channel,
  # the raw memory's and the residual macros' toward the band.
  set south_left [expr {$core_left + $result_zone + $halo}]
  set south_right [expr {$south_left + $sram_width + $stack_spacing + 2 * $residual_width + $residual_spacing}]
  if {$south_right > $core_right} {
    error [format "macro placement: the south row needs %.1f um more core width" [expr {$south_right - $core_right}]]
  }

  place_macro -macro_name [$target getName] -location [list $south_left $core_bottom] -orientation MX
  lassign [macro_box $target $dbu] target_left target_bottom target_right target_top

  set row_bottom [expr {$core_bottom + ceil(($target_top + $channel_halo - $core_bottom) / $row_height) * $row_height}]
  set raw_bottom [expr {$row_bottom + $channel_rows * $row_height + $channel_halo}]
  place_macro -macro_name [$raw_pixels getName] -location [list $target_left $raw_bottom] -orientation MX
  lassign [macro_box $raw_pixels $dbu] raw_left raw_bottom raw_right raw_top

  set x [expr {max($target_right, $raw_right) + $stack_spacing}]
  foreach inst $residuals {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX
    set x [expr {[lindex [macro_box $inst $dbu] 2] + $residual_spacing}]
  }

  # NORTH ROW, TWO LANES
  # The reflectors stand over the middle of the residual row, so that the band between them
  # holds lane 0, the accumulator and lane 1 at equal distance from both rows.
  set residual_middle [expr {([lindex [macro_box [lindex $residuals 0] $dbu] 0] + [lindex [macro_box [lindex $residuals end] $dbu] 2]) / 2}]
  set north_width [expr {2 * $reflector_width + $reflector_spacing}]
  set north_left [expr {min($residual_middle - $north_width / 2, $core_right - $north_width)}]
  set north_left [expr {$core_left + round(($north_left - $core_left) / 0.48) * 0.48}]
  if {$north_left < $core_left + $pixel_zone + $halo} {
    error "macro placement: the north row reaches into the pixel pin zone"
  }
  set x $north_left
  foreach inst [list $reflector_even $reflector_odd] {
    set height [expr {[[$inst getMaster] getHeight] / $dbu}]
    place_macro -macro_name [$inst getName] \
      -location [list $x [expr {$core_top - $height}]] -orientation R0
    set x [expr {[lindex [macro_box $inst $dbu] 2] + $reflector_spacing}]
  }

  set reflector_bottom [lindex [macro_box $reflector_even $dbu] 1]
  set band [expr {min($reflector_bottom - $halo - ($core_bottom + $residual_height + $halo), $core_top - $raw_top - $halo)}]
  if {$band < 200.0} {
    error [format "macro placement: only %.1f um of rows are left between the rows of macros" $band]
  }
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
if {$lanes == 4} {
  keep_out $block $target [list $halo $channel_halo $halo $halo] $core_box $dbu $sliver
  keep_out $block $raw_pixels [list $halo $halo $halo $channel_halo] $core_box $dbu $sliver
  set channel_box [list [expr {$target_left - $halo}] [expr {$raw_top + $channel_halo}] \
                     [expr {$target_right + $halo}] [expr {$target_bottom - $channel_halo}]]
} else {
  keep_out $block $target [list $halo $halo $halo $channel_halo] $core_box $dbu $sliver
  keep_out $block $raw_pixels [list $halo $channel_halo $halo $halo] $core_box $dbu $sliver
  set channel_box [list [expr {$target_left - $halo}] [expr {$target_top + $channel_halo}] \
                     [expr {$target_right + $halo}] [expr {$raw_bottom - $channel_halo}]]
}
foreach inst [concat [list $reflector_even $reflector_odd] $residuals] {
  keep_out $block $inst [list $halo $halo $halo $halo] $core_box $dbu $sliver
}

# At two lanes the channel's nets leave its east mouth and turn west over the raw memory's
# north-east corner, where the bus from the held pairs to the lanes passes. The global
# router's last overflowing edges stood there, so cells are kept to 40% over that corner.
if {$lanes == 2} {
  set corner [list [expr {$raw_right - 2 * $halo}] [expr {$raw_top + $halo}] \
                [expr {$raw_right + $halo}] [expr {$raw_top + 3 * $halo}]]
  create_blockage -region $corner -max_density 40
  puts [format "raw memory corner: cells kept to 40%% in (%.2f %.2f) (%.2f %.2f)" {*}$corner]
}

set region [odb::dbRegion_create $block target_pin_channel]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $channel_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region target_pin_channel]
foreach inst $pin_cells {
  $group addInst $inst
}

# Ties whose every load stands in the channel join it, such as those on the reset pins of
# registers that have no reset. Placed outside, each tie net crossed the channel's mouth.
set pin_cell_names [dict create]
foreach inst $pin_cells {
  dict set pin_cell_names [$inst getName] 1
}
set channel_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne $inst} {
          lappend loads [[$other getInst] getName]
        }
      }
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set inside 1
  foreach name $loads {
    if {![dict exists $pin_cell_names $name] && $name ne [$target getName]} {
      set inside 0
      break
    }
  }
  if {$inside} {
    $group addInst $inst
    incr channel_ties
  }
}
set channel_area [expr {([lindex $channel_box 2] - [lindex $channel_box 0]) * ([lindex $channel_box 3] - [lindex $channel_box 1])}]
puts [format "macro pin channel: %d cells and %d ties, %.0f um2 in %.0f um2" [llength $pin_cells] $channel_ties $pin_cell_area $channel_area]

# REPORT
foreach inst $srams {
  lassign [macro_box $inst $dbu] left bottom right top
  puts [format "macro %-34s %-3s (%8.2f %7.2f) (%8.2f %7.2f)" [$inst getName] [$inst getOrient] $left $bottom $right $top]
}
puts [format "macro channel %.2f um, %d rows" [expr {[lindex $channel_box 3] - [lindex $channel_box 1] + 2 * $channel_halo}] $channel_rows]

source [file join [file dirname [info script]] datapath_regions.tcl]
