# Constraints with resolved port budgets

# Write a copy of an SDC that this session has read, with every budget a
# number
# Each budget on 'set NAME [at_mean_arrival CLOCK]' counts from the clock's
# mean arrival at the registers. The copy adds that mean to an input delay
# and takes it from an output delay, so that the delay counts from the
# clock's edge at its pin. A divided clock's mean holds its latency from the
# clk_dp pin, so each delay says -source_latency_included, or the timer
# would add that latency once more. The sign-off tool's source line and the
# source's guards are left out, a quiet cell query becomes the cells that it
# found, and any other line that needs the tool stops the copy.
proc write_resolved_sdc { source_sdc resolved_sdc header } {
  set stream [open $source_sdc]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  if { ![string match "#*" [lindex $lines 0]] } {
    error "write_resolved_sdc: $source_sdc: no title line"
  }

  # The header in place of the title
  set out [open $resolved_sdc w]
  foreach line $header {
    puts $out "# $line"
  }
  set references {}
  set command ""
  foreach line [lrange $lines 1 end] {
    if { $command eq "" && [regexp {^\s*(#.*)?$} $line] } {
      puts $out $line
      continue
    }
    append command $line \n
    if { ![info complete $command] } {
      continue
    }
    set text [string trim $command]
    set command ""

    # The sign-off tool and the guards
    if { $text eq "source /opt/signoff/sdc.tcl" } {
      continue
    }
    if { [regexp {^if \{[^\n]*\} \{\s*error "[^"\n]*"\s*\}$} $text] } {
      continue
    }

    # A quiet cell query
    if { [regexp {^set (\w+) \[get_cells -quiet \{([^\}]*)\}\]$} $text -> name patterns] } {
      set names [lmap cell [get_cells -quiet $patterns] { get_full_name $cell }]
      if { ![llength $names] } {
        error "write_resolved_sdc: $source_sdc: no cell matches $patterns"
      }
      puts $out "set $name \[get_cells {[join $names]}\]"
      continue
    }

    # A clock's mean arrival
    if { [regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> name clock] } {
      set mean [mean_clock_arrival $clock]
      puts $out [format "# %s reaches its registers at %.1f ps on average" $clock $mean]
      dict set references $name [list $clock $mean]
      continue
    }

    # A port delay counted from it
    if { [regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (\S.*)$} $text \
          -> delay_command name side budget objects] } {
      if { ![dict exists $references $name] } {
        error "write_resolved_sdc: $source_sdc: \$$name holds no clock's mean arrival: $text"
      }
      lassign [dict get $references $name] clock mean
      set delay [expr { $delay_command eq "set_input_delay" ? $budget + $mean : $budget - $mean }]
      puts $out [format "%s -clock %s -source_latency_included -%s %.1f %s" \
        $delay_command $clock $side $delay $objects]
      continue
    }

    # Any other line as it stands
    if { [regexp {at_mean_arrival|mean_clock_arrival|\{\*\}|^(source|proc|if)\M} $text] } {
      error "write_resolved_sdc: $source_sdc: no resolved form for: $text"
    }
    puts $out $text
  }
  close $out
  puts "Wrote $resolved_sdc"
}
