# ECO procedures shared by both levels

source [file join [file dirname [info script]] pin_grid.tcl]

# A cell's footprint: its master without the Vt suffix, and its place
# A cell that only changes its threshold voltage keeps its footprint and
# its wires.
proc eco_footprint { inst } {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
  return [list $base [$inst getLocation]]
}

# Note every cell's footprint
proc eco_snapshot { block } {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [eco_footprint $inst]
  }
  return $before
}

# The cells that are new or changed their footprint since the snapshot
proc eco_changed_cells { block before } {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [eco_footprint $inst] } {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the new and resized cells only
# Every other cell is locked while the new ones are legalized, because moved
# neighbours broke the wiring of 11,000 nets in the top's development route.
# A FIRM cell that the repair resized in place is legalized too, and FIRM
# again after: the chain's first ECO round of the clean run of 0b3fc85
# resized toggle_next_gate beside the fixed bypass mux of the divider, and
# stopped with DPL-0033 on the overlap.
proc eco_legalize { block before } {
  set locked {}
  set freed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set same [expr { [dict exists $before $name] && [dict get $before $name] eq [eco_footprint $inst] }]
    if { $same && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif { !$same && [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
  }
  detailed_placement
  # Keep the new cells' small M2 pins off the route grid's lines, which
  # stopped ECO routes (flow/common/pin_grid.tcl); only the unlocked cells
  # move
  pin_grid_fix $block [$block getInsts]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $freed {
    $inst setPlacementStatus FIRM
  }
}

# Drop the wires of the nets on the given cells, and on the cells within
# reach (um) of them
# A new or resized cell can take the access points of a neighbour's pins,
# and the router then stopped on such a pin (DRT-1231) whose old wire was
# still in place. Dropping every neighbour's nets at once (2 um) rerouted a
# third of the chain's nets, whose new routes cost up to 72 ps against the
# extraction that the repair had used (chain-7). So the ECOs drop only the
# changed cells' nets, and a cell's neighbours only when the router stops
# on it. Returns the number of nets whose wires were dropped.
proc eco_drop_wires { block cells { reach_um 0.0 } } {
  set nets [dict create]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  set reach [expr { round($reach_um * [$block getDefUnits]) }]
  foreach inst [expr { $reach > 0 ? [$block getInsts] : {} }] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $reach }]
    set y0 [expr { [$box yMin] - $reach }]
    set x1 [expr { [$box xMax] + $reach }]
    set y1 [expr { [$box yMax] + $reach }]
    foreach other $boxes {
      lassign $other mx0 my0 mx1 my1
      if { $x1 < $mx0 || $x0 > $mx1 || $y1 < $my0 || $y0 > $my1 } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  set dropped 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return $dropped
}

# Split the nets that the extraction gives over the slew limit
# The resizer buffered the chain's scan enable nets as long wires, so that
# one BUFx24 still drove 74 scan enables spread over the block, at 432 ps
# against 320 (chain-8). Each such net's loads are sorted west to east and
# split into groups of at most group_size, each behind a buffer at the
# group's centre. Returns the number of buffers added.
proc eco_split_slow_nets { block buffer_cell group_size } {
  set nets {}
  set file [file join [pwd] build eco_slew_[pid].rpt]
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      set net [get_nets -quiet -of_objects [get_pins $pin_name]]
      if { $net ne "" } {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  close $stream
  file delete $file
  set added 0
  dict for {net_name -} $nets {
    set db_net [$block findNet $net_name]
    if { $db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" } {
      continue
    }
    set loads {}
    foreach iterm [$db_net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    if { [llength $loads] <= $group_size } {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr { ([llength $loads] + $group_size - 1) / $group_size }]
    for { set g 0 } { $g < $groups } { incr g } {
      set group [lrange $loads [expr { $g * $group_size }] [expr { ($g + 1) * $group_size - 1 }]]
      set pins {}
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load x y inst mterm
        lappend pins [get_pins "[$inst getName]/$mterm"]
        incr sx $x
        incr sy $y
      }
      set name "slew_split_${added}"
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $pins \
        -buffer_name $name -net_name ${name}_net
      set buffer [$block findInst $name]
      if { $buffer ne "NULL" } {
        $buffer setLocation [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]
        $buffer setPlacementStatus PLACED
      }
      incr added
    }
    puts "Split $net_name: [llength $loads] loads into $groups groups"
  }
  return $added
}

# The cells in the reports' markers' reach
# Reads a detailed-route report (-output_drc) and returns a list of two
# items: the names of the nets that its markers name, and a list of marker
# boxes in database units. Stops with an error on a marker it cannot read.
proc eco_read_markers { block drc_report } {
  set units [$block getDefUnits]
  set nets {}
  set boxes {}
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set count 0
  foreach line [split $text "\n"] {
    if { [string match "violation type:*" $line] } {
      incr count
    } elseif { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend nets $name
        }
      }
    } elseif { [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1] } {
      lappend boxes [list [expr { round($x0 * $units) }] [expr { round($y0 * $units) }] \
        [expr { round($x1 * $units) }] [expr { round($y1 * $units) }]]
    }
  }
  if { $count != [llength $boxes] } {
    error "eco_read_markers: $count markers but [llength $boxes] boxes in $drc_report"
  }
  return [list [lsort -unique $nets] $boxes]
}

# Route an ECO's changes once in this session
# The router can stop on a pin without access point (DRT-1231), often on a
# net that the ECO did not touch. Routing again in the same session after
# such a stop, or after a route that left violations, went badly: chain-11's
# second ECO round stalled at 3,666 violations, and top-15's ECO stage left
# the same 358 markers after each of its five routes in one session, byte
# for byte the same report, although each route had dropped the wires
# around the markers before. top-13's 684 markers, left the same way, were
# cleared by the next stage's route, which ran in a new session. So a
# session routes once:
# - a stop on pins without access ends the stage: the named cells go into
#   REPORT.blocked, the make rule runs the stage again from its start, and
#   that run drops the wires of those cells and of every cell within 3 um
#   before its route;
# - a route that leaves violations writes their count to REPORT.left, and
#   the make rule routes the saved database again in new sessions
#   (flow/common/reroute.tcl) until none is left, or fails the stage.
# Returns the number of violations left.
proc eco_route { block drc_report } {
  set blocked_file $drc_report.blocked
  if { [file exists $blocked_file] } {
    set stream [open $blocked_file]
    set blocked_names [lsort -unique [split [string trim [read $stream]] "\n"]]
    close $stream
    set cells {}
    foreach name $blocked_names {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        error "eco_route: $blocked_file names $name, which is not in the database"
      }
      lappend cells $inst
    }
    set dropped [eco_drop_wires $block $cells 3.0]
    puts "eco_route: an earlier run stopped on [llength $cells] cells; $dropped nets around them lose their wires"
  }
  return [eco_route_once $block $drc_report]
}

