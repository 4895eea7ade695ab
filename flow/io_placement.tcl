# PIN PLACEMENT BY RULE
# Every signal pin stands where its interface's rule puts it, with no choice left to the
# pin placer, so that builds that share the rules and the die carry the same pin shapes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

source [file join [file dirname [info script]] pin_rules.tcl]

# Every signal port must have a rule, and every rule's port must exist once.
set ruled [dict create]
foreach {interface edge layer first pitch ports} $pin_rules {
  foreach port $ports {
    if {[dict exists $ruled $port]} {
      error "pin placement: $port stands in two rules"
    }
    if {[$block findBTerm $port] eq "NULL"} {
      error "pin placement: rule $interface names $port, which the block lacks"
    }
    dict set ruled $port $interface
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $ruled [$bterm getName]]} {
    error "pin placement: port [$bterm getName] has no rule"
  }
}

# Each pin's centre lies half its depth inside the die edge. A group that would run past
# the corners' 20 um stops the script, since the rule no longer fits the die.
set corner 20.0
foreach {interface edge layer first pitch ports} $pin_rules {
  set last [expr {$first + $pitch * ([llength $ports] - 1)}]
  switch $edge {
    north - south {
      if {$first < $die_left + $corner || $last > $die_right - $corner} {
        error "pin placement: $interface runs from x = $first to $last um, past the $edge edge's corners"
      }
    }
    west {
      if {$first < $die_bottom + $corner || $last > $die_top - $corner} {
        error "pin placement: $interface runs from y = $first to $last um, past the west edge's corners"
      }
    }
    default {
      error "pin placement: rule $interface has edge $edge; pins stand on the north, south and west edges"
    }
  }
  set index 0
  foreach port $ports {
    set along [expr {$first + $pitch * $index}]
    switch $edge {
      north {
        set location [list $along [expr {$die_top - $pin_depth / 2}]]
        set size [list $pin_width $pin_depth]
      }
      south {
        set location [list $along [expr {$die_bottom + $pin_depth / 2}]]
        set size [list $pin_width $pin_depth]
      }
      west {
        set location [list [expr {$die_left + $pin_depth / 2}] $along]
        set size [list $pin_depth $pin_width]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "pin placement: %-7s %3d pins on the %-5s edge, %s, %.2f to %.2f um, pitch %.2f um" \
          $interface [llength $ports] $edge $layer $first $last $pitch]
}
