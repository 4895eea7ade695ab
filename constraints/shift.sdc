# SPEED GRADE
# The crossing bounds below are the core clock's period in the grade, from
# CORE_PERIOD, as in the functional constraints.
if {![info exists ::env(CORE_PERIOD)] || ![string is double -strict $::env(CORE_PERIOD)]} {
  error "shift.sdc: CORE_PERIOD names no period in ns"
}
set core_period $::env(CORE_PERIOD)

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 1.2 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# The layout flow sets SCAN_PINS_FREE to time scan_en itself in shift mode's
# terms, from the port to every scan flop and clock gate.
if {![info exists ::env(SCAN_PINS_FREE)] || !$::env(SCAN_PINS_FREE)} {
  # scan_en is high for the whole shift and holds every clock gate open
  set_case_analysis 1 [get_ports scan_en]
}
# test_mode holds both resets inactive
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SRAM READ PINS
# The kit's views give A_DOUT a limit of 6.4e-14 pF, a slip of units. The read
# pins are held to 0.064 pF, the top of their own delay tables.
set_max_capacitance 0.064 [get_pins {*/A_DOUT[*]}]

# CORE CLOCK INTERFACES
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set core_inputs [get_ports {pixel_data[*] pixel_valid pixel_last replay_ack result_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs

set core_outputs [get_ports {pixel_ready replay_req result_data[*] result_valid result_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# RING CLOCK INTERFACES
set ring_clock [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid scan_in[8]}]
set_input_delay {*}$ring_clock -max 10.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[8]}]
set_output_delay {*}$ring_clock -max 10.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# SCAN ENABLE IN THE LAYOUT FLOW
# Sign-off holds scan_en high here. The layout flow frees it (SCAN_PINS_FREE)
# to time it and repair its hold. The tester drives scan_en with both shift
# clocks running, so it is timed against each clock whose scan flops it
# reaches: against clk with the core inputs above, and with the same budget
# against ring_clk for chain 8. Each arrival is judged only at its own clock's
# registers, since the crossing bound between the clocks holds for functional
# data, not for a level that the tester sets against both clocks.
if {[info exists ::env(SCAN_PINS_FREE)] && $::env(SCAN_PINS_FREE)} {
  set_input_delay {*}$ring_clock -max 10.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_clock -min 0.0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# RESETS
# The reset inputs take a zero delay only so that their paths start at a
# clock. The bound below replaces a budget for both.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]

# Both resets are asynchronous and enter only reset synchronizers. test_mode
# holds them inactive here, and the bound stays for the paths that remain.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
# No hold relation exists to an asynchronous input.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING CROSSING
# No chain crosses between the clocks, which stay asynchronous during shift.
# The functional crossing keeps its bound from the functional mode.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# Reads and status come back the same way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same holds for the way back.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
