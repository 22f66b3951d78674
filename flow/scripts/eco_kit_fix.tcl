# DMS kit update ECO, timing fix on the routed ECO

# The kit ECO repairs timing before its route, on the start's parasitics, and
# its new nets carry no wire until they are routed. This pass times the
# routed ECO on its own extraction with the derived rules and repairs what is
# left, with the banned cells barred, as the block's timing ECO does on the
# routed block. A routed ECO that meets setup at SS and hold at FF is written
# back unchanged, and the fix route then has nothing to route.
source flow/scripts/corners.tcl
source flow/scripts/eco_kit_measure.tcl
set eco_dir $::env(ECO_DIR)
set kit_dir $::env(ECO_KIT_DIR)
read_db $eco_dir/6_kit_routed.odb
set block [ord::get_db_block]
set reports $eco_dir/reports
set started [clock seconds]

# time on the route pass's extraction, never on one made here
# Extraction in this session would drop the router's patches from the wires
# that this stage writes back. The SPEF is read again after the constraints,
# since OpenSTA times a load set after it wrongly until then.
source $kit_dir/setRC.tcl
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $eco_dir/6_kit_routed.spef
}
set ::clock_tree_built 1
read_sdc flow/dms.sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $eco_dir/6_kit_routed.spef
}
set dont_use [concat $::env(FLOW_DONT_USE) [dict keys [banned_cells $kit_dir/banned_cells.txt]]]
set_dont_use $dont_use
set before_setup [worst_slack -corner slow -max]
set before_hold [worst_slack -corner fast -min]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/fix_setup_before.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/fix_hold_before.txt

# repair only where a limit is missed
# Hold keeps 4 ps at FF for the top's flat timing; setup keeps 5 ps, since
# new nets have no wire until they are routed.
set changed 0
set unrouted 0
if {$before_setup < 0.0 || $before_hold < 0.0} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  repair_design
  if {$before_setup < 0.0} {
    repair_timing -setup -setup_margin 5 -max_iterations 400 -verbose
  }
  repair_timing -hold -hold_margin 4 -verbose

  # legalize the new and changed cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
        [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {20 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # unroute every net on a new, resized or moved cell
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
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
      incr unrouted
    }
  }
  puts "eco_kit_fix: $changed cells changed, $unrouted nets unrouted"
  global_route -end_incremental -congestion_report_file $reports/fix_congestion.rpt
}

set report [open $reports/fix_repair.txt w]
puts $report "timing fix on the routed kit update ECO, derived extraction"
puts $report [format "setup WNS at SS before (ps)  %8.1f" $before_setup]
puts $report [format "hold WNS at FF before (ps)   %8.1f" $before_hold]
puts $report [format "setup WNS at SS repaired (ps) %7.1f" [worst_slack -corner slow -max]]
puts $report [format "hold WNS at FF repaired (ps)  %7.1f" [worst_slack -corner fast -min]]
puts $report "cells changed $changed, nets unrouted $unrouted"
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report
write_db $eco_dir/6_kit_fix_repaired.odb
