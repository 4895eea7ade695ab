proc fail {message} {
  puts "FAIL Liberty comparison: $message"
  exit 1
}

foreach name {COMPARE_CORNER COMPARE_MODEL COMPARE_LIBERTY COMPARE_LEF COMPARE_NETLIST COMPARE_SPEF
              COMPARE_SDC COMPARE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(COMPARE_MODEL) $::env(COMPARE_LIBERTY) $::env(COMPARE_LEF) $::env(COMPARE_NETLIST) \
                $::env(COMPARE_SPEF) $::env(COMPARE_SDC)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
set corner $::env(COMPARE_CORNER)
set tolerance 0.010                ;# ns

# ARCS
# name, ports, clock, kind
set arcs {
  {pixel_data setup}       {pixel_data[*]}    clk      setup
  {pixel_data hold}        {pixel_data[*]}    clk      hold
  {ring_in_data setup}     {ring_in_data[*]}  ring_clk setup
  {ring_in_data hold}      {ring_in_data[*]}  ring_clk hold
  {result_data late}       {result_data[*]}   clk      late
  {result_data early}      {result_data[*]}   clk      early
  {ring_out_data late}     {ring_out_data[*]} ring_clk late
  {ring_out_data early}    {ring_out_data[*]} ring_clk early
}

# LIBERTY
# The group that starts at index, up to its closing brace.
proc group_at {text index} {
  set depth 0
  set length [string length $text]
  for {set at [string first "\{" $text $index]} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $index $at]
        }
      }
    }
  }
  fail "unclosed group at $index"
}

proc groups {text pattern} {
  set found {}
  foreach match [regexp -all -indices -inline $pattern $text] {
    lappend found [group_at $text [lindex $match 0]]
  }
  return $found
}

set channel [open $::env(COMPARE_MODEL)]
set model [read $channel]
close $channel

set templates {}
foreach group [groups $model {lu_table_template\(\w+\)}] {
  regexp {lu_table_template\((\w+)\)} $group -> template
  set first {}
  foreach number {1 2} {
    if {[regexp "variable_$number : (\\w+);" $group -> variable] &&
        [regexp "index_$number\\(\"(\[^,\"\]+)" $group -> value]} {
      dict set first $variable $value
    }
  }
  dict set templates $template $first
}

# The value at the table's first index: no transition on either pin, and for an
# output no load beyond the pin itself. Of rise and fall, the larger or the smaller.
proc table_value {timing tables {pick max}} {
  global templates
  set value ""
  foreach table $tables {
    if {![regexp "$table\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^,\"\]+)" $timing -> template number]} {
      continue
    }
    dict for {variable first} [dict get $templates $template] {
      if {[string match *transition $variable] && $first != 0} {
        fail "$template starts $variable at $first, not 0"
      }
    }
    set value [expr {$value eq "" ? $number : [tcl::mathfunc::$pick $value $number]}]
  }
  return $value
}

proc model_value {pin clock kind} {
  global model
  set at [string first "pin(\"$pin\")" $model]
  if {$at < 0} {
    fail "no pin $pin in the model"
  }
  set body [group_at $model $at]
  foreach timing [groups $body {timing\(\)}] {
    if {![regexp "related_pin : \"$clock\"" $timing]} {
      continue
    }
    regexp {timing_type : (\w+);} $timing -> type
    set early [regexp {sdf_cond} $timing]
    switch -- $kind {
      setup {
        if {$type eq "setup_rising"} {
          return [table_value $timing {rise_constraint fall_constraint}]
        }
      }
      hold {
        if {$type eq "hold_rising"} {
          return [table_value $timing {rise_constraint fall_constraint}]
        }
      }
      late -
      early {
        if {$type eq "rising_edge" && $early == ($kind eq "early")} {
          if {$kind eq "early"} {
            return [expr {-[table_value $timing {cell_rise cell_fall} min]}]
          }
          return [table_value $timing {cell_rise cell_fall}]
        }
      }
    }
  }
  fail "no $kind arc from $clock to $pin in the model"
}

