# DMS timing ECO on the routed database

source flow/scripts/corners.tcl
read_db $::env(FLOW_DIR)/6_route.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set started [clock seconds]

# time on the parasitics that the route stage extracted from this database
# Extraction in this session would drop the router's patches from every wire
# that this stage writes back: the ECO databases of runs 12, 15 and 16 were
# extracted here, and the router's first pass on them read about a million
# violations at 30% and crashed, where the same routed database, read
# without extraction, read none at 50%. The SPEF is read again after the
# constraints, since OpenSTA times a load set after it wrongly until then.
source $platform/setRC.tcl
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $::env(FLOW_DIR)/6_route.spef
}
set ::clock_tree_built 1
read_sdc flow/dms.sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $::env(FLOW_DIR)/6_route.spef
}
set_dont_use $::env(FLOW_DONT_USE)
set before_setup [worst_slack -corner slow -max]
set before_tns [total_negative_slack -corner slow -max]
set before_hold [worst_slack -corner fast -min]
set before_hold_tns [total_negative_slack -corner fast -min]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/eco_setup_before.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/eco_hold_before.txt

# Repair only where a limit is missed, and then keep 4 ps of hold at FF for
# the top's flat timing. A database that meets setup and hold is not
# touched: every cell changed here means an incremental detailed route, which
# ended in a crash of the router in runs 12 and 15.
set hold_margin 4.0
set changed 0
if {$before_setup < 0.0 || $before_hold < 0.0} {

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
}

# hand the changed database to the routing step
# Detailed routing runs in a session of its own. In one session after the
# repairs and the incremental global route it ended in a segmentation fault.
set report [open $reports/eco_repair.txt w]
puts $report "timing repair on the routed database, extracted parasitics"
puts $report [format "setup WNS at SS before (ps)  %8.1f" $before_setup]
puts $report [format "setup TNS at SS before (ps)  %8.1f" $before_tns]
puts $report [format "hold WNS at FF before (ps)   %8.1f" $before_hold]
puts $report [format "hold TNS at FF before (ps)   %8.1f" $before_hold_tns]
puts $report "cells changed $changed"
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report
write_db $::env(FLOW_DIR)/6_eco_repaired.odb
