# ECO procedures shared by both levels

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
proc eco_legalize { block before } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [eco_footprint $inst] \
      && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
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
