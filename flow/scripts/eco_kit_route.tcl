# DMS kit update ECO routing

source flow/scripts/corners.tcl
read_db $::env(ECO_DIR)/6_kit_repaired.odb
set block [ord::get_db_block]
set reports $::env(ECO_DIR)/reports
set started [clock seconds]
if {![grt::have_routes]} {
  error "eco_kit_route: 6_kit_repaired.odb holds no global routes"
}

# unroute the nets of a failed try's access-point errors
if {[info exists ::env(ROUTE_RETRY_LOG)]} {
  source flow/scripts/route_access.tcl
  unroute_no_access $block $::env(ROUTE_RETRY_LOG)
}

# count the nets that lost their wires
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "eco_kit_route: $open_nets nets to route"

# route the whole block again
# Only the global routes of the changed nets are new.
source flow/scripts/route_access.tcl
unroute_every_net $block

# route in detail
# Detailed routing runs in a session of its own. In one session after the
# repairs and the incremental global route it ended in a segmentation fault.
detailed_route -output_drc $reports/kit_drc.rpt -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $reports/kit_drc.rpt]} {
  set violations [regexp -all {violation type} [read [open $reports/kit_drc.rpt]]]
}
set antennas [check_antennas -report_file $reports/kit_antennas.txt]

# fill every row and join the supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# count nets still open after routing
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

set report [open $reports/kit_route.txt w]
puts $report "kit update routing of the changed nets"
puts $report "nets to route        $open_nets"
puts $report "nets left unrouted   $unrouted"
puts $report "router violations    $violations"
puts $report "antenna violations   $antennas"
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report

# keep a failed result apart from the stage's database
if {$violations > 0 || $unrouted > 0} {
  write_db $::env(ECO_DIR)/6_kit_routed_failed.odb
  error "eco_kit_route: $violations router violations, $unrouted nets unrouted"
}
write_db $::env(ECO_DIR)/6_kit_routed.odb
