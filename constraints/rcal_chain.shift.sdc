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
# Derived from the top's shift windows (rcal_top.shift.sdc). The tester
# drives the top's input pins 4 to 6 ns after a scan_clk edge and needs
# every output pin valid 3 ns before the next edge, and the top keeps up to
# 1000 ps for its own route between a pin and the chain. The chain's scan
# and TX ports pass straight to the top's pins; its other ports meet the
# top's scan_clk registers, which launch right after the edge and capture
# within 1000 ps of route and setup. One window covers both kinds:
#   inputs:  earliest 0 (the top's registers), latest 6000 + 1000 = 7000
#   outputs: at most 3000 + 1000 = 4000 before the edge, at least 0 after it
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports {scan_in* tx_in_data* tx_in_valid orx_data* orx_valid slot_strobe ld_* rst_dp_n rst_half_n}]
set_input_delay {*}$outside -max 7000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

set shift_outputs [all_outputs]
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
