# rcal_top functional mode

set_units -time ps -capacitance fF

# clk_dp
create_clock -name clk_dp -period 813.8 [get_ports clk_dp]

# clk_half and clk_qtr
# Defined on the outputs of the dividers' bypass muxes, leaf cells of the
# flow's own mux wrapper, so that they are found in the flat layout.
create_generated_clock -name clk_half -source [get_ports clk_dp] -divide_by 2 \
  [get_pins *u_half_divider.u_bypass.u_mux/Y]
create_generated_clock -name clk_qtr -source [get_ports clk_dp] -divide_by 4 \
  [get_pins *u_qtr_divider.u_bypass.u_mux/Y]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
# Holds the root mux on clk_dp, the dividers' bypass muxes on the divided
# clocks and every scan flop on its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets
# The budgets count from the mean clock arrival at the top's registers of
# each clock.
source /opt/signoff/sdc.tcl
set outside_dp [at_mean_arrival clk_dp]
set outside_half [at_mean_arrival clk_half]
set outside_qtr [at_mean_arrival clk_qtr]

# TX in and slot strobe
set dp_inputs [get_ports {tx_in*_data* tx_in*_valid slot_strobe}]
set_input_delay {*}$outside_dp -max 330 $dp_inputs
set_input_delay {*}$outside_dp -min 0 $dp_inputs

# TX out and clock phases
set dp_outputs [get_ports {tx_out*_data* tx_out*_valid half_phase qtr_phase}]
set_output_delay {*}$outside_dp -max 410 $dp_outputs
set_output_delay {*}$outside_dp -min 0 $dp_outputs

# ORX
set orx_inputs [get_ports {orx*_data* orx*_valid}]
set_input_delay {*}$outside_half -max 815 $orx_inputs
set_input_delay {*}$outside_half -min 0 $orx_inputs

# Configuration and report streams
set stream_inputs [get_ports {cfg_data* cfg_valid rpt_ready}]
set_input_delay {*}$outside_qtr -max 1460 $stream_inputs
set_input_delay {*}$outside_qtr -min 0 $stream_inputs

set stream_outputs [get_ports {cfg_ready rpt_data* rpt_valid}]
set_output_delay {*}$outside_qtr -max 1460 $stream_outputs
set_output_delay {*}$outside_qtr -min 0 $stream_outputs

# The stream gate that closes cfg_ready and rpt_valid at the restart edge
# after rst_dp_n is a clk_dp register (u_clock_reset.stream_open). It changes
# at least three clk_dp edges before the next quarter edge: it falls at the
# edge that loads divider_rst_n low, which at least two edges with the
# dividers held follow, and rises only at the edge after a quarter edge
# (block specification, Resets). Its paths to the two ports therefore take
# three clk_dp periods, counted at the launching clock, with hold at the
# launch edge; an assertion in rcal_clock_reset checks the edges in every
# simulation.
set stream_gate [get_cells -quiet {u_clock_reset.stream_open u_clock_reset.stream_open$*}]
if { [llength $stream_gate] != 1 } {
  error "rcal_top.func.sdc: no register u_clock_reset.stream_open"
}
set_multicycle_path 3 -setup -start -from $stream_gate -to [get_ports {cfg_ready rpt_valid}]
set_multicycle_path 2 -hold -start -from $stream_gate -to [get_ports {cfg_ready rpt_valid}]

# Scan ports
# The scan ports carry data only in shift mode, where the shift constraints
# time them on scan_clk with the tester's budget. In this mode scan_en holds
# every scan input off its flop and the tester ignores the scan outputs, so
# they get no clk_dp budget, only a bound of one clk_dp period on their wires.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 813.8 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# Resets
# Each reset pin reaches only the first stage of its two-stage clk_dp
# synchronizer, so it may change at any time. The bound keeps that wire
# within one clk_dp period, and hold is not checked because the second stage
# absorbs a change near the edge.
set reset_inputs [get_ports {rst_dp_n rst_half_n rst_qtr_n}]
set_max_delay 813.8 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
