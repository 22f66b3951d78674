# DMS global routing

source flow/scripts/corners.tcl
read_db $::env(FLOW_DIR)/6_cts.odb
read_sdc flow/dms.sdc
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set started [clock seconds]

# route signals on M2 to M7
# M8 and M9 carry the power grid alone, and the clock nets keep to M5 to M7
# with their double spacing.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# route globally
# Without -allow_congestion the router stops on overflow, which ends the run.
pin_access
if {[catch {global_route -congestion_report_file $reports/groute_congestion.rpt -verbose} message]} {
  set report [open $reports/groute.txt w]
  puts $report "global routing stopped: $message"
  puts $report "congestion markers in $reports/groute_congestion.rpt"
  close $report
  write_db $::env(FLOW_DIR)/6_groute_failed.odb
  error "global routing failed: $message"
}

# time against the built tree with routed parasitics
estimate_parasitics -global_routing
set ::clock_tree_built 1
source flow/dms.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Leave repair to the routed database. Each cell that repair adds here is
# routed again at once, which took hold repair past 15 minutes without an
# end, so the ECO stage repairs on extracted parasitics instead.

# check antennas
# ASAP7's technology LEF has no antenna rules and its library no diode, so
# repair_antennas has nothing to do. The check stays, to catch a changed LEF.
set antennas [check_antennas -report_file $reports/groute_antennas.txt]

# report
set report [open $reports/groute.txt w]
puts $report "global routing, signals on M2 to M7, clocks on M5 to M7, no overflow"
puts $report [format "setup WNS at SS  %8.1f ps" [worst_slack -corner slow -max]]
puts $report [format "setup TNS at SS  %8.1f ps" [total_negative_slack -corner slow -max]]
puts $report [format "hold WNS at FF   %8.1f ps" [worst_slack -corner fast -min]]
puts $report [format "hold TNS at FF   %8.1f ps" [total_negative_slack -corner fast -min]]
puts $report "antenna violations  $antennas"
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/groute_hold.txt

write_db $::env(FLOW_DIR)/6_groute.odb