# BLOCK TIMING
foreach lef $::env(COMPARE_LEF) {
  read_lef $lef
}
foreach library $::env(COMPARE_LIBERTY) {
  read_liberty $library
}
set channel [open $::env(COMPARE_NETLIST)]
set modules [regexp -all -inline -line {^\s*module\s+(\S+)} [read $channel]]
close $channel
if {[llength $modules] != 2} {
  fail "$::env(COMPARE_NETLIST) should hold one flat module"
}
read_verilog $::env(COMPARE_NETLIST)
link_design [lindex $modules 1]

# The model was timed without the driving cells, and so is the block here.
set channel [open $::env(COMPARE_SDC)]
set sdc_copy [file rootname $::env(COMPARE_TABLE)].sdc
set copy [open $sdc_copy w]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $channel
close $copy
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
read_spef $::env(COMPARE_SPEF)

# Inputs get a zero delay, so that the slack gives the setup or hold time at the
# pin, and outputs no load beyond their own pin, as at the model's first index.
foreach {name ports clock kind} $arcs {
  if {$kind in {setup hold}} {
    set_input_delay -clock $clock 0 [get_ports $ports]
  } else {
    set_load 0 [get_ports $ports]
  }
}

# The model leaves the clock uncertainty to the chip, and so does the block here.
set_clock_uncertainty 0 [all_clocks]

# The worst bit of each bus, from the timer and from the model.
set rows {}
set misses 0
foreach {name ports clock kind} $arcs {
  # The model's checks hold the block's derates, but its delays do not, since the
  # chip's timer derates them as it does any cell's. Delays are compared underated.
  if {$kind in {late early} && ![info exists underated]} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set underated 1
  }
  set period [get_property [get_clocks $clock] period]
  set block ""
  set worst_model ""
  foreach port [get_ports $ports] {
    set port_name [get_full_name $port]
    switch -- $kind {
      setup {
        set paths [find_timing_paths -from $port -path_delay max]
      }
      hold {
        set paths [find_timing_paths -from $port -path_delay min]
      }
      late {
        set paths [find_timing_paths -to $port -path_delay max]
      }
      early {
        set paths [find_timing_paths -to $port -path_delay min]
      }
    }
    if {![llength $paths]} {
      fail "no $kind path at $port_name"
    }
    set path [lindex $paths 0]
    switch -- $kind {
      setup {
        set value [expr {$period - [get_property $path slack]}]
      }
      hold {
        set value [expr {-[get_property $path slack]}]
      }
      late {
        set value [get_property $path arrival]
      }
      early {
        set value [expr {-[get_property $path arrival]}]
      }
    }
    set block [expr {$block eq "" ? $value : max($block, $value)}]
    set from_model [model_value $port_name $clock $kind]
    set worst_model [expr {$worst_model eq "" ? $from_model : max($worst_model, $from_model)}]
  }
  if {$kind eq "early"} {
    set block [expr {-$block}]
    set worst_model [expr {-$worst_model}]
  }
  set difference [expr {$worst_model - $block}]
  if {abs($difference) > $tolerance} {
    incr misses
  }
  lappend rows [list "$name ($clock)" $corner $worst_model $block $difference]
}

# TABLE
set channel [open $::env(COMPARE_TABLE) w]
foreach row $rows {
  lassign $row arc corner from_model block difference
  set line [format "%-28s %-6s %9.3f %9.3f %7.1f" $arc $corner $from_model $block [expr {1000 * $difference}]]
  puts $channel $line
  puts $line
}
close $channel
file delete $sdc_copy

if {$misses} {
  fail "$misses arcs at the $corner corner differ from the block's timing by more than [expr {1000 * $tolerance}] ps"
}
puts "PASS Liberty comparison: [llength $rows] arcs at the $corner corner within [expr {1000 * $tolerance}] ps of the block's timing"
