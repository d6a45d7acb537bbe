# rcal_chain second ECO round, first session: functional mode

# The first round (5_3_eco) left, in the sign-off run of its layout, 80
# setup endpoints at SS (worst -24.4 ps, where its own estimate read
# +5.0 ps), 18 scan enable pins over the slew limit (case analysis had kept
# the scan enable out of its repair) and 5 hold endpoints in the shift
# mode. The second round (5_4_eco) then dropped the wires of every cell
# beside a changed one and missed by 42.4 ps, with 136 scan enable pins over
# the slew limit. This session repairs slew, load, setup and functional
# hold on the extracted wires; the next one repairs shift hold and routes
# both.
source flow/rcal_chain/settings.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
open_stage $build_dir/$::env(ECO_SOURCE).odb $func_sdc $vt_list {SS FF} $build_dir/$::env(ECO_SOURCE).spef

# Estimate the wires of changed nets at twice the platform's resistance
# The nets that an ECO changes have no extraction until they are routed.
# At the platform's value their estimate read 48 ps of wire delay too
# little on the 20 worst paths of chain-9; at twice the resistance and 7%
# more capacitance all 20 came within 9 ps (chain stage timing correlation).
set_wire_rc -signal -resistance 6.46E-02 -capacitance 1.855E-01
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

set before [eco_snapshot $block]
remove_fillers
global_route -start_incremental

# Repair slew and load with the scan enable free
# No placement estimate is made in this session, so the resizer reads the
# extracted wires of every net that it has not changed; the margins are
# small.
# Case analysis holds scan_en constant, which keeps its tree out of the
# repair; it is freed here and the constraints are read again after.
unset_case_analysis [get_ports {scan_en test_mode}]
set split [eco_split_slow_nets $block BUFx6f_ASAP7_75t_L 16]
puts "Added $split buffers to split slow nets"
repair_design -slew_margin 10 -cap_margin 10 -verbose
read_constraints $func_sdc

# Repair setup with the margin that the first round fell short by
# Its estimate read 29.4 ps more slack than the sign-off extraction.
# The third round's estimate still read 50 ps more slack than the sign-off
# extraction (its new nets are timed without wires), so the fourth round
# asks for 60 ps (ECO_SETUP_MARGIN).
set setup_margin_ps [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $eco2_setup_margin}]
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
eco_legalize $block $before

set changed [eco_changed_cells $block $before]
set dropped [eco_drop_wires $block $changed]
puts "Functional ECO changed [llength $changed] cells; $dropped nets lose their wires"
global_route -end_incremental -congestion_report_file $report_dir/$::env(ECO_STAGE)_congestion_func.rpt
set stream [open $build_dir/$::env(ECO_STAGE)_func_cells.txt w]
foreach inst $changed {
  puts $stream [$inst getName]
}
close $stream
save_stage $build_dir/$::env(ECO_STAGE)_func.odb
