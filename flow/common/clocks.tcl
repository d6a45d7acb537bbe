# Clock arrival report

# Return {clock {min max mean count}} of the registers' clock arrivals, in ps
# from the clock pin, at one corner, leaving out the instances named
# The arrivals are those that the port budgets count from: the mean of the
# early and late latency of each register's active edge.
proc clock_arrivals {{corner ""} {except {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set values {}
    dict for {pin corners} $pins {
      if {[get_full_name [$pin instance]] in $except} {
        continue
      }
      dict for {name seconds} $corners {
        if {$corner eq "" || $name eq $corner} {
          lappend values [expr {$seconds * 1e12}]
        }
      }
    }
    if {![llength $values]} {
      continue
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set found $clock [list [lindex $values 0] [lindex $values end] $mean [llength $values]]
  }
  return $found
}

# Write the arrivals by clock, and the skew over all their registers
proc report_clock_arrivals {out {corner ""} {except {}}} {
  set low ""
  set high ""
  puts $out [format "%-10s %7s %9s %9s %9s" clock sinks min_ps max_ps mean_ps]
  dict for {clock figures} [clock_arrivals $corner $except] {
    lassign $figures min max mean count
    puts $out [format "%-10s %7d %9.1f %9.1f %9.1f" $clock $count $min $max $mean]
    if {$low eq "" || $min < $low} {
      set low $min
    }
    if {$high eq "" || $max > $high} {
      set high $max
    }
  }
  puts $out [format "skew %.1f ps" [expr {$high - $low}]]
}
