# rcal_top functional mode for the timing views

set_units -time ps -capacitance fF

# clk_dp
create_clock -name clk_dp -period 813.8 [get_ports clk_dp]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
# Holds the root mux on clk_dp and every scan flop on its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Divided registers on clk_dp
# write_timing_model makes arcs only against a clock that enters at a pin,
# and clk_dp is the only one that a partner has. The dividers' bypass muxes
# are therefore held on their clk_dp input, against test_mode, so that the
# clk_half and clk_qtr registers are clocked from the clk_dp pin at every
# edge. flow/handoff/top_timing.tcl gives each mux's clk_dp arc the delay
# of its divider, so that these registers keep their functional clock
# arrival.
set_case_analysis 1 [get_pins {*u_half_divider.u_bypass.u_mux/B2 *u_qtr_divider.u_bypass.u_mux/B2}]
set_case_analysis 0 [get_pins {*u_half_divider.u_bypass.u_mux/A2 *u_qtr_divider.u_bypass.u_mux/A2}]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port load
# No port drivers: the timing model would count an input's driving cell
# into every arc, the clock's too.
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port relations
# write_timing_model times every port from a delay of its own, so this file
# gives no port budgets. The budgets are those of rcal_top.func.sdc, and the
# relations below are the ones that the views' arcs are used with.

# ORX
# An ORX source launches a word only on the clk_dp edge that half_phase
# marks, which is a half edge, and holds it for two clk_dp periods. The
# block samples it at the next half edge, so setup takes two periods and
# hold is checked at the launch edge.
set orx_inputs [get_ports {orx*_data* orx*_valid}]
set_multicycle_path 2 -setup -from $orx_inputs
set_multicycle_path 1 -hold -from $orx_inputs

# Configuration and report streams
# A host launches configuration words, and samples report words, only on
# the clk_dp edge that qtr_phase marks, which is a quarter edge, and the
# block samples and launches them on quarter edges. Setup takes four
# periods, and hold is checked at the launch edge.
set stream_inputs [get_ports {cfg_data* cfg_valid rpt_ready}]
set_multicycle_path 4 -setup -from $stream_inputs
set_multicycle_path 3 -hold -from $stream_inputs

set stream_outputs [get_ports {cfg_ready rpt_data* rpt_valid}]
set_multicycle_path 4 -setup -to $stream_outputs
set_multicycle_path 3 -hold -to $stream_outputs

# The stream gate (u_clock_reset.stream_open) is a clk_dp register in the
# functional mode too. It changes at least three clk_dp edges before the
# next quarter edge (rcal_top.func.sdc), so its paths to cfg_ready and
# rpt_valid take three periods, with hold at the launch edge. Named from the register,
# these relations take precedence over the four periods of the ports.
set stream_gate [get_cells -quiet {u_clock_reset.stream_open u_clock_reset.stream_open$*}]
if { [llength $stream_gate] != 1 } {
  error "rcal_top.views.sdc: no register u_clock_reset.stream_open"
}
set_multicycle_path 3 -setup -from $stream_gate -to [get_ports {cfg_ready rpt_valid}]
set_multicycle_path 2 -hold -from $stream_gate -to [get_ports {cfg_ready rpt_valid}]

# Scan ports
# As in rcal_top.func.sdc, scan_en holds every scan input off its flop and
# the tester ignores the scan outputs, so they are bounded to one clk_dp
# period on their wires.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 813.8 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# Resets
# Each reset pin reaches only the first stage of its two-stage clk_dp
# synchronizer, as in rcal_top.func.sdc.
set reset_inputs [get_ports {rst_dp_n rst_half_n rst_qtr_n}]
set_max_delay 813.8 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
