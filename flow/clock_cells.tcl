# LEGAL SPOTS
# New clock cells go to the nearest row that has room for them at x. A cell that lands in a
# placement region joins the region's group, so that legalization leaves it there.
proc legal_spot {block master x y} {
  set width [$master getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set snapped [expr {$origin + (($x - $origin) / $site) * $site}]
      set best [list $distance $snapped [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "clock tree: no row has room at x = [expr {$x / 1000.0}] um"
  }
  return [lrange $best 1 3]
}

proc place_clock_cell {block inst x y} {
  lassign [legal_spot $block [$inst getMaster] $x $y] spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} {
    return
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$spot_x >= [$box xMin] && $spot_x < [$box xMax] && $spot_y >= [$box yMin] && $spot_y < [$box yMax]} {
        foreach group [$region getGroups] {
          $group addInst $inst
          return
        }
      }
    }
  }
}

# A clock cell takes the name of the net that it drives with "_buffer" added, since a
# Verilog netlist cannot give a net and a cell the same name.
proc clock_buffer {block master name x y input_net} {
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  place_clock_cell $block $inst $x $y
  return $output_net
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
