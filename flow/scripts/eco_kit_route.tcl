# DMS kit update ECO routing

# KIT_ROUTE names the pass: kit routes the edits (6_kit_repaired.odb to
# 6_kit_routed.odb), fix routes the timing fix after it (6_kit_fix_repaired.odb
# to 6_kit_fixed.odb).
source flow/scripts/corners.tcl
set pass [expr {[info exists ::env(KIT_ROUTE)] ? $::env(KIT_ROUTE) : "kit"}]
switch $pass {
  kit {set from 6_kit_repaired; set to 6_kit_routed}
  fix {set from 6_kit_fix_repaired; set to 6_kit_fixed}
  default {error "eco_kit_route: KIT_ROUTE $pass is neither kit nor fix"}
}
read_db $::env(ECO_DIR)/$from.odb
set block [ord::get_db_block]
set reports $::env(ECO_DIR)/reports
set started [clock seconds]
if {![grt::have_routes]} {
  error "eco_kit_route: $from.odb holds no global routes"
}

# unroute the nets of a failed try's access-point errors
if {[info exists ::env(ROUTE_RETRY_LOG)]} {
  source flow/scripts/route_access.tcl
  unroute_no_access $block $::env(ROUTE_RETRY_LOG)
}

# count the nets that lost their wires
proc open_net_count {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
set open_nets [open_net_count $block]

# unroute the kept nets whose wires end on a gcell line over a pin
# Only when the router runs at all: the fix pass's swaps open no net, and a
# clean routed database has such wires too (248 nets after run 28's route).
if {$open_nets > 0} {
  source flow/scripts/route_boundary.tcl
  unroute_boundary_pins $block
  set open_nets [open_net_count $block]
}
puts "eco_kit_route: $open_nets nets to route"

# keep every untouched wire and route only the open nets
# The block's final database is written before its extraction and this ECO
# times on its own start SPEF, so the router's patches are intact. ECO_ROUTE=
# full destroys every signal wire and routes the whole block again on the
# kept global routes instead; that routed clean in run 17, but moved setup at
# SS from +5.1 to -16.2 ps and hold at FF from +4.0 to -7.4 ps.
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "full"} {
  source flow/scripts/route_access.tcl
  unroute_every_net $block
}

# route in detail and fill again
# Detailed routing runs in a session of its own. In one session after the
# repairs and the incremental global route it ended in a segmentation fault.
set violations 0
set antennas 0
if {$open_nets > 0} {
  detailed_route -output_drc $reports/${pass}_drc.rpt -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1
  if {[file exists $reports/${pass}_drc.rpt]} {
    set violations [regexp -all {violation type} [read [open $reports/${pass}_drc.rpt]]]
  }
  set antennas [check_antennas -report_file $reports/${pass}_antennas.txt]
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# count nets still open after routing
set unrouted [open_net_count $block]

set report [open $reports/${pass}_route.txt w]
puts $report "kit update routing of the changed nets, pass $pass"
puts $report "nets to route        $open_nets"
puts $report "nets left unrouted   $unrouted"
puts $report "router violations    $violations"
puts $report "antenna violations   $antennas"
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report

# keep a failed result apart from the stage's database
if {$violations > 0 || $unrouted > 0} {
  write_db $::env(ECO_DIR)/${to}_failed.odb
  error "eco_kit_route: $violations router violations, $unrouted nets unrouted"
}
write_db $::env(ECO_DIR)/$to.odb

# extract with the derived rules for the timing fix
# Only after the database is written: extraction drops the router's patches
# from the wires in this session.
extract_parasitics -ext_model_file $::env(ECO_KIT_DIR)/rcx_patterns.rules
write_spef $::env(ECO_DIR)/$to.spef
