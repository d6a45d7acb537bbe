# Keep small M2 pin shapes clear of the router's grid lines
#
# The detailed router's workers take route boxes whose edges lie on the
# global-route grid (570 nm pitch in both levels). Where a pin's M2 shape
# reaches a few nanometres across a grid line and all its access points lie
# on the other side, a worker on the sliver's side that rips up the pin's
# net finds no access point in its box and stops the route with DRT-1231
# (FlexDRWorker::initNet_term). Every such stop seen in the chain's and the
# top's ECO routes was on a D or SI pin of the scan flip-flop SDFHx1, whose
# D, SE and SI pins are M2 shapes 90 to 130 nm long; after the router's pin
# access, 1,036 pins of the chain had a sliver under 40 nm across a line
# with their preferred access point behind it (runs/closure8.rst, Why the
# router stops).
#
# pin_grid_fix mirrors each given cell that has such a pin, or moves it by
# whole sites along its row (at most pin_grid_reach sites, mirrored or
# not), to the nearest free place where every M2 signal pin shape either
# lies between two grid lines or leaves at least pin_grid_piece_nm on each
# side of the line that it crosses (two M3 track pitches, room for an
# access point on each side); where there is none, to the nearest with
# pin_grid_least_nm, unless the cell already has that. Only PLACED cells
# move: the caller locks the others. A cell with neither stays, and the
# counts are printed.

if { ![info exists ::pin_grid_reach] } { set ::pin_grid_reach 8 }
if { ![info exists ::pin_grid_piece_nm] } { set ::pin_grid_piece_nm 72 }
if { ![info exists ::pin_grid_least_nm] } { set ::pin_grid_least_nm 40 }
set ::pin_grid_masters [dict create]

# The x extents of a master's M2 signal pin shapes, one {lo hi} a pin, in
# the master's coordinates
proc pin_grid_master_extents { master } {
  set name [$master getName]
  if { [dict exists $::pin_grid_masters $name] } {
    return [dict get $::pin_grid_masters $name]
  }
  set extents {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set lo {}
    set hi {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer eq "NULL" || [$layer getName] ne "M2" } {
          continue
        }
        if { $lo eq {} || [$box xMin] < $lo } { set lo [$box xMin] }
        if { $hi eq {} || [$box xMax] > $hi } { set hi [$box xMax] }
      }
    }
    if { $lo ne {} } {
      lappend extents [list $lo $hi]
    }
  }
  dict set ::pin_grid_masters $name $extents
  return $extents
}

# 1 if a cell of the master, with its left edge at x and the given
# orientation, has an M2 pin shape that crosses a grid line leaving less
# than piece on one side
proc pin_grid_cut { extents width orient x origin pitch piece } {
  foreach extent $extents {
    lassign $extent lo hi
    if { $orient in {R0 MX} } {
      set a [expr { $x + $lo }]
      set b [expr { $x + $hi }]
    } else {
      set a [expr { $x + $width - $hi }]
      set b [expr { $x + $width - $lo }]
    }
    # The first grid line above a
    set line [expr { $origin + (($a - $origin) / $pitch + 1) * $pitch }]
    for {} { $line < $b } { incr line $pitch } {
      if { $line - $a < $piece || $b - $line < $piece } {
        return 1
      }
    }
  }
  return 0
}

