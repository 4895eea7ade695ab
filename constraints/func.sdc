# SPEED GRADE
# One source serves every speed grade. The core clock's period is the
# grade's, from CORE_PERIOD, which the grade's make settings and sign-off's
# mode variables set; the setup uncertainty (3% of the period) and the
# crossing bounds below follow from it.
if {![info exists ::env(CORE_PERIOD)] || ![string is double -strict $::env(CORE_PERIOD)]} {
  error "func.sdc: CORE_PERIOD names no period in ns"
}
set core_period $::env(CORE_PERIOD)

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]

set_clock_uncertainty -setup [format %.4f [expr {0.03 * $core_period}]] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift and test mode are off in functional operation. The shift paths
# into the scan inputs keep their setup and hold checks here, and the layout
# flow times scan_en in shift mode. test_mode stays low in the flow too,
# because in shift it only holds the resets inactive, and left free it gave
# the flow a path from the port into the reset tree that neither mode times.
# test_mode is low outside scan test
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(SCAN_PINS_FREE)] || !$::env(SCAN_PINS_FREE)} {
  # scan_en is low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SRAM READ PINS
# The kit's views give A_DOUT a limit of 6.4e-14 pF, a slip of units. The read
# pins are held to 0.064 pF, the top of their own delay tables.
set_max_capacitance 0.064 [get_pins {*/A_DOUT[*]}]

# SRAM INPUT HOLD
# Layout only. Hold is repaired before detailed routing, and the routed SRAM
# inputs came out up to 70 ps faster than their estimate, so the SRAM clock
# pins carry the flow's SRAM_HOLD_MARGIN on top of the hold uncertainty.
if {[info exists ::env(SRAM_HOLD_MARGIN)]} {
  set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] [get_pins {*/A_CLK}]
}

# CORE CLOCK INTERFACES
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set north_inputs [get_ports {pixel_data[*] pixel_valid pixel_last replay_ack}]
set_input_delay {*}$core_clock -max 2.9 $north_inputs
set_input_delay {*}$core_clock -min 0.0 $north_inputs

set north_outputs [get_ports {pixel_ready replay_req}]
set_output_delay {*}$core_clock -max 3.3 $north_outputs
set_output_delay {*}$core_clock -min 0.0 $north_outputs

set south_inputs [get_ports result_ready]
set_input_delay {*}$core_clock -max 3.3 $south_inputs
set_input_delay {*}$core_clock -min 0.0 $south_inputs

set south_outputs [get_ports {result_data[*] result_valid result_last}]
set_output_delay {*}$core_clock -max 3.3 $south_outputs
set_output_delay {*}$core_clock -min 0.0 $south_outputs

set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -max 3.3 $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs

set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -max 3.3 $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs

# RING CLOCK INTERFACES
set ring_clock [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_clock -max 9.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_clock -max 9.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

set_input_delay {*}$ring_clock -max 3.3 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 3.3 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# The reset inputs take a zero delay only so that their paths start at a
# clock. The bound below replaces a budget for both.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]

# Both resets are asynchronous and enter only reset synchronizers, whose first
# stage may go metastable. The bound keeps each reset's arrival at the
# synchronizers of both clocks within one core period, so that the two halves
# of every crossing leave reset within a cycle of each other.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
# No hold relation exists to an asynchronous input.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING CROSSING
# Ring writes cross to the core as a request toggle with the address and data
# held until the answer. One core period bounds the skew of the held word
# against the toggle, far inside the synchronizer's two cycles.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# Reads and status come back the same way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same holds for the way back.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
