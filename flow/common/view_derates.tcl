# Derates on a timing view's check arcs
#
# write_timing_model times the block without the constraints' derates, so
# a view's setup and hold arcs on the inputs are nominal. Its delay arcs
# (clock to output) are derated again by the top's own set_timing_derate,
# but check arcs are not, and the top then times its paths into the block
# against the nominal data and clock paths inside it. On chain-19 that was
# 26 ps of setup at SS on rst_half_n, where the flat timing missed by 4.7 ps
# and the top alone met by 16.3 ps.
#
# derate_check_arcs adds to each input's setup and hold arc, for each
# transition, the difference between its worst slack with the session's
# derates and without them, both timed from the input at the clock edge.
# It checks first that the nominal slacks give the arcs that the view
# holds: every setup arc plus its nominal slack, and every hold arc plus
# its nominal slack, must be one value for all inputs (the clock period
# less the setup uncertainty, and less the hold uncertainty). The session
# must have the block's constraints with their derates read, and the view
# written; the derates are dropped at the end.

namespace eval view_derates {}

# Worst slack of the paths from an input's rising or falling edge
proc view_derates::worst_slack {port transition delay} {
  set worst ""
  foreach path_end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if { ![string is double -strict $slack] } {
      error "view_derates: no slack from $port ($transition, $delay): $slack"
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Read the view's check arcs: a dict of {pin type transition} to the value
# and its line number
proc view_derates::read_arcs {lines} {
  set arcs [dict create]
  set pin ""
  set type ""
  set transition ""
  set number 0
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
      set pin $name
      set type ""
    } elseif { [regexp {^\s*timing_type\s*:\s*(setup_rising|hold_rising)\s*;} $line -> name] } {
      set type $name
    } elseif { [regexp {^\s*timing_type\s*:} $line] } {
      set type ""
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock] } {
      set related $clock
    } elseif { $type ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template] } {
      if { $template ne "scalar" } {
        error "view_derates: $pin $type $edge has a table ($template), not a scalar"
      }
      if { $related ne "clk_dp" } {
        error "view_derates: $pin $type is related to $related, not clk_dp"
      }
      set transition $edge
    } elseif { $transition ne "" && [regexp {^\s*values\("([^"]*)"\);} $line -> value] } {
      if { ![string is double -strict $value] } {
        error "view_derates: $pin $type $transition has the value \"$value\", not a number"
      }
      dict set arcs [list $pin $type $transition] [list $value $number]
      set transition ""
    }
    incr number
  }
  return $arcs
}

proc derate_check_arcs {lib_file} {
  set handle [open $lib_file r]
  set lines [split [read $handle] "\n"]
  close $handle
  set arcs [view_derates::read_arcs $lines]
  if { [dict size $arcs] == 0 } {
    error "view_derates: $lib_file has no setup or hold arcs"
  }

  # Time every data input from the clock edge
  set ports {}
  foreach port [all_inputs -no_clocks] {
    lappend ports [get_full_name $port]
  }
  foreach port $ports {
    set_input_delay 0 -clock clk_dp [get_ports $port]
  }

  # Worst slacks with the derates, then without
  set slacks [dict create]
  foreach mode {derated nominal} {
    if { $mode eq "nominal" } {
      unset_timing_derate
    }
    foreach port $ports {
      foreach transition {rise fall} {
        foreach {type delay} {setup_rising max hold_rising min} {
          set slack [view_derates::worst_slack $port $transition $delay]
          if { $slack ne "" } {
            dict set slacks [list $port $type $transition] $mode $slack
          }
        }
      }
    }
  }

  # The view and the timing must name the same arcs
  foreach key [dict keys $arcs] {
    if { ![dict exists $slacks $key] } {
      error "view_derates: the view has an arc $key that no path from the input gives"
    }
  }
  foreach key [dict keys $slacks] {
    if { ![dict exists $arcs $key] } {
      error "view_derates: a path from the input gives $key, which the view has no arc for"
    }
  }

  # Nominal slacks must give the view's arcs
  foreach type {setup_rising hold_rising} {
    set sums {}
    dict for {key arc} $arcs {
      if { [lindex $key 1] eq $type } {
        lappend sums [expr { [lindex $arc 0] + [dict get $slacks $key nominal] }]
      }
    }
    set sums [lsort -real $sums]
    set spread [expr { [lindex $sums end] - [lindex $sums 0] }]
    if { $spread > 0.05 } {
      error [format "view_derates: %s arcs and nominal slacks disagree by %.3f ps (%.3f to %.3f)" \
        $type $spread [lindex $sums 0] [lindex $sums end]]
    }
    puts [format "view_derates: %d %s arcs match their nominal slacks (arc + slack %.3f ps)" \
      [llength $sums] $type [lindex $sums 0]]
  }

  # Write the derated arcs
  set largest [dict create setup_rising {0 ""} hold_rising {0 ""}]
  dict for {key arc} $arcs {
    lassign $arc value number
    set added [expr { [dict get $slacks $key nominal] - [dict get $slacks $key derated] }]
    set line [lindex $lines $number]
    regsub {values\("[^"]+"\)} $line [format {values("%.5f")} [expr { $value + $added }]] line
    lset lines $number $line
    set type [lindex $key 1]
    if { $added > [lindex [dict get $largest $type] 0] } {
      dict set largest $type [list $added [lindex $key 0]]
    }
  }
  foreach type {setup_rising hold_rising} {
    lassign [dict get $largest $type] added pin
    puts [format "view_derates: largest %s addition %.2f ps (%s)" $type $added $pin]
  }
  set header [lsearch -regexp $lines {^\s*library\s*\(}]
  set lines [linsert $lines [expr { $header + 1 }] \
    "  /* Setup and hold arcs carry the block's derates: flow/common/view_derates.tcl */"]
  set handle [open $lib_file w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  puts "view_derates: derated [dict size $arcs] check arcs in $lib_file"
}