# One detailed route, with its outcome written beside the report
# Used by eco_route and by flow/common/reroute.tcl. A stop on pins without
# access lists the cells in REPORT.blocked (added to those listed before)
# and ends with an error whose text says that the stage runs again; any
# other stop, or a route without a violation count, is an error too. A
# route that leaves violations copies its report to REPORT.left.rpt and
# writes the count to REPORT.left; one that leaves none removes both. A
# stop leaves them as they were, so that a reroute that stops is repeated.
proc eco_route_once { block drc_report } {
  set blocked_file $drc_report.blocked
  set left_file $drc_report.left
  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
  set output [utl::teeStringEnd]
  if { $failed } {
    set names {}
    foreach { match inst_name } [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $output] {
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if { $inst ne "NULL" } {
        lappend names [$inst getName]
      }
    }
    if { [llength $names] == 0 } {
      error "eco_route: the route stopped: $message"
    }
    set earlier {}
    if { [file exists $blocked_file] } {
      set stream [open $blocked_file]
      set earlier [split [string trim [read $stream]] "\n"]
      close $stream
    }
    set stream [open $blocked_file w]
    puts $stream [join [lsort -unique [concat $earlier $names]] "\n"]
    close $stream
    set message "eco_route: the route stopped on pins without access at [join [lsort -unique $names] {, }];\
      listed in $blocked_file, so that the stage runs again from its start"
    puts $message
    error $message
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $output]
  if { [llength $counts] == 0 } {
    error "eco_route: the route gave no violation count"
  }
  set violations [lindex $counts end]
  if { $violations == 0 } {
    file delete -force $left_file $left_file.rpt
    puts "eco_route: the route left no violation"
    return 0
  }
  if { ![file exists $drc_report] } {
    error "eco_route: the route left $violations violations and no report"
  }
  lassign [eco_read_markers $block $drc_report] net_names boxes
  if { [llength $boxes] != $violations } {
    error "eco_route: the route reports $violations violations, $drc_report has [llength $boxes]"
  }
  file copy -force $drc_report $left_file.rpt
  set stream [open $left_file w]
  puts $stream $violations
  close $stream
  puts "eco_route: the route left $violations violations; the make rule routes again in a new session"
  return $violations
}
