# DATAPATH GROUPS
# A lane's group is its registers and every cell whose output reaches only that lane's
# registers, found by walking back from their inputs to registers, macros and ports. The
# accumulator's group is found the same way. Cells shared by two groups stay free.
proc cone_owners {block pattern} {
  set owners {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [regexp $pattern [$inst getName] -> key]} {
      dict lappend registers $key $inst
    }
  }
  dict for {key insts} $registers {
    set seen [dict create]
    set stack $insts
    while {[llength $stack]} {
      set inst [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set cell [$driver getInst]
          set master [$cell getMaster]
          if {![$driver isOutputSignal] || [$master isSequential] || [$master isBlock] || [dict exists $seen $cell]} {
            continue
          }
          dict set seen $cell 1
          lappend stack $cell
        }
      }
    }
    foreach inst $insts {
      dict lappend owners $inst $key
    }
    foreach cell [dict keys $seen] {
      dict lappend owners $cell $key
    }
  }
  return $owners
}

# Strips along both macro rows stay outside the regions for the registers on the macros'
# pins: each is as many rows as these registers fill at half density over the row's length.
proc pin_register_area {macros dbu} {
  set cells {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
        continue
      }
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
          lappend cells [$other getInst]
        }
      }
    }
  }
  set area 0.0
  foreach inst [lsort -unique $cells] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc strip_rows {area length row_height} {
  return [expr {int(ceil($area / 0.5 / $length / $row_height))}]
}

set north_macros [list $reflector_even $reflector_odd]
set north_length [expr {([[$reflector_odd getBBox] xMax] - [[$reflector_even getBBox] xMin]) / $dbu}]
set north_rows [strip_rows [pin_register_area $north_macros $dbu] $north_length $row_height]
set south_length [expr {([[[lindex $residuals end] getBBox] xMax] - [[[lindex $residuals 0] getBBox] xMin]) / $dbu}]
set south_rows [strip_rows [pin_register_area $residuals $dbu] $south_length $row_height]

set datapath_order [expr {$lanes == 4 ? {lane0 lane1 accumulator lane2 lane3} : {lane0 accumulator lane1}}]
set owners [cone_owners $block {^u_lane\\?\[(\d)\\?\]\.}]
dict for {inst keys} [cone_owners $block {^u_(accumulator)\.}] {
  dict lappend owners $inst {*}$keys
}
# Registers on a macro's pins stay free, so that they can stand under their pins.
set macro_pin_cells [dict create]
foreach macro [concat $north_macros $residuals [list $raw_pixels $target]] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    foreach other [$net getITerms] {
      dict set macro_pin_cells [$other getInst] 1
    }
  }
}

set datapath_cells [dict create]
dict for {inst keys} $owners {
  if {[llength $keys] != 1 || [$inst getGroup] ne "NULL" || [$inst isFixed] || [dict exists $macro_pin_cells $inst]} {
    continue
  }
  set key [lindex $keys 0]
  dict lappend datapath_cells [expr {$key eq "accumulator" ? $key : "lane$key"}] $inst
}

# DATAPATH REGIONS
# The regions stand side by side under the reflector row, which every lane reads, and span
# the band between the halos of the two macro rows. Each takes a share of the row's length
# in proportion to its group's cell area.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set datapath_left [expr {[[$reflector_even getBBox] xMin]}]
set datapath_right [expr {[[$reflector_odd getBBox] xMax]}]
set datapath_bottom [expr {round(($core_bottom + $residual_height + $halo + $south_rows * $row_height) * $dbu)}]
set datapath_top [expr {[[$reflector_even getBBox] yMin] - round(($halo + $north_rows * $row_height) * $dbu)}]
puts [format "datapath regions: pin register strips of %d rows north and %d rows south" $north_rows $south_rows]

# Where the target and raw stack and its halo reach into the band, the band starts east of
# them. Lane 0's region over the raw memory's halo at two lanes drew its cells onto the
# memory's pin row, and the ties and channel buffers there crowded the routes round it.
set stack_right [expr {max([[$raw_pixels getBBox] xMax], [[$target getBBox] xMax]) + round($halo * $dbu)}]
set stack_bottom [expr {min([[$raw_pixels getBBox] yMin], [[$target getBBox] yMin]) - round($halo * $dbu)}]
set stack_top [expr {max([[$raw_pixels getBBox] yMax], [[$target getBBox] yMax]) + round($halo * $dbu)}]
if {$stack_right > $datapath_left && $stack_top > $datapath_bottom && $stack_bottom < $datapath_top} {
  set datapath_left [expr {$stack_right + ($site_width - $stack_right % $site_width) % $site_width}]
  puts [format "datapath regions: band starts at x %.2f, east of the target and raw stack" [expr {$datapath_left / $dbu}]]
}

set areas {}
set total_area 0.0
foreach name $datapath_order {
  if {![dict exists $datapath_cells $name]} {
    error "datapath regions: no cells found for $name"
  }
  set area 0.0
  foreach inst [dict get $datapath_cells $name] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend areas $area
  set total_area [expr {$total_area + $area}]
}

set band_area [expr {double($datapath_right - $datapath_left) * ($datapath_top - $datapath_bottom) / $dbu / $dbu}]
set left $datapath_left
foreach name $datapath_order area $areas {
  set right [expr {$left + round(($datapath_right - $datapath_left) * $area / $total_area / $site_width) * $site_width}]
  if {$name eq [lindex $datapath_order end]} {
    set right $datapath_right
  }
  set region [odb::dbRegion_create $block datapath_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $datapath_bottom $right $datapath_top
  set group [odb::dbGroup_create $region datapath_$name]
  foreach inst [dict get $datapath_cells $name] {
    $group addInst $inst
  }
  puts [format "datapath region %-12s %5d cells %8.0f um2, x %7.2f to %7.2f" $name \
          [llength [dict get $datapath_cells $name]] $area [expr {$left / $dbu}] [expr {$right / $dbu}]]
  set left $right
}
puts [format "datapath regions: %.0f um2 of cells in %.0f um2, %.1f%%" $total_area $band_area [expr {100.0 * $total_area / $band_area}]]
