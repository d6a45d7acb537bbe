# Top ECO on the last routed database

# Finish the routed database by ECO
# The last electrical session repairs on the extraction of the route before
# it, then routes its changes. In top-21 that route read 324.3 ps of slew at
# SS on three pins against 320 in sign-off, and the two wire buffers that
# drove nothing afterwards (wire1304 and wire1305) were removed only in the
# final stage, which left their input net's wire as a stub whose via stack
# ended on M1 (sign-off routing: M1 minimum area). This session removes such
# cells, repairs slew and load on this route's own extraction, drops the
# wires of the nets that changed, and routes them.
set view_corners slow
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/../common/eco.tcl
open_clocked_stage $::env(TOP_BUILD)/eco_last_electrical.odb $::env(TOP_BUILD)/eco_last_electrical.spef
derate_register_file_checks
set block [ord::get_db_block]
set report_dir $::env(TOP_BUILD)/reports
write_summary 5_8_final_eco_before
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_8_final_eco_before.rpt

set before [eco_snapshot $block]
remove_fillers
global_route -start_incremental

# Remove the cells that drive nothing
# The RTL ties the top's own scan outputs low through a buffer. The scan
# stage moves each port onto its chain's last flop, which left the tie and
# its buffer driving a net that still bore the port's name, and the netlist
# then had two drivers on each of those ports (sign-off structure, top-9).
# A buffer, inverter or tie whose output reaches no pin and no port goes,
# and so do the cells that then drive nothing.
set removed 0
set left_nets [dict create]
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|TIE|HB)} $master_name] } {
      continue
    }
    # The tree builder's dummy loads drive nothing by design, and their
    # clock wires would be left as stubs (M1 minimum area, top-10)
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
        set on_clock 1
      }
    }
    if { $on_clock } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    if { $output eq "" } {
      continue
    }
    set net [$output getNet]
    if { $net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1) } {
      continue
    }
    puts "Removing $master_name [$inst getName], which drives nothing"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        dict set left_nets [[$iterm getNet] getName] 1
      }
    }
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "Removed $removed cells that drove nothing"

# Repair slew and load with the test controls free
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Upsize the drivers that this extraction still shows over the limits
# repair_design judges a net by its own wire estimate, and in top-21 it left
# three inverters that drive ld_data to all four chains at up to 324.3 ps
# on this extraction. Each driver of a pin over the slew or load limit
# takes the next drive strength of its kind, and the check runs again on
# the same extraction.
set limits_file $report_dir/5_8_final_eco_limits.rpt
for { set round 1 } { $round <= 4 } { incr round } {
  report_check_types -max_slew -max_capacitance -violators > $limits_file
  set drivers {}
  set stream [open $limits_file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> inst_name pin_name] } {
      regsub -all {\\} $inst_name {} inst_name
      regsub -all {\\} $pin_name {} pin_name
      set inst [$block findInst $inst_name]
      set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name] }]
      if { $iterm eq "NULL" } {
        close $stream
        error "no pin $inst_name/$pin_name, which $limits_file reports"
      }
      if { ![$iterm isOutputSignal] } {
        foreach other [[$iterm getNet] getITerms] {
          if { [$other isOutputSignal] } {
            set inst_name [[$other getInst] getName]
          }
        }
      }
      lappend drivers $inst_name
    } elseif { [string match *VIOLATED* $line] } {
      close $stream
      error "cannot read the limit violation '$line' in $limits_file"
    }
  }
  close $stream
  set drivers [lsort -unique $drivers]
  if { [llength $drivers] == 0 } {
    break
  }
  foreach inst_name $drivers {
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" || ![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> kind drive flag vt] } {
      error "cannot upsize $inst_name, which drives a pin over the limits"
    }
    set next ""
    foreach cell [get_lib_cells ${kind}x*_ASAP7_75t_$vt] {
      set name [get_property $cell name]
      if { [regexp "^${kind}x(\[0-9\]+)${flag}_ASAP7_75t_$vt\$" $name -> size] && $size > $drive
           && ($next eq "" || $size < [lindex $next 0]) } {
        set next [list $size $name]
      }
    }
    if { $next eq "" } {
      error "no stronger cell of [[$inst getMaster] getName] for $inst_name"
    }
    puts "Round $round: $inst_name from [[$inst getMaster] getName] to [lindex $next 1]"
    replace_cell [get_cells $inst_name] [lindex $next 1]
  }
}
if { $round > 4 } {
  error "pins are still over the limits after four rounds of upsizing ($limits_file)"
}
eco_legalize $block $before

# Drop the wires of the changed cells' nets and of the nets that lost a pin
set changed [eco_changed_cells $block $before]
puts "Final ECO changed [llength $changed] cells"
set dropped [eco_drop_wires $block $changed]
dict for {name unused} $left_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "$dropped nets lose their wires"
global_route -end_incremental -congestion_report_file $report_dir/congestion_final_eco.rpt
write_summary 5_8_final_eco
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_8_final_eco.rpt

# Fill and route
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Route, again while the router stops on pins without access or leaves
# violations (eco_route, flow/common/eco.tcl)
eco_route $block $report_dir/5_8_final_eco_drc.rpt
check_antennas -report_file $report_dir/5_8_final_eco_antennas.rpt
save_stage $::env(TOP_BUILD)/eco_final.odb
