# rcal_chain scan shift mode

set_units -time ps -capacitance fF

# scan_clk
# The top's root mux passes scan_clk onto the chain's clk_dp port, and the
# divider's bypass mux passes it on to the clk_half registers.
create_clock -name scan_clk -period 10000 [get_ports clk_dp]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode
# Selects the bypass path of the divider's mux and the scan input of every
# scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The top gives its tester pins 2000 ps each way and keeps 1000 ps for the
# route from its south edge to the chain, so the chain sees 3000 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports {scan_in* tx_in_data* tx_in_valid orx_data* orx_valid slot_strobe ld_* rst_dp_n rst_half_n}]
set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

set shift_outputs [all_outputs]
set_output_delay {*}$outside -max 3000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
