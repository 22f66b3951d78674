# DMS timing ECO on the routed database

source flow/scripts/corners.tcl
read_db $::env(FLOW_DIR)/6_route.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set started [clock seconds]

# time on extracted parasitics
# The SPEF is read again after the constraints, since OpenSTA times a load
# set after it wrongly until then.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_eco_before.spef
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $::env(FLOW_DIR)/6_eco_before.spef
}
set ::clock_tree_built 1
read_sdc flow/dms.sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $::env(FLOW_DIR)/6_eco_before.spef
}
set_dont_use $::env(FLOW_DONT_USE)
set before_setup [worst_slack -corner slow -max]
set before_tns [total_negative_slack -corner slow -max]
set before_hold [worst_slack -corner fast -min]
set before_hold_tns [total_negative_slack -corner fast -min]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/eco_setup_before.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/eco_hold_before.txt

# Keep 4 ps of hold at FF for the top's flat timing.
set hold_margin 4.0
set changed 0
if {$before_setup < 0.0 || $before_hold < $hold_margin} {

  # note every cell as it stands
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # repair on the routed parasitics
  # Only the nets of changed cells are routed again. New nets carry no wire
  # until then, so setup is repaired with 5 ps to spare.
  remove_fillers
  global_route -start_incremental
  repair_design
  if {$before_setup < 0.0} {
    repair_timing -setup -setup_margin 5 -max_iterations 400 -verbose
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  detailed_placement -max_displacement {20 20}
  check_placement -verbose

  # unroute every net on a new, resized or moved cell
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells changed, [dict size $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  # route the changed nets and fill again
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set violations [regexp -all {violation type} [read [open $reports/eco_drc.rpt]]]
}

write_db $::env(FLOW_DIR)/6_eco.odb

# time the result on fresh parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_eco.spef
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $::env(FLOW_DIR)/6_eco.spef
}
set report [open $reports/eco.txt w]
puts $report "timing ECO on the routed database, extracted parasitics"
puts $report [format "%-22s %10s %10s" "" "before" "after"]
puts $report [format "%-22s %10.1f %10.1f" "setup WNS at SS (ps)" $before_setup [worst_slack -corner slow -max]]
puts $report [format "%-22s %10.1f %10.1f" "setup TNS at SS (ps)" $before_tns [total_negative_slack -corner slow -max]]
puts $report [format "%-22s %10.1f %10.1f" "hold WNS at FF (ps)" $before_hold [worst_slack -corner fast -min]]
puts $report [format "%-22s %10.1f %10.1f" "hold TNS at FF (ps)" $before_hold_tns [total_negative_slack -corner fast -min]]
puts $report "cells changed $changed, router violations $violations"
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/eco_hold.txt
