# Library views of the top

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/dividers.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef $::env(CHAIN_LEF)]

# Read the corners of the session
# A stage judged at the slow corner alone reads only that. Stages that
# repair hold name both corners in view_corners before sourcing this file.
source $platform_dir/liberty_suppressions.tcl
if { ![info exists view_corners] } {
  set view_corners slow
}
set corner_views {slow {SS CHAIN_LIB_SLOW} typical {TT CHAIN_LIB_TYP} fast {FF CHAIN_LIB_FAST}}
if { [llength $view_corners] > 1 } {
  define_corners {*}$view_corners
}
foreach corner $view_corners {
  lassign [dict get $corner_views $corner] kit_corner chain_lib
  set corner_option [expr { [llength $view_corners] > 1 ? [list -corner $corner] : {} }]
  foreach lib [concat [kit_liberty_files $kit_corner {LVT RVT SLVT}] \
    $platform_dir/lib/NLDM/fakeregfile_64x64.lib $::env($chain_lib)] {
    read_liberty {*}$corner_option $lib
  }
}

# Cells that the flow never adds
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Block the channels between the chains, but for their east mouths
# Global placement otherwise spreads the column's logic along the whole
# channels and into the west strip beside them. The mouths (mouth um wide) stay open,
# because closing them cost 300 ps on the paths between the chains' east
# pins and the column. The blockages are hard and are removed again after
# global placement, so that repeaters and the clock trunks can use the rows.
proc block_channels { mouth } {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "rcal_chain" } {
      set box [$inst getBBox]
      lappend chains [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  set chains [lsort -integer -index 0 $chains]
  set blockages {}
  for { set k 1 } { $k < [llength $chains] } { incr k } {
    lassign [lindex $chains [expr { $k - 1 }]] - south_top - east
    set north_bottom [lindex $chains $k 0]
    set mouth_x [expr { $east - round($mouth * [$block getDefUnits]) }]
    lappend blockages [odb::dbBlockage_create $block [[$block getCoreArea] xMin] $south_top $mouth_x $north_bottom]
  }
  puts "Blocked [llength $blockages] channels for global placement"
  return $blockages
}

proc unblock_channels { blockages } {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# Read a chain view's insertion delay
# Returns the clk_dp pin's min and max clock tree paths (rise, ps), the
# latency from the pin to the chain's registers. A view without a tree
# gives zero.
proc chain_insertion { lib_file } {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if { ![regexp {pin\("?clk_dp"?\)\s*\{(.*?)\n    \}} $text -> pin_text] } {
    error "no clk_dp pin in $lib_file"
  }
  set values {}
  set pattern {timing_type : TYPE;.*?cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if { [regexp [string map [list TYPE $type] $pattern] $pin_text -> value] } {
      lappend values $value
    } else {
      lappend values 0.0
    }
  }
  return $values
}

# Open a stage after the clock tree
# Parasitics come first, because the SDC's port budgets measure the
# registers' mean clock arrival once clock_tree_built is set.
proc open_clocked_stage { odb parasitics } {
  global platform_dir dont_use_cells
  read_db $odb
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  # -placement or -global_routing estimates the wires; a file name reads
  # that extraction, ahead of the SDC whose port budgets need it
  if { [string match -* $parasitics] } {
    estimate_parasitics $parasitics
  } elseif { $parasitics ne "" && [llength $::view_corners] > 1 } {
    foreach corner $::view_corners {
      read_spef -corner $corner $parasitics
    }
  } elseif { $parasitics ne "" } {
    read_spef $parasitics
  }
  # Nets that an ECO changes have no extraction until they are routed, and
  # the platform's resistance read 48 ps of wire delay too little on the
  # chain's worst paths; twice it came within 9 ps (chain stage timing
  # correlation).
  if { $parasitics ne "" && ![string match -* $parasitics] } {
    set_wire_rc -signal -resistance 6.46E-02 -capacitance 1.855E-01
  }
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use_cells
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Write a stage's figures
# Setup and hold by capture clock, then each clock's arrival at the top's
# registers (dividers left out) and at the chains' registers through their
# views, all at the session's corners.
proc write_summary { stage } {
  set file $::env(TOP_BUILD)/reports/${stage}_summary.txt
  file mkdir [file dirname $file]
  set out [open $file w]
  puts $out "Stage $stage, corners $::view_corners"
  puts $out [format "%-9s %-5s %9s %10s %9s" clock check wns_ps tns_ps failing]
  # The mode's clocks: clk_dp and the divided ones, or scan_clk in shift
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  foreach clock $clocks {
    foreach check {max min} {
      set wns ""
      set tns 0.0
      set failing 0
      foreach path_end [find_timing_paths -to [get_clocks $clock] -path_delay $check \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if { $wns eq "" } {
          set wns $slack
        }
        if { $slack >= 0 } {
          break
        }
        set tns [expr { $tns + $slack }]
        incr failing
      }
      puts $out [format "%-9s %-5s %9.1f %10.1f %9d" $clock [dict get {max setup min hold} $check] $wns $tns $failing]
    }
  }

  # Clock arrival, midway between early and late
  set chain_lib [lindex [dict get $::corner_views [lindex $::view_corners 0]] 1]
  lassign [chain_insertion $::env($chain_lib)] chain_min chain_max
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  puts $out [format "%-9s %-8s %8s %8s %8s %8s" clock corner min_ps mean_ps max_ps sinks]
  foreach clock $clocks {
    if { ![dict exists $latencies $clock] } {
      continue
    }
    set by_corner {}
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {corner seconds} $corners {
        dict lappend by_corner $corner [expr { $seconds * 1e12 }]
      }
    }
    dict for {corner values} $by_corner {
      puts $out [format "%-9s %-8s %8.1f %8.1f %8.1f %8d" $clock $corner [tcl::mathfunc::min {*}$values] \
        [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
  }
  foreach pin [get_pins u_chain*/clk_dp] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $out [format "%-9s %-8s %8.1f %8.1f %8.1f  pin %.1f to %.1f, insertion %.1f to %.1f" \
      [lindex [split [get_full_name $pin] /] 0] chain [expr { $early + $chain_min }] \
      [expr { ($early + $late + $chain_min + $chain_max) / 2 }] [expr { $late + $chain_max }] \
      $early $late $chain_min $chain_max]
  }
  close $out
  puts "Wrote $file"
}

# Hold the register files to their derated checks
# Their view is typical only and the SDC derates their delays by 10%. The
# same 10% on their checks asks 55 ps of hold at the inputs, not 50. OpenSTA
# applies the early factor to hold checks.
proc derate_register_file_checks {} {
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
}
