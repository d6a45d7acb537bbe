# Bump feed points of the top

read_db $::env(TOP_BUILD)/pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Bump array
# Bumps of 16 um stand on a staggered array over the M9 straps. Each strap
# pair carries a column of bumps, VDD and VSS columns alternate, and odd
# columns are shifted by half the 43.2 um row pitch. Each bump feeds its
# rail at three points along the strap under the pad. No bump stands over
# the monitor's corner.
set pad 16.0
set row_pitch 43.2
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

# Pair the straps into bump columns, west to east
set columns {}
foreach x [dict get $straps VDD] {
  lappend columns [list $x VDD]
}
foreach x [dict get $straps VSS] {
  lappend columns [list $x VSS]
}
set columns [lsort -real -index 0 $columns]

set out [open $::env(TOP_BUILD)/bumps.toml w]
set count [dict create VDD 0 VSS 0]
set index 0
foreach column $columns {
  lassign $column x net
  # Alternate rails between strap pairs
  set pair [expr { $index / 2 }]
  incr index
  if { ($pair % 2 == 0) != ($net eq "VDD") } {
    continue
  }
  set y [expr { $pair % 2 == 0 ? $row_pitch / 2 : $row_pitch }]
  while { $y + $pad / 2 <= $die_height } {
    set in_keepout [expr { $x + $pad / 2 > $die_width - $keepout && $y + $pad / 2 > $die_height - $keepout }]
    if { $y - $pad / 2 >= 0 && $x - $pad / 2 >= 0 && $x + $pad / 2 <= $die_width && !$in_keepout } {
      set bump {}
      foreach offset {-6 0 6} {
        lappend bump [format {["M9", %.3f, %.3f]} $x [expr { $y + $offset }]]
      }
      dict lappend points $net "  [join $bump {, }],"
      dict incr count $net
    }
    set y [expr { $y + $row_pitch }]
  }
}
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  puts $out [join [dict get $points $net] "\n"]
  puts $out "\]"
  puts "$net: [dict get $count $net] bumps"
}
close $out
