# Top ECO, last sessions: the routed layout against the final chain views
#
# The top's flow routes and repairs against the views of the routed chain,
# while the chain's own ECO runs beside it. The final chain views then give
# some outputs more clock to output (top-13: sts_rdata into u_packet, 10 ps),
# and each later session can undo an earlier one's work in another mode
# (top-13: the functional sessions sped up the fan-out of a flop whose QN
# also feeds a scan input, which then missed shift-mode hold by 51.1 ps at
# SS). So the last sessions time the routed layout on the final views, one
# corner and mode a session, and route every change once at the end:
#
#   ECO_PART=setup  functional setup, slew and load at the slow corner
#   ECO_PART=hold   hold at ECO_CORNER in the mode of TOP_SDC, to a margin
#                   of ECO_HOLD_MARGIN ps: first delay at each scan input
#                   pin (SI) under it, where only the shift path passes,
#                   then the resizer for the rest, with the setup-critical
#                   nets kept from it
#   ECO_PART=route  routes the changes of all sessions (ECO_CELL_LISTS),
#                   again until the router leaves no violation
#
# ECO_INPUT and ECO_OUTPUT name the databases, ECO_CELLS the file in which
# a timing session lists the cells that it changed. The timing sessions
# read the extraction of the electrical session's routed layout; nets that
# an earlier last session changed are estimated.

set part $::env(ECO_PART)
set report_dir $::env(TOP_BUILD)/reports
file mkdir $report_dir
source [file dirname [info script]]/../common/eco.tcl

# Write the list of changed cells
proc write_cells { cells } {
  set stream [open $::env(TOP_BUILD)/$::env(ECO_CELLS) w]
  foreach inst $cells {
    puts $stream [$inst getName]
  }
  close $stream
}

# Read the cells that a session listed
proc read_cells { block list_name } {
  set cells {}
  set stream [open $::env(TOP_BUILD)/$list_name]
  foreach name [split [string trim [read $stream]] "\n"] {
    if { $name eq "" } {
      continue
    }
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "eco_last: $list_name names $name, which is not in the database"
    }
    lappend cells $inst
  }
  close $stream
  return $cells
}

# The setup-critical nets that hold repair must not touch
proc critical_nets {} {
  set critical {}
  set stream [open $::env(TOP_BUILD)/eco_critical_nets.txt]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [get_nets -quiet $name]
    if { $net ne "" } {
      lappend critical $net
    }
  }
  close $stream
  return $critical
}

# Failing hold endpoints at the session's corner: a dict of pin name to
# slack (ps), for every endpoint under the margin
proc hold_failures { margin } {
  set failures [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    dict set failures [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $failures
}

# Delay a scan input pin by a string of buffers at the pin
# Each buffer goes between the pin and the net that fed it, at the pin's
# place, until the pin's hold slack reaches the margin or max_buffers are in.
# Returns the buffers added.
proc delay_scan_input { block pin_name margin max_buffers } {
  set added {}
  set pin [get_pins $pin_name]
  set slack [get_property $pin slack_min]
  while { $slack < $margin && [llength $added] < $max_buffers } {
    # insert_buffer appends a number to the names that it is given
    set inserted [insert_buffer -buffer_cell $::si_delay_cell -load_pins [list $pin] \
      -buffer_name si_delay_ -net_name si_delay_net_]
    set buffer [$block findInst [get_full_name $inserted]]
    if { $buffer eq "NULL" } {
      error "eco_last: insert_buffer made no buffer at $pin_name"
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    set slack [get_property $pin slack_min]
  }
  puts [format "eco_last: %s: %d buffers, hold slack %.1f ps" $pin_name [llength $added] $slack]
  return $added
}

# Flop clock pins on the tree's inner nets
# Returns {iterm buffer_master} for each flop clock pin on a clock net that
# also drives the tree's own buffers, with the master of those buffers.
proc early_sinks { block } {
  set found {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set buffer_master ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match clkbuf* [$inst getName]] } {
        set buffer_master [[$inst getMaster] getName]
      } elseif { [[$inst getMaster] isSequential] } {
        lappend sinks $iterm
      }
    }
    if { $buffer_master ne "" } {
      foreach iterm $sinks {
        lappend found [list $iterm $buffer_master]
      }
    }
  }
  return $found
}

