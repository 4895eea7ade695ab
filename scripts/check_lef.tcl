# OUTLINE AND PIN RULES
# The outline is the build's DIE_AREA when the make file passes it.
set die_size {3205.44 801.36}
if {[info exists ::env(DIE_AREA)]} {
  set die_size [lrange $::env(DIE_AREA) 2 3]
}
set edge_of_port {
  pixel_*     north
  replay_*    north
  result_*    south
  ring_*      west
  clk         west
  rst_n       west
  scan_*      west
  test_mode   west
}
set layers_of_edge {
  north {Metal2 Metal4}
  south {Metal2 Metal4}
  west  {Metal3}
  east  {}
}
set supply_layer TopMetal1
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set free_layers {TopMetal2}

if {$argc != 1} {
  puts "FAIL LEF check: usage: tclsh check_lef.tcl ABSTRACT.lef"
  exit 1
}
set path [lindex $argv 0]
if {[catch {open $path} channel]} {
  puts "FAIL LEF check: cannot read $path"
  exit 1
}
set lines [split [read $channel] "\n"]
close $channel

# PARSE
# Pins and obstructions as {layer x0 y0 x1 y1} lists.
set size {}
set pins {}
set uses {}
set obstructions {}
set pin ""
set in_obstructions 0
set layer ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set pin [lindex $words 1]
      dict set pins $pin {}
      set layer ""
    }
    USE {
      if {$pin ne ""} {
        dict set uses $pin [lindex $words 1]
      }
    }
    OBS {
      set in_obstructions 1
      set layer ""
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set rect [concat [list $layer] [lrange $words 1 4]]
      if {$in_obstructions} {
        lappend obstructions $rect
      } elseif {$pin ne ""} {
        dict lappend pins $pin $rect
      }
    }
    END {
      if {$in_obstructions && [llength $words] == 1} {
        set in_obstructions 0
      } elseif {$pin ne "" && [lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}

set failures 0
proc verdict {problems text} {
  if {[llength $problems]} {
    puts "FAIL $text: [join [lrange $problems 0 9] {; }][expr {[llength $problems] > 10 ? " and [expr {[llength $problems] - 10}] more" : ""}]"
    incr ::failures
  } else {
    puts "PASS $text"
  }
}

# OUTLINE
set problems {}
if {[llength $size] != 2} {
  lappend problems "no SIZE"
} elseif {abs([lindex $size 0] - [lindex $die_size 0]) > 0.001 || abs([lindex $size 1] - [lindex $die_size 1]) > 0.001} {
  lappend problems "SIZE [join $size { BY }]"
}
verdict $problems "outline [join $die_size { x }] um"
lassign $die_size width height

# SIGNAL PINS
proc edge_of {x0 y0 x1 y1} {
  global width height
  if {$x0 <= 0.001} {
    return west
  }
  if {$x1 >= $width - 0.001} {
    return east
  }
  if {$y0 <= 0.001} {
    return south
  }
  if {$y1 >= $height - 0.001} {
    return north
  }
  return inside
}

set problems {}
set counts {north 0 south 0 west 0 east 0}
dict for {name rects} $pins {
  if {[dict get $uses $name] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $edge_of_port {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend problems "$name has no edge in the plan"
    continue
  }
  if {![llength $rects]} {
    lappend problems "$name has no shape"
    continue
  }
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    set edge [edge_of $x0 $y0 $x1 $y1]
    if {$edge ne $wanted} {
      lappend problems "$name on the $edge edge, not $wanted"
    }
    if {$layer ni [dict get $layers_of_edge $wanted]} {
      lappend problems "$name on $layer"
    }
  }
  if {[dict exists $counts $edge]} {
    dict incr counts $edge
  }
}
if {[dict get $counts east]} {
  lappend problems "[dict get $counts east] pins on the east edge"
}
verdict $problems "signal pins: north [dict get $counts north], south [dict get $counts south], west [dict get $counts west], east [dict get $counts east], each on its edge's layers"

# SUPPLY PINS
set problems {}
set straps {VDD 0 VSS 0}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    lappend problems "no pin $name"
    continue
  }
  if {[dict get $uses $name] ne $use} {
    lappend problems "$name is not USE $use"
  }
  set rects [dict get $pins $name]
  if {![llength $rects]} {
    lappend problems "$name has no shape"
  }
  foreach rect $rects {
    if {[lindex $rect 0] ne $supply_layer} {
      lappend problems "$name has a shape on [lindex $rect 0]"
    }
  }
  dict set straps $name [llength $rects]
}
verdict $problems "supply pins on $supply_layer: VDD [dict get $straps VDD], VSS [dict get $straps VSS] straps"

# OBSTRUCTIONS
set problems {}
foreach layer $blocked_layers {
  if {![llength [lsearch -all -index 0 $obstructions $layer]]} {
    lappend problems "nothing blocked on $layer"
  }
}
foreach layer $free_layers {
  if {[llength [lsearch -all -index 0 $obstructions $layer]]} {
    lappend problems "$layer is blocked"
  }
}
dict for {name rects} $pins {
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    foreach obstruction [lsearch -all -inline -index 0 $obstructions $layer] {
      lassign $obstruction - a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend problems "$name under an obstruction on $layer"
        break
      }
    }
  }
}
verdict $problems "obstructions on [join $blocked_layers {, }], none on [join $free_layers {, }], no pin covered"

if {$failures} {
  puts "LEF check: $failures groups failed"
  exit 1
}
puts "LEF check: all groups passed"
