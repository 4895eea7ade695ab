# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before the timing repair that the clock tree step skipped.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
