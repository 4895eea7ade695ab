foreach name {VIEW_DATABASE VIEW_CORNER VIEW_LIBERTY VIEW_SDC VIEW_DIR EXTRACTION_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}
set corner $::env(VIEW_CORNER)
file mkdir $::env(VIEW_DIR)

# CONSTRAINTS
# The timing model would count the ports' driving cell into every arc, and the chip drives
# the pins with its own cells, so the views are timed from a copy without it.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc_copy [file join $::env(VIEW_DIR) saguenay_${corner}_views.sdc]
set copy [open $sdc_copy w]
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $copy
if {$dropped == 0} {
  puts "views: $::env(VIEW_SDC) has no set_driving_cell line to drop"
  exit 1
}

# DESIGN
# One corner is loaded in each session. With both loaded, the fast view took the slow
# corner's clock-to-output.
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
set spef [file join $::env(VIEW_DIR) saguenay_$corner.spef]
write_spef $spef
read_spef $spef

# VIEWS
write_timing_model -library_name saguenay_$corner [file join $::env(VIEW_DIR) saguenay_$corner.lib]
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
