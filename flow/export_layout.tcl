read_db $::env(DEF_INPUT)
write_def $::env(DEF_OUTPUT)
if {[info exists ::env(NETLIST_OUTPUT)] && $::env(NETLIST_OUTPUT) ne ""} {
  write_verilog $::env(NETLIST_OUTPUT)
}
