# Extraction of a routed DEF, in a session of its own, as sign-off reads the layout: the
# database's own extraction gave the same capacitance but two to four times less
# resistance on the same nets.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
