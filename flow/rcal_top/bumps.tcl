# Bump feed points of the top

read_db $::env(TOP_BUILD)/pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Bump array
# Bumps of 16 um stand in columns 21.6 um apart, VDD and VSS columns
# alternating, with the east column on VDD, since the column's logic draws
# most of the top's own current. Each rail's bumps are 43.2 um apart in a
# column, and VSS rows sit half a pitch from VDD rows, so neighbouring bumps
# are 30.5 um apart. Each bump feeds every M9 strap of its rail under the
# pad at three points. No bump stands over the monitor's corner.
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
set x [expr { $die_width - $pad / 2 - 4.0 }]
set index 0
while { $x - $pad / 2 >= 0 } {
  set net [expr { $index % 2 == 0 ? "VDD" : "VSS" }]
  set under {}
  foreach centre [dict get $straps $net] {
    if { abs($centre - $x) < $pad / 2 - 1.0 } {
      lappend under $centre
    }
  }
  if { [llength $under] == 0 } {
    error [format "no %s strap under the bump column at x = %.3f" $net $x]
  }
  set y [expr { $first_row + ($index % 2) * $row_pitch / 2 }]
  while { $y + $pad / 2 <= $die_height } {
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
    set y [expr { $y + $row_pitch }]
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