# Move the given cells off the grid lines; returns {moved left_in_place}
proc pin_grid_fix { block cells } {
  set grid [$block getGCellGrid]
  if { $grid eq "NULL" } {
    error "pin_grid_fix: the block has no global-route grid yet"
  }
  set lines [$grid getGridX]
  set origin [lindex $lines 0]
  set pitch [expr { [lindex $lines 1] - [lindex $lines 0] }]
  # The grid's last cell may be wider; every other step must be the pitch
  for { set i 1 } { $i < [llength $lines] - 1 } { incr i } {
    if { [lindex $lines $i] - [lindex $lines [expr { $i - 1 }]] != $pitch } {
      error "pin_grid_fix: the grid's x lines are not evenly spaced at line $i"
    }
  }
  set piece [expr { round($::pin_grid_piece_nm * [$block getDefUnits] / 1000.0) }]
  set least [expr { round($::pin_grid_least_nm * [$block getDefUnits] / 1000.0) }]

  # The cells to move
  set todo {}
  foreach inst $cells {
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set master [$inst getMaster]
    set extents [pin_grid_master_extents $master]
    if { [llength $extents] == 0 } {
      continue
    }
    if { [pin_grid_cut $extents [$master getWidth] [$inst getOrient] [[$inst getBBox] xMin] \
            $origin $pitch $piece] } {
      lappend todo $inst
    }
  }
  if { [llength $todo] == 0 } {
    puts "pin_grid_fix: no M2 pin shape crosses a grid line with less than $::pin_grid_piece_nm nm on one side"
    return {0 0}
  }

  # Rows by their lower edge, each a list of {x0 x1} segments, all of one
  # height
  set site_width 0
  set row_height 0
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    set site_width [[$row getSite] getWidth]
    set height [expr { [$box yMax] - [$box yMin] }]
    if { $row_height != 0 && $height != $row_height } {
      error "pin_grid_fix: rows of more than one height"
    }
    set row_height $height
  }
  set row_bottom [lindex [lsort -integer [dict keys $rows]] 0]

  # What each row holds: cells of up to two rows, sorted by x, which do not
  # overlap in a legal placement; larger cells, blocks and placement
  # blockages are kept apart and checked one by one
  set cells_in_row [dict create]
  set large {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] || [$box yMax] - [$box yMin] > 2 * $row_height } {
      set halo [$inst getHalo]
      if { $halo ne "NULL" } {
        lappend large [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
          [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
      } else {
        lappend large [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      continue
    }
    foreach y [pin_grid_rows $rows $row_bottom $row_height [$box yMin] [$box yMax]] {
      dict lappend cells_in_row $y [list [$box xMin] [$box xMax] $inst]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend large [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict for {y items} $cells_in_row {
    dict set cells_in_row $y [lsort -integer -index 0 $items]
  }

  set moved 0
  set short 0
  set kept 0
  set stayed 0
  foreach inst $todo {
    set master [$inst getMaster]
    set extents [pin_grid_master_extents $master]
    set width [$master getWidth]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set x [$box xMin]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set spanned [pin_grid_rows $rows $row_bottom $row_height $y0 $y1]
    # The cell mirrored about its vertical axis stands in the same row.
    # The nearest place with the full piece on each side is taken, else
    # the nearest with the smaller one.
    set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    set found {}
    foreach need [list $piece $least] {
      # A cell that already has the smaller piece keeps its place rather
      # than move for it
      if { $need == $least && ![pin_grid_cut $extents $width $orient $x $origin $pitch $need] } {
        break
      }
      for { set step 0 } { $step <= $::pin_grid_reach && $found eq {} } { incr step } {
        foreach sign [expr { $step == 0 ? {1} : {1 -1} }] {
          set nx [expr { $x + $sign * $step * $site_width }]
          foreach try [expr { $step == 0 ? [list $mirrored] : [list $orient $mirrored] }] {
            if { [pin_grid_cut $extents $width $try $nx $origin $pitch $need] } {
              continue
            }
            if { $step == 0 || [pin_grid_free $rows $cells_in_row $large $spanned $inst $nx \
                                  [expr { $nx + $width }] $y0 $y1] } {
              set found $nx
              set found_orient $try
              break
            }
          }
          if { $found ne {} } {
            break
          }
        }
      }
      if { $found ne {} } {
        break
      }
    }
    if { $found eq {} } {
      if { [pin_grid_cut $extents $width $orient $x $origin $pitch $least] } {
        incr stayed
      } else {
        incr kept
      }
      continue
    }
    if { $need != $piece } {
      incr short
    }
    $inst setOrient $found_orient
    $inst setLocation $found $y0
    foreach y $spanned {
      set items [dict get $cells_in_row $y]
      set index [lsearch -exact -index 2 $items $inst]
      set items [lreplace $items $index $index]
      set at [lsearch -bisect -integer -index 0 $items $found]
      dict set cells_in_row $y [linsert $items [expr { $at + 1 }] [list $found [expr { $found + $width }] $inst]]
    }
    incr moved
  }
  puts "pin_grid_fix: [llength $todo] cells had an M2 pin shape across a grid line with less than\
    $::pin_grid_piece_nm nm on one side: [expr { $moved - $short }] moved or mirrored to a place with\
    $::pin_grid_piece_nm nm, $short to one with $::pin_grid_least_nm nm, $kept kept their place with\
    $::pin_grid_least_nm nm, and $stayed found no place with $::pin_grid_least_nm nm (within $::pin_grid_reach sites)"
  return [list $moved $stayed]
}

# The lower edges of the rows that a cell from y0 to y1 spans
proc pin_grid_rows { rows row_bottom row_height y0 y1 } {
  set spanned {}
  for { set y [expr { $row_bottom + (($y0 - $row_bottom) / $row_height) * $row_height }] } { $y < $y1 } \
      { incr y $row_height } {
    if { [dict exists $rows $y] } {
      lappend spanned $y
    }
  }
  return $spanned
}

# 1 if a cell may stand from x0 to x1 in the spanned rows: inside one
# segment of each, and over no other cell, large cell or blockage
proc pin_grid_free { rows cells_in_row large spanned inst x0 x1 y0 y1 } {
  foreach y $spanned {
    set inside 0
    foreach segment [dict get $rows $y] {
      lassign $segment sx0 sx1
      if { $x0 >= $sx0 && $x1 <= $sx1 } {
        set inside 1
        break
      }
    }
    if { !$inside } {
      return 0
    }
    if { ![dict exists $cells_in_row $y] } {
      continue
    }
    set items [dict get $cells_in_row $y]
    # The last cell that starts left of x1, and those before it while they
    # reach past x0
    for { set i [lsearch -bisect -integer -index 0 $items [expr { $x1 - 1 }]] } { $i >= 0 } { incr i -1 } {
      lassign [lindex $items $i] ox0 ox1 other
      if { $ox1 <= $x0 } {
        break
      }
      if { $other ne $inst } {
        return 0
      }
    }
  }
  foreach box $large {
    lassign $box bx0 by0 bx1 by1
    if { $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0 } {
      return 0
    }
  }
  return 1
}
