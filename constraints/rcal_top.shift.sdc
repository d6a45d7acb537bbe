# rcal_top scan shift mode

set_units -time ps -capacitance fF

# scan_clk
# The root mux passes scan_clk onto the clk_dp network, and the dividers'
# bypass muxes pass it on to the clk_half and clk_qtr registers.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode
# Selects scan_clk at the root mux, the bypass path of both dividers and
# the scan input of every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the tester's timing
# The tester pulses scan_clk in the middle of its 10 ns cycle, drives every
# input at the start of the cycle and strobes every output 2 ns before the
# pulse, each within 1 ns. An input therefore changes 4 to 6 ns after a
# rising edge, which leaves hold to the tester, and no functional input
# needs hold buffers for the shift mode. An output is strobed as early as
# 3 ns before the next rising edge, so it must be valid by then.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports {scan_in* tx_in* orx* slot_strobe cfg_data* cfg_valid rpt_ready}]
set_input_delay {*}$outside -max 6000 $shift_inputs
set_input_delay {*}$outside -min 4000 $shift_inputs

set shift_outputs [all_outputs]
set_output_delay {*}$outside -max 3000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

# Resets
# As in the functional mode, each pin reaches only its synchronizer's first
# stage: the wire is bounded to one clk_dp period and hold is left to the
# second stage.
set reset_inputs [get_ports {rst_dp_n rst_half_n rst_qtr_n}]
set_max_delay 813.8 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
