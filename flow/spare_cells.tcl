# SPARE CELLS
# Groups of spare cells for later metal-only changes, made after global placement and
# before the chains are stitched and the scan_en tree is built (floorplan note, section
# "Spare cells"). Each group's gate inputs are tied low by its own low ties, at most 8
# loads a tie, and its outputs stay open. The spare register's data input is tied low and
# its reset high; its clock is the clk port's net and its scan enable the scan_en port's
# net, so the tree builder balances it as one more sink and the chains take it up by
# location like any other scan flop. Gates and ties are dont_touch, so that repair neither
# sizes nor removes them; the register is not, since the tree builder stops on a
# dont_touch sink. Every spare is placed FIRM at legal sites, so that legalization and
# repair leave the groups where this script put them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {![info exists ::env(SPARE_GROUPS)] || ![string is integer -strict $::env(SPARE_GROUPS)] || $::env(SPARE_GROUPS) < 1} {
  error "spare cells: SPARE_GROUPS must give the number of groups"
}
set group_count $::env(SPARE_GROUPS)

# ONE GROUP
# Two rows of cells, abutted. Each entry: name suffix, master, row (0 or 1). Each low tie
# drives the inputs listed for it, the register's D included: 7, 8 and 8 loads.
set group_cells {
  sdfrbpq_1   sg13g2_sdfrbpq_1 0
  tiehi       sg13g2_tiehi     0
  tielo_0     sg13g2_tielo     0
  mux2_1      sg13g2_mux2_1    0
  xor2_1      sg13g2_xor2_1    0
  buf_2       sg13g2_buf_2     0
  nand2_1_0   sg13g2_nand2_1   1
  nand2_1_1   sg13g2_nand2_1   1
  tielo_1     sg13g2_tielo     1
  nor2_1_0    sg13g2_nor2_1    1
  nor2_1_1    sg13g2_nor2_1    1
  inv_2_0     sg13g2_inv_2     1
  inv_2_1     sg13g2_inv_2     1
  tielo_2     sg13g2_tielo     1
  a21oi_1     sg13g2_a21oi_1   1
  o21ai_1     sg13g2_o21ai_1   1
}
set tie_loads {
  tielo_0 {sdfrbpq_1/D mux2_1/A0 mux2_1/A1 mux2_1/S xor2_1/A xor2_1/B buf_2/A}
  tielo_1 {nand2_1_0/A nand2_1_0/B nand2_1_1/A nand2_1_1/B nor2_1_0/A nor2_1_0/B nor2_1_1/A nor2_1_1/B}
  tielo_2 {inv_2_0/A inv_2_1/A a21oi_1/A1 a21oi_1/A2 a21oi_1/B1 o21ai_1/A1 o21ai_1/A2 o21ai_1/B1}
  tiehi   {sdfrbpq_1/RESET_B}
}
set tie_pins {tielo L_LO tiehi L_HI}

set row_widths {0 0}
foreach {suffix master_name row} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: the library lacks $master_name"
  }
  lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# LOGIC BY QUERY
# Every standard cell's centre; the groups are spread over them.
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $points] < $group_count} {
  error "spare cells: [llength $points] placed cells for $group_count groups"
}

# KEEP-OUT BOXES
# No group in the accumulator loop's region, in the target's pin channel, or in a channel
# between two macros of one row; in dbu, each as {xMin yMin xMax yMax}.
set keep_outs {}
foreach name {datapath_accumulator target_pin_channel} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "spare cells: no region $name"
  }
  foreach box [$region getBoundaries] {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Placement blockages too, the partial ones included: legalization puts no fixed cell
# under one. A partial blockage marks a routing hot spot, and a group beside it pushes
# logic into it, so it keeps groups one macro halo (40 um) away.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set reach [expr {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 ? 40 * $dbu : 0}]
  lappend keep_outs [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a xMax] <= [$b xMin] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      # b lies east of a in the same row; the channel is the span between them, unless a
      # third macro stands in it.
      set between 0
      foreach c $macros {
        if {$c ne $a && $c ne $b && [$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] && [$c yMin] < [$a yMax] && [$a yMin] < [$c yMax]} {
          set between 1
        }
      }
      if {!$between} {
        lappend keep_outs [list [$a xMax] [expr {min([$a yMin], [$b yMin])}] [$b xMin] [expr {max([$a yMax], [$b yMax])}]]
      }
    }
  }
}

