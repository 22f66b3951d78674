# DMS timing of the routed ECO, in a session of its own

# As in the ECO and swap stages, the SPEF is read before the constraints and
# again after them, since OpenSTA times a load set after it wrongly until
# then. Read after the constraints alone, run 18's report gave hold -1.5 ps
# at FF where the swap stage read +4.0 ps on the same database and SPEF.
source flow/scripts/corners.tcl
set reports $::env(FLOW_DIR)/reports
read_db $::env(FLOW_DIR)/6_eco.odb
source $platform/setRC.tcl
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $::env(FLOW_DIR)/6_eco.spef
}
set ::clock_tree_built 1
read_sdc flow/dms.sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $::env(FLOW_DIR)/6_eco.spef
}

# the repair's own report, the timing after routing and the route's summary
proc eco_report_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
set text [eco_report_text $reports/eco_repair.txt]
append text "after routing, extracted parasitics\n"
append text [format "setup WNS at SS (ps)  %8.1f\n" [worst_slack -corner slow -max]]
append text [format "setup TNS at SS (ps)  %8.1f\n" [total_negative_slack -corner slow -max]]
append text [format "hold WNS at FF (ps)   %8.1f\n" [worst_slack -corner fast -min]]
append text [format "hold TNS at FF (ps)   %8.1f\n" [total_negative_slack -corner fast -min]]
append text [format "hold WNS at SS (ps)   %8.1f\n" [worst_slack -corner slow -min]]
append text [eco_report_text $reports/eco_route.txt]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/eco_hold.txt
set report [open $reports/eco.txt.part w]
puts -nonewline $report $text
close $report
file rename -force $reports/eco.txt.part $reports/eco.txt
