# DMS ECO routing

source flow/scripts/corners.tcl
set mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
if {$mode in {held window}} {
  read_db $::env(FLOW_DIR)/6_eco_access.odb
} else {
  read_db $::env(FLOW_DIR)/6_eco_repaired.odb
}
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set started [clock seconds]

# unroute the nets of a failed try's access-point errors
if {[info exists ::env(ROUTE_RETRY_LOG)]} {
  source flow/scripts/route_access.tcl
  unroute_no_access $block $::env(ROUTE_RETRY_LOG)
}

# find the nets that lost their wires
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "eco: $open_nets nets to route"

# keep every untouched wire and route only the open nets
# ECO_ROUTE=held turns the kept nets into special nets for the route
# (route_kept.tcl), so that the router's first passes route the open nets
# alone; its pin access ran in a session of its own (eco_access.tcl).
# The databases that this stage reads are written before any extraction
# (eco.tcl times on the route stage's SPEF), so the router's patches are
# intact and its first pass finds the routed block clean. ECO_ROUTE=full
# destroys every signal wire and routes the whole block again on the kept
# global routes instead; that routes clean too, but moves timing by 10 to
# 20 ps (run 17).
if {$open_nets > 0 && $mode eq "full"} {
  source flow/scripts/route_access.tcl
  unroute_every_net $block
}

# route and fill again
set violations 0
set antennas 0
if {$open_nets > 0 && $mode in {held window}} {
  source flow/scripts/route_kept.tcl
  set held [hold_kept_nets $block [changed_areas $block 500 5000]]

  # limit the route to the box of the open nets
  # ECO_ROUTE=window also cuts the die, the gcell grid and the global routes
  # to that box for the route (route_window.tcl). It saves time only where
  # the ECO's cells lie close together.
  if {$mode eq "window"} {
    source flow/scripts/route_window.tcl
    set window [limit_gcell_grid $block [window_of_open_nets $block 7]]
  }
  set failed [catch {detailed_route -no_pin_access -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  if {$mode eq "window"} {
    restore_gcell_grid $block $window
  }
  set replaced [release_kept_nets $held]
  if {$failed} {
    error $message
  }
  if {$replaced} {
    error "eco_route: the router wired $replaced held nets"
  }
} elseif {$open_nets > 0} {
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
if {$open_nets > 0} {
  if {[file exists $reports/eco_drc.rpt]} {
    set violations [regexp -all {violation type} [read [open $reports/eco_drc.rpt]]]
  }
  set antennas [check_antennas -report_file $reports/eco_antennas.txt]
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# count nets still open after routing
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

# keep a failed result apart from the stage's database
if {$violations > 0 || $unrouted > 0} {
  write_db $::env(FLOW_DIR)/6_eco_failed.odb
  error "eco_route: $violations router violations, $unrouted nets unrouted"
}
write_db $::env(FLOW_DIR)/6_eco.odb

# extract the parasitics and note what the route did
# The timing report runs in a session of its own (eco_report.tcl). In run 22,
# this session exited with status 1 between opening eco.txt and its first
# report, after the route's retry, while the same reports in a fresh session
# on the written database and SPEF ran; the cause was not found.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_eco.spef
set summary [open $reports/eco_route.txt w]
puts $summary "nets routed $open_nets, router violations $violations, antenna violations $antennas"
puts $summary [format "run time %d s" [expr {[clock seconds] - $started}]]
close $summary
