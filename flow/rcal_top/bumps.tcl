# Bump feed points of the top

read_db $::env(TOP_BUILD)/pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Bump array
# Bumps of 16 um stand in columns 21.6 um apart, VDD and VSS columns
# alternating, with each rail's bumps 43.2 um apart in a column, and VSS
# rows half a pitch from VDD rows, so neighbouring bumps are 30.5 um apart.
# The east column carries both rails, VDD and VSS alternating every 21.6 um
# from a VDD bump 12 um from the south edge: the fitter's SRAMs in the
# south-east corner drew their VSS current from bumps over 30 um away, which
# dropped 1.90% on VSS against 0.96% on VDD (top-17's layout with feed
# points for its outline; 1.98% in top-13). With the east column on both
# rails the same layout dropped 1.38% on VSS and 1.12% on VDD, and with the
# east column placed as below, 1.47% and 0.96% (scratch runs of the sign-off
# IR script). Each bump
# feeds every M9 strap of its rail under the pad at three points. No bump
# stands over the monitor's corner.
set pad 16.0
set column_pitch 21.6
set row_pitch 43.2
set first_row 12.0
set keepout 20.0

# Find the strap centres of each rail
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        lappend centres [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      }
    }
  }
  dict set straps $net [lsort -real -unique $centres]
}

set out [open $::env(TOP_BUILD)/bumps.toml w]
set count [dict create VDD 0 VSS 0]
# Place the east column so that every bump covers two straps of its rail
# The columns stand 21.6 um apart, three strap pitches, so each rail meets
# its straps at the same offset in every column. A strap that lies within
# 0.2 um of a bump's centre leaves its neighbours 7.2 um away, outside the
# pad's reach of 7 um, and the bump feeds one strap: at 12 um from the east
# edge of a 309.42 um outline every VSS bump did. The east column's centre lies
# 12 to 19.2 um inside the east edge, at the offset that keeps each rail's
# nearest strap furthest from both limits.
set strap_pitch 7.2
set best_margin -1.0
for { set step 0 } { $step < 72 } { incr step } {
  set offset [expr { 12.0 + 0.1 * $step }]
  set x [expr { $die_width - $offset }]
  set margin 1e9
  foreach net {VDD VSS} {
    set centres [dict get $straps $net]
    set phase [expr { fmod([lindex $centres 0], $strap_pitch) }]
    set q [expr { fmod($x - $phase + 100 * $strap_pitch, $strap_pitch) }]
    set margin [expr { min($margin, $q - 0.2, ($pad / 2 - 1.0) - $q) }]
  }
  if { $margin > $best_margin + 1e-9 } {
    set best_margin $margin
    set east_offset $offset
  }
}
puts [format "East bump column %.1f um inside the east edge, nearest straps %.2f um inside the limits" \
  $east_offset $best_margin]
set x [expr { $die_width - $east_offset }]
set index 0
while { $x - $pad / 2 >= 0 } {
  set column_net [expr { $index % 2 == 0 ? "VDD" : "VSS" }]
  # rows of the column: each a y and its rail
  set rows {}
  if { $index == 0 } {
    set y $first_row
    set row 0
    while { $y + $pad / 2 <= $die_height } {
      lappend rows [list $y [expr { $row % 2 == 0 ? "VDD" : "VSS" }]]
      set y [expr { $y + $row_pitch / 2 }]
      incr row
    }
  } else {
    set y [expr { $first_row + ($index % 2) * $row_pitch / 2 }]
    while { $y + $pad / 2 <= $die_height } {
      lappend rows [list $y $column_net]
      set y [expr { $y + $row_pitch }]
    }
  }
  foreach entry $rows {
    lassign $entry y net
    set under {}
    foreach centre [dict get $straps $net] {
      if { abs($centre - $x) < $pad / 2 - 1.0 } {
        lappend under $centre
      }
    }
    if { [llength $under] == 0 } {
      error [format "no %s strap under the bump column at x = %.3f" $net $x]
    }
    set in_keepout [expr { $x + $pad / 2 > $die_width - $keepout && $y + $pad / 2 > $die_height - $keepout }]
    if { $y - $pad / 2 >= 0 && !$in_keepout } {
      set bump {}
      foreach centre $under {
        foreach offset {-6 0 6} {
          lappend bump [format {["M9", %.3f, %.3f]} $centre [expr { $y + $offset }]]
        }
      }
      dict lappend points $net "  [join $bump {, }],"
      dict incr count $net
    }
  }
  set x [expr { $x - $column_pitch }]
  incr index
}
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  puts $out [join [dict get $points $net] "\n"]
  puts $out "\]"
  puts "$net: [dict get $count $net] bumps"
}
close $out
