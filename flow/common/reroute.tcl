# Route an ECO stage's saved database again, in a session of its own
#
# An ECO stage routes once in its own session (eco_route in
# flow/common/eco.tcl). When that route leaves violations, the make rule of
# the stage (chain_eco_stage, top_eco_stage) runs this script on the saved
# database, up to three times, while REPORT.left says that violations are
# left. A new session reads the routed wires afresh, and its router repairs
# the markers that it finds in them: top-13's ECO left 684 markers, which
# the route of the next stage, in a new session, cleared.
#
# The first reroute keeps every wire. From the second on, the nets that the
# last report's markers name lose their wires before the route. A stop on
# pins without access (DRT-1231) adds the cells to REPORT.blocked and ends
# this session with an error; the next reroute drops the wires of those
# cells and of every cell within 3 um first.
#
# Environment: REROUTE_DB (read and written), REROUTE_REPORT (the stage's
# route report), REROUTE_ATTEMPT (1, 2, ...), REROUTE_SIGNAL_LAYERS and
# REROUTE_CLOCK_LAYERS (the stage's routing layers), and, for a stage that
# also writes its routed parasitics, REROUTE_SPEF with REROUTE_SETTINGS (the
# level's settings script, which gives the extraction rules).

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/eco.tcl

foreach name {REROUTE_DB REROUTE_REPORT REROUTE_ATTEMPT REROUTE_SIGNAL_LAYERS REROUTE_CLOCK_LAYERS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "reroute: $name is not set"
  }
}
set db_file $::env(REROUTE_DB)
set report $::env(REROUTE_REPORT)
set attempt $::env(REROUTE_ATTEMPT)
set spef [expr { [info exists ::env(REROUTE_SPEF)] ? $::env(REROUTE_SPEF) : "" }]
if { $spef ne "" } {
  if { ![info exists ::env(REROUTE_SETTINGS)] } {
    error "reroute: REROUTE_SPEF needs REROUTE_SETTINGS"
  }
  source $::env(REROUTE_SETTINGS)
}
if { ![file exists $report.left.rpt] } {
  error "reroute: $report.left.rpt, the report of the route before, is missing"
}

read_db $db_file
set block [ord::get_db_block]
set_routing_layers -signal $::env(REROUTE_SIGNAL_LAYERS) -clock $::env(REROUTE_CLOCK_LAYERS)

# What the route before left
lassign [eco_read_markers $block $report.left.rpt] net_names boxes
puts "reroute $attempt: the route before left [llength $boxes] violations on [llength $net_names] nets"
file copy -force $report.left.rpt $report.before_reroute_$attempt.rpt

set dropped 0
if { [file exists $report.blocked] } {
  set stream [open $report.blocked]
  set cells {}
  foreach name [lsort -unique [split [string trim [read $stream]] "\n"]] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "reroute: $report.blocked names $name, which is not in the database"
    }
    lappend cells $inst
  }
  close $stream
  incr dropped [eco_drop_wires $block $cells 3.0]
}
if { $attempt > 1 } {
  foreach name $net_names {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
}
puts "reroute $attempt: $dropped nets lose their wires before the route"

set left [eco_route_once $block $report]
save_stage $db_file
if { $spef ne "" } {
  extract_routed $rcx_rules $cut_resistance $spef
}
puts "reroute $attempt: $left violations left"
