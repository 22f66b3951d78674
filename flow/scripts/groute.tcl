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

# repair slew, capacitance and hold on global-route parasitics
# In run 15 the routed database missed hold by 13.0 ps at FF where the
# placement estimate had kept 4.9 ps, and its ECO, which then had 1,037 hold
# buffers to route into a routed block, ended twice in a crash of the
# detailed router. Repaired here, the new cells are routed with all the
# others. Global-route parasitics read hold 4.3 ps lower than the routed
# ones in run 15 (-17.3 against -13.0 ps), so 6 ps in hand here leaves the
# routed database a few ps of hold. Setup is not repaired here: these
# parasitics read it 43 ps lower than the routed ones (-44.8 against
# -1.9 ps), and in run 10 setup repair here ran 50 minutes without ending.
# The incremental global route reroutes only the nets whose pins changed.
set before_hold [worst_slack -corner fast -min]
set before_cells [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 6 -verbose
detailed_placement -max_displacement {20 20}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
estimate_parasitics -global_routing
set added [expr {[llength [$block getInsts]] - $before_cells}]

# check antennas
# ASAP7's technology LEF has no antenna rules and its library no diode, so
# repair_antennas has nothing to do. The check stays, to catch a changed LEF.
set antennas [check_antennas -report_file $reports/groute_antennas.txt]

# report
set report [open $reports/groute.txt w]
puts $report "global routing, signals on M2 to M7, clocks on M5 to M7, no overflow"
puts $report [format "setup WNS at SS  %8.1f ps" [worst_slack -corner slow -max]]
puts $report [format "setup TNS at SS  %8.1f ps" [total_negative_slack -corner slow -max]]
puts $report [format "hold WNS at FF   %8.1f ps (before repair %.1f)" [worst_slack -corner fast -min] $before_hold]
puts $report [format "hold TNS at FF   %8.1f ps" [total_negative_slack -corner fast -min]]
puts $report "antenna violations  $antennas"
puts $report "cells added by repair  $added"
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/groute_hold.txt

write_db $::env(FLOW_DIR)/6_groute.odb