if { $part eq "setup" || $part eq "hold" } {
  set view_corners $::env(ECO_CORNER)
  source [file dirname [info script]]/views.tcl
  open_clocked_stage $::env(TOP_BUILD)/$::env(ECO_INPUT) $::env(TOP_BUILD)/eco_electrical.spef
  derate_register_file_checks
  set block [ord::get_db_block]
  set stage $::env(ECO_STAGE)
  write_summary ${stage}_before

  set before [eco_snapshot $block]
  remove_fillers
  global_route -start_incremental
  if { $part eq "setup" } {
    # Give each flop on an inner tree net a leaf buffer of its own
    # The tree builder can hang a flop on a net that drives leaf buffers,
    # a leaf ahead of its neighbours (top-13: u_lane0.product_1[44] of the
    # fitter, 22.8 ps ahead of every other top sink, which set the flat
    # skew within the top at 92.6 ps against 80).
    foreach item [early_sinks $block] {
      lassign $item iterm buffer_master
      set inst [$iterm getInst]
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin eq "" } {
        error "eco_last: no timing pin for [$inst getName]"
      }
      set inserted [insert_buffer -buffer_cell $buffer_master -load_pins [list $pin] \
        -buffer_name clk_leaf_ -net_name clk_leaf_net_]
      set buffer [$block findInst [get_full_name $inserted]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      puts "eco_last: [$inst getName] gets leaf buffer [$buffer getName] ($buffer_master)"
    }

    # Slew, load and setup, with the test controls free for the slew repair
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100
  } else {
    set margin $::env(ECO_HOLD_MARGIN)
    set ::si_delay_cell BUFx2_ASAP7_75t_L
    set failures [hold_failures $margin]
    puts "eco_last: [dict size $failures] hold endpoints under $margin ps"
    set delayed 0
    dict for {pin_name slack} $failures {
      if { [regexp {/SI$} $pin_name] } {
        delay_scan_input $block $pin_name $margin 8
        incr delayed
      }
    }
    puts "eco_last: delayed $delayed scan input pins"
    set critical [critical_nets]
    set_dont_touch $critical
    repair_timing -hold -hold_margin $margin -setup_margin 0
    unset_dont_touch $critical
  }
  eco_legalize $block $before
  set changed [eco_changed_cells $block $before]
  set dropped [eco_drop_wires $block $changed]
  puts "eco_last: $stage changed [llength $changed] cells; $dropped nets lose their wires"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_${stage}.rpt
  write_cells $changed
  write_summary $stage
  save_stage $::env(TOP_BUILD)/$::env(ECO_OUTPUT)
} elseif { $part eq "route" } {
  source [file dirname [info script]]/views.tcl
  read_db $::env(TOP_BUILD)/$::env(ECO_INPUT)
  set block [ord::get_db_block]
  set changed {}
  foreach list_name $::env(ECO_CELL_LISTS) {
    set changed [concat $changed [read_cells $block $list_name]]
  }
  puts "eco_last: the sessions changed [llength [lsort -unique $changed]] cells"
  remove_fillers
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect

  # Route, again while the router stops on pins without access or leaves
  # violations (eco_route, flow/common/eco.tcl). The route runs even when no
  # session changed a cell, since it also clears what earlier routes left.
  eco_route $block $report_dir/5_6_last_drc.rpt
  check_antennas -report_file $report_dir/5_6_last_antennas.rpt
  save_stage $::env(TOP_BUILD)/$::env(ECO_OUTPUT)
} else {
  error "eco_last: ECO_PART is setup, hold or route, not $part"
}
