# CLOCK
create_clock -name clk -period $::env(CORE_PERIOD) [get_ports clk]

# FROZEN REGISTERS
# The inputs come from registers of the frozen packer, and the outputs go to
# the D pins of its output and skid registers. The patch's own logic gets
# 2.55 ns in either grade, and the rest of the period stands for the
# clock-to-output and for wires across the packer's region, since the new
# cells are placed among the frozen ones. Without an input budget the
# comparator's paths are untimed and come out as a ripple chain 10 ns long,
# and with the 137.5 MHz period's budget its layout missed by 0.27 ns.
set_input_delay [expr {$::env(CORE_PERIOD) - 3.05}] -clock clk [get_ports {in_member skid_valid result_valid result_ready record_* score_* result_data_next* skid_data_next*}]
set_output_delay 0.5 -clock clk [all_outputs]
