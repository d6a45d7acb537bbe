# Via resistance for the top's extractions
# The technology LEF gives the cuts no resistance. The sign-off extraction
# gives them the platform's figures (ohms a cut, as in the platform's
# setRC.tcl), and so do the top's extractions from here on: before, the
# top extracted its wires with cuts of no resistance, and its ECO sessions
# timed every path through a via stack a little faster than sign-off.
proc top_set_cut_resistance {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