# GROUP CENTRES
# k-means over the cells' centres, from a regular grid of starts over the core (columns
# along the long axis, rows across), with a fixed number of rounds, so that the result
# repeats. Each centre ends at the mean of the cells nearest to it.
set core [$block getCoreArea]
set grid_rows [expr {$group_count >= 24 ? 3 : 2}]
set grid_columns [expr {int(ceil(double($group_count) / $grid_rows))}]
set centres {}
for {set index 0} {$index < $group_count} {incr index} {
  set column [expr {$index % $grid_columns}]
  set grid_row [expr {$index / $grid_columns}]
  lappend centres [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $grid_columns}] \
                        [expr {[$core yMin] + ($grid_row + 0.5) * [$core dy] / $grid_rows}]]
}

proc nearest {centres x y} {
  set best 0
  set best_distance ""
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {($cx - $x) * ($cx - $x) + ($cy - $y) * ($cy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# The rounds use every fourth cell, in the database's order.
set sample {}
for {set index 0} {$index < [llength $points]} {incr index 4} {
  lappend sample [lindex $points $index]
}
for {set round 0} {$round < 20} {incr round} {
  set sums {}
  foreach centre $centres {
    lappend sums {0.0 0.0 0}
  }
  foreach point $sample {
    lassign $point x y
    set index [nearest $centres $x $y]
    lassign [lindex $sums $index] sx sy count
    lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
  }
  set next {}
  foreach centre $centres sum $sums {
    lassign $sum sx sy count
    lappend next [expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : $centre}]
  }
  set centres $next
}

# LEGAL SPOTS
# A group takes two abutting rows over its width, clear of the keep-outs (and 2 um
# round them), of fixed cells and of the groups placed before it; of such spots, the
# one nearest to its centre.
proc overlaps_box {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}
}

set margin [expr {2 * $dbu}]
set blocked {}
foreach box $keep_outs {
  lassign $box x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
# A group must lie wholly inside a region or wholly outside, or legalization fails the
# region check on the cells that stick out. Each region's edges block as boxes of no
# width, which only a group that crosses them overlaps.
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend blocked [list $x0 $y0 $x0 $y1] [list $x1 $y0 $x1 $y1] [list $x0 $y0 $x1 $y0] [list $x0 $y1 $x1 $y1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set rows_by_bottom [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_bottom [$box yMin] $row
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc spot_for {cx cy rows_by_bottom row_height group_width site_width blocked dbu} {
  set best {}
  # Row pairs nearest to the centre first; the search ends once a pair lies further off
  # than the best spot found.
  set bottoms {}
  dict for {bottom rows} $rows_by_bottom {
    if {[dict exists $rows_by_bottom [expr {$bottom + $row_height}]]} {
      lappend bottoms [list [expr {abs($bottom + $row_height - $cy)}] $bottom]
    }
  }
  foreach entry [lsort -real -index 0 $bottoms] {
    lassign $entry dy bottom
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    set y1 [expr {$bottom + 2 * $row_height}]
    set near {}
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$bottom < $by1 && $by0 < $y1} {
        lappend near $box
      }
    }
    foreach lower [dict get $rows_by_bottom $bottom] {
      foreach upper [dict get $rows_by_bottom [expr {$bottom + $row_height}]] {
        set lo [expr {max([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
        set hi [expr {min([[$lower getBBox] xMax], [[$upper getBBox] xMax]) - $group_width}]
        if {$hi < $lo} {
          continue
        }
        set origin [lindex [$lower getOrigin] 0]
        # Candidates: the spot under the centre and the spots beside each blocked box.
        set wanted [list [expr {$cx - $group_width / 2}]]
        foreach box $near {
          lassign $box bx0 by0 bx1 by1
          lappend wanted [expr {$bx0 - $group_width}] $bx1
        }
        foreach x $wanted {
          set x [expr {min(max($x, $lo), $hi)}]
          set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
          if {$x > $hi} {
            set x [expr {$x - $site_width}]
          }
          if {$x < $lo} {
            continue
          }
          set x1 [expr {$x + $group_width}]
          set clear 1
          foreach box $near {
            if {[overlaps_box $x $bottom $x1 $y1 $box]} {
              set clear 0
              break
            }
          }
          if {!$clear} {
            continue
          }
          set dx [expr {$x + $group_width / 2 - $cx}]
          set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $bottom $lower $upper]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "spare cells: no free spot for a group near ([expr {$cx / $dbu}], [expr {$cy / $dbu}]) um"
  }
  return $best
}

# SPREAD
# The k-means centres follow the logic's density, which leaves sparse edges far from any
# group. Rounds of the minimax step follow: each centre moves to the middle of the box of
# its cells, and every centre is then snapped to its legal spot, groups placed before it
# blocking 10 um round them. The cells of the target's pin channel take no part, since
# no group may stand in the channel and the channel's cells are measured on their own.
# The round whose snapped spots leave the smallest largest distance wins.
proc snap_all {centres rows_by_bottom row_height group_width site_width blocked dbu} {
  set spots {}
  foreach centre $centres {
    lassign $centre cx cy
    set spot [spot_for $cx $cy $rows_by_bottom $row_height $group_width $site_width $blocked $dbu]
    lassign $spot distance x bottom
    lappend blocked [list [expr {$x - 10 * $dbu}] [expr {$bottom - $row_height}] \
                          [expr {$x + $group_width + 10 * $dbu}] [expr {$bottom + 3 * $row_height}]]
    lappend spots $spot
  }
  return $spots
}

proc spot_centres {spots group_width row_height} {
  lmap spot $spots {
    lassign $spot distance x bottom
    list [expr {$x + $group_width / 2}] [expr {$bottom + $row_height}]
  }
}

proc largest_distance {points centres} {
  set worst 0.0
  foreach point $points {
    lassign $point x y
    lassign [lindex $centres [nearest $centres $x $y]] gx gy
    set worst [expr {max($worst, hypot($gx - $x, $gy - $y))}]
  }
  return $worst
}

set channel_box [lindex [[$block findRegion target_pin_channel] getBoundaries] 0]
proc in_box {box x y} {
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}
set outside {}
foreach point $points {
  if {![in_box $channel_box {*}$point]} {
    lappend outside $point
  }
}

set spots [snap_all $centres $rows_by_bottom $row_height $group_width $site_width $blocked $dbu]
set best_spots $spots
set best_worst [largest_distance $outside [spot_centres $spots $group_width $row_height]]
set best_round 0
for {set round 1} {$round <= 10} {incr round} {
  set snapped [spot_centres $spots $group_width $row_height]
  set boxes [lmap centre $snapped {list}]
  foreach point $outside {
    lassign $point x y
    set index [nearest $snapped $x $y]
    set box [lindex $boxes $index]
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    lset boxes $index $box
  }
  set centres {}
  foreach box $boxes centre $snapped {
    if {$box eq ""} {
      lappend centres $centre
    } else {
      lassign $box x0 y0 x1 y1
      lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
  }
  set spots [snap_all $centres $rows_by_bottom $row_height $group_width $site_width $blocked $dbu]
  set worst [largest_distance $outside [spot_centres $spots $group_width $row_height]]
  if {$worst < $best_worst} {
    set best_worst $worst
    set best_spots $spots
    set best_round $round
  }
}
puts [format "spare cells: minimax round %d of 10 kept, largest distance %.1f um over the cells outside the pin channel" \
        $best_round [expr {$best_worst / $dbu}]]

# PULL
# A spread that leaves a cell 250 um or more from every group misses the floorplan
# check. Cells that global placement left over a macro's halo lie furthest, and a group
# that moves towards one often uncovers another across the macro, so the pull moves
# groups in pairs: each of the four groups nearest the farthest cell steps towards it,
# then each of the four nearest the cell that is farthest after that step, each move
# snapped again with the other groups blocking. The pair that leaves the smallest
# largest distance stays if that distance shrinks. The pull aims at 240 um, so that
# legalization and repair have some room, and the script fails if 250 um is not met.
proc farthest {points centres} {
  set worst -1.0
  set worst_point {}
  foreach point $points {
    lassign $point x y
    lassign [lindex $centres [nearest $centres $x $y]] gx gy
    set distance [expr {hypot($gx - $x, $gy - $y)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_point $point
    }
  }
  return [list $worst $worst_point]
}

# Each entry: the spots after one group's step towards the point, and the farthest cell.
proc steps_towards {point spots skip points rows_by_bottom row_height group_width site_width blocked dbu} {
  lassign $point px py
  set centres [spot_centres $spots $group_width $row_height]
  set order {}
  set index 0
  foreach centre $centres {
    lassign $centre gx gy
    if {$index != $skip} {
      lappend order [list [expr {hypot($gx - $px, $gy - $py)}] $index]
    }
    incr index
  }
  set trials {}
  foreach entry [lrange [lsort -real -index 0 $order] 0 3] {
    set index [lindex $entry 1]
    lassign [lindex $centres $index] gx gy
    set others_blocked $blocked
    foreach spot [lreplace $spots $index $index] {
      lassign $spot distance x bottom
      lappend others_blocked [list [expr {$x - 10 * $dbu}] [expr {$bottom - $row_height}] \
                                   [expr {$x + $group_width + 10 * $dbu}] [expr {$bottom + 3 * $row_height}]]
    }
    foreach fraction {0.25 0.5 0.75} {
      set spot [spot_for [expr {$gx + $fraction * ($px - $gx)}] [expr {$gy + $fraction * ($py - $gy)}] \
                  $rows_by_bottom $row_height $group_width $site_width $others_blocked $dbu]
      set trial [lreplace $spots $index $index $spot]
      lappend trials [list $trial $index {*}[farthest $points [spot_centres $trial $group_width $row_height]]]
    }
  }
  return $trials
}

set pull_steps 0
if {$best_worst >= 250.0 * $dbu} {
  set spots $best_spots
  set worst $best_worst
  while {$worst > 240.0 * $dbu && $pull_steps < 40} {
    set point [lindex [farthest $outside [spot_centres $spots $group_width $row_height]] 1]
    set best_pair {}
    set best_pair_worst $worst
    foreach first [steps_towards $point $spots -1 $outside $rows_by_bottom $row_height $group_width $site_width $blocked $dbu] {
      lassign $first trial index trial_worst trial_point
      foreach second [steps_towards $trial_point $trial $index $outside $rows_by_bottom $row_height $group_width $site_width $blocked $dbu] {
        lassign $second pair_spots pair_index pair_worst
        if {$pair_worst < $best_pair_worst} {
          set best_pair $pair_spots
          set best_pair_worst $pair_worst
        }
      }
    }
    if {$best_pair eq ""} {
      break
    }
    set spots $best_pair
    set worst $best_pair_worst
    incr pull_steps
  }
  set best_spots $spots
  set best_worst $worst
  puts [format "spare cells: %d pull steps, largest distance %.1f um" $pull_steps [expr {$best_worst / $dbu}]]
  if {$best_worst >= 250.0 * $dbu} {
    error [format "spare cells: a cell lies %.1f um from every group, 250 um or more" [expr {$best_worst / $dbu}]]
  }
}

# Groups are numbered from west to east, then south to north, so that the order repeats.
set spots [lsort -integer -index 1 [lsort -integer -index 2 $best_spots]]

# NETS
set clock_net [[$block findBTerm clk] getNet]
set scan_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_net eq "NULL"} {
  error "spare cells: clk or scan_en has no net"
}

proc region_group {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach group [$region getGroups] {
          return $group
        }
      }
    }
  }
  return NULL
}

set places_file ""
if {[info exists ::env(SPARE_PLACES_FILE)]} {
  set places_file $::env(SPARE_PLACES_FILE)
  file mkdir [file dirname $places_file]
  set places [open $places_file w]
  puts $places "# spare cells: group, instance, master, intended lower-left x and y (um), orientation"
}

set cell_total 0
set group_index 0
foreach spot $spots {
  lassign $spot distance x bottom lower upper
  set row_insts [list $lower $upper]
  set group_box [list $x $bottom [expr {$x + $group_width}] [expr {$bottom + 2 * $row_height}]]
  set region_of [region_group $block [expr {$x + $group_width / 2}] [expr {$bottom + $row_height}]]

  set insts [dict create]
  set cursor [list $x $x]
  foreach {suffix master_name row} $group_cells {
    set master [$db findMaster $master_name]
    set name spare_${group_index}_$suffix
    if {[$block findInst $name] ne "NULL"} {
      error "spare cells: $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    set row_inst [lindex $row_insts $row]
    $inst setOrient [$row_inst getOrient]
    $inst setLocation [lindex $cursor $row] [expr {$bottom + $row * $row_height}]
    $inst setPlacementStatus FIRM
    lset cursor $row [expr {[lindex $cursor $row] + [$master getWidth]}]
    if {$region_of ne "NULL"} {
      $region_of addInst $inst
    }
    dict set insts $suffix $inst
    if {$places_file ne ""} {
      lassign [$inst getLocation] lx ly
      puts $places [format "%d %s %s %.3f %.3f %s" $group_index $name $master_name \
                      [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [$inst getOrient]]
    }
    incr cell_total
  }

  # Ties and their loads.
  foreach {tie loads} $tie_loads {
    set tie_inst [dict get $insts $tie]
    set tie_master [string map {sg13g2_ {}} [[$tie_inst getMaster] getName]]
    set net [odb::dbNet_create $block spare_${group_index}_${tie}_net]
    [$tie_inst findITerm [dict get $tie_pins $tie_master]] connect $net
    foreach load $loads {
      lassign [split $load /] suffix pin
      set iterm [[dict get $insts $suffix] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "spare cells: [[dict get $insts $suffix] getName] has no pin $pin"
      }
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
  # The register: clock and scan enable from the ports' nets.
  set register [dict get $insts sdfrbpq_1]
  [$register findITerm CLK] connect $clock_net
  [$register findITerm SCE] connect $scan_net
  dict for {suffix inst} $insts {
    if {$suffix ne "sdfrbpq_1"} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spare group %2d at (%8.2f, %7.2f) um%s" $group_index \
          [expr {$x / double($dbu)}] [expr {$bottom / double($dbu)}] \
          [expr {$region_of ne "NULL" ? ", in [$region_of getName]" : ""}]]
  incr group_index
}
if {$places_file ne ""} {
  close $places
}

# SPREAD, AS PLACED
# The largest distance from a placed standard cell to its nearest group's centre, for the
# cells outside the target's pin channel and for the channel's own.
set group_centres {}
for {set index 0} {$index < $group_count} {incr index} {
  set box [[$block findInst spare_${index}_sdfrbpq_1] getBBox]
  lappend group_centres [list [expr {[$box xMin] + $group_width / 2}] [$box yMax]]
}
set outside_all {}
set inside_all {}
foreach point $points {
  if {[in_box $channel_box {*}$point]} {
    lappend inside_all $point
  } else {
    lappend outside_all $point
  }
}
puts [format "spare cells: %d groups, %d cells; cells outside the pin channel within %.1f um of a group, the channel's %d cells within %.1f um" \
        $group_count $cell_total [expr {[largest_distance $outside_all $group_centres] / $dbu}] \
        [llength $inside_all] [expr {[largest_distance $inside_all $group_centres] / $dbu}]]
