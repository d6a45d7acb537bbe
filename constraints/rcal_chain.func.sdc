# rcal_chain functional mode

set_units -time ps -capacitance fF

# clk_dp
create_clock -name clk_dp -period 813.8 [get_ports clk_dp]

# clk_half
# Defined on the output of the divider's bypass mux, a leaf cell of the
# flow's own mux wrapper, so that it is found in the flat layout.
create_generated_clock -name clk_half -source [get_ports clk_dp] -divide_by 2 \
  [get_pins *u_bypass.u_mux/Y]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
# Holds the divider's bypass mux on the divided clock and every scan flop on
# its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every port is a clk_dp port. The budgets count from the mean clock arrival
# at the chain's own registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dp]

# TX in
# 330 ps at the top's pins, plus 70 ps for the top's west strip: the port
# buffer, one repeater and about 15 um of wire.
set tx_inputs [get_ports {tx_in_data* tx_in_valid}]
set_input_delay {*}$outside -max 400 $tx_inputs
set_input_delay {*}$outside -min 0 $tx_inputs

# TX out
# 410 ps at the top's pins, plus 90 ps for the route across the 60 um top
# column: two repeaters, the port buffer and the wire.
set tx_outputs [get_ports {tx_out_data* tx_out_valid}]
set_output_delay {*}$outside -max 500 $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# Ports facing top registers
# The top keeps 300 ps of the clk_dp period on these paths: 60 ps for its
# register, 140 ps for up to 60 um of column wiring with two repeaters and
# 100 ps for the clock skew allowed across the hierarchy. The chain has the
# remaining 513.8 ps, less uncertainty.
set top_inputs [get_ports {orx_data* orx_valid slot_strobe ld_* rst_dp_n rst_half_n scan_in*}]
set_input_delay {*}$outside -max 300 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

set top_outputs [get_ports {stat_* sts_* scan_out*}]
set_output_delay {*}$outside -max 300 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
