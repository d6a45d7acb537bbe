# Clock divider lookup

# Return the flip-flop behind a divider's bypass mux
# The mux's clk0 input is the toggle register's output, perhaps through
# inverters or buffers that synthesis added.
proc divider_register {mux} {
  set pin [$mux findITerm A1]
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "[$pin getName] has no net"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      error "divider trace stopped at [$inst getName] ($master_name)"
    }
    set pin [$inst findITerm A]
  }
}
