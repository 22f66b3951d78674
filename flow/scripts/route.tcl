# DMS detailed routing

source flow/scripts/corners.tcl
read_db $::env(FLOW_DIR)/6_groute.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set started [clock seconds]
if {![grt::have_routes]} {
  error "6_groute.odb holds no global routes"
}

# route in detail
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [regexp -all {violation type} [read [open $reports/route_drc.rpt]]]
}
set antennas [check_antennas -report_file $reports/route_antennas.txt]

# fill every row
# Fill goes in after routing, so it takes no track, and every supply pin joins
# its net again. The placer matches each gap's threshold implant, so every
# flavour's fill is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(FLOW_DIR)/6_route.odb

# time on extracted parasitics
# Extraction drops the router's patches, so it follows the write. One rule
# set serves both corners. The SPEF is read again after the constraints,
# since OpenSTA times a load set after it wrongly until then.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_route.spef
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $::env(FLOW_DIR)/6_route.spef
}
set ::clock_tree_built 1
read_sdc flow/dms.sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $::env(FLOW_DIR)/6_route.spef
}

# report
set report [open $reports/route.txt w]
puts $report "detailed routing, extracted parasitics"
puts $report [format "setup WNS at SS  %8.1f ps" [worst_slack -corner slow -max]]
puts $report [format "setup TNS at SS  %8.1f ps" [total_negative_slack -corner slow -max]]
puts $report [format "hold WNS at FF   %8.1f ps" [worst_slack -corner fast -min]]
puts $report [format "hold TNS at FF   %8.1f ps" [total_negative_slack -corner fast -min]]
puts $report "router violations   $violations"
puts $report "antenna violations  $antennas"
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/route_hold.txt
