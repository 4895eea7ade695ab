# CHANNEL CELLS
# Legalization pushes every cell that is not in the pin channel's group out of the channel.
# A repair buffer or delay cell whose driver and loads all stand in the channel then sits
# outside it, and its net crosses the channel's mouth twice. Such cells join the group at
# the centre of their pins, round after round, so that a chain of them follows.
proc channel_cells {block} {
  set group [$block findGroup target_pin_channel]
  if {$group eq "NULL"} {
    return 0
  }
  set target_name u_target.u_macro
  set joined 0
  while {1} {
    set members [dict create]
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
    set round 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]
          || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set pins {}
      set inside 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          set inside 0
          break
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {$name eq [$inst getName]} {
            continue
          }
          if {![dict exists $members $name] && $name ne $target_name} {
            set inside 0
            break
          }
          lappend pins $other
        }
        if {!$inside} {
          break
        }
      }
      if {$inside && [llength $pins]} {
        lassign [centre $pins] x y
        $group addInst $inst
        place_clock_cell $block $inst $x $y
        incr round
      }
    }
    incr joined $round
    if {$round == 0} {
      return $joined
    }
  }
}
