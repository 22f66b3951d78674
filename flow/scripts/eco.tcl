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
# the top's flat timing. A database that meets setup and hold, with its port
# registers within 15 ps of the mean, is not touched: every cell changed here
# means an incremental detailed route.

# late port registers
# The tree stage balances a leaf by a chain of BUFx2 delay buffers placed
# beside the leaf buffer, timed on clock wires estimated at M5's 12.5 ohm/um.
# The routed wires are slower, so some leaves with port registers land late:
# u_pix_in.port_beat stood +25.3 ps from the register mean at SS and +32.5 ps
# at FF in run 16 (limit 30, target 15). A buffer of such a chain that is fed
# by another of the chain sits beside the leaf, so taking it out changes only
# the short nets at the leaf and no long clock wire. One goes from each leaf
# whose port registers stand more than 15 ps from the mean at SS or FF, when
# that brings the worst of them nearer the mean at both corners and moves no
# sink of the leaf below the earliest sink of its clock.
source flow/scripts/clocks.tcl

# Mean of a pin's early and late rising clock arrival at each view corner, in ps.
proc pin_arrival {name} {
  global view_corners
  set pin [get_pins $name]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      lassign $key clock corner edge
      if {$edge eq "rise"} {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
  }
  set result {}
  foreach corner [dict keys $view_corners] {
    if {![dict exists $times $corner]} {
      error "eco: no clock arrival at $name at corner $corner"
    }
    lappend result [expr {[tcl::mathop::+ {*}[dict get $times $corner]] / [llength [dict get $times $corner]]}]
  }
  return $result
}

# The single-load driver of a net, or an empty string.
proc only_driver {net} {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  return $driver
}

proc pull_port_registers {} {
  global block sinks
  measure_sinks
  set facing [port_registers]
  set target 15.0
  set columns {1 2}
  set means {}
  set earliest {}
  foreach clock {clk_pix clk_cfg} {
    dict set means $clock [list [register_mean $clock 1] [register_mean $clock 2]]
    foreach column $columns {
      set low 1e9
      foreach iterm [array names sinks] {
        if {[lindex $sinks($iterm) 0] eq $clock} {
          set low [expr {min($low, [lindex $sinks($iterm) $column])}]
        }
      }
      dict lappend earliest $clock $low
    }
  }

  # group the port registers beyond the target by their leaf net
  set leaves {}
  dict for {iterm unused} $facing {
    if {![info exists sinks($iterm)]} {
      continue
    }
    lassign $sinks($iterm) clock slow fast
    lassign [dict get $means $clock] mean_slow mean_fast
    dict lappend leaves [$iterm getNet] [list [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
  }
  set removed {}
  dict for {net offsets} $leaves {
    set worst 0.0
    foreach pair $offsets {
      set worst [expr {max($worst, abs([lindex $pair 0]), abs([lindex $pair 1]))}]
    }
    if {$worst <= $target} {
      continue
    }
    # the leaf buffer, the last buffer of its delay chain, and the one before
    set leaf [only_driver_any $net]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set last [only_driver [[$leaf findITerm A] getNet]]
    if {$last eq "" || ![string match clock_delay_* [$last getName]]} {
      continue
    }
    set feed [[$last findITerm A] getNet]
    set first [only_driver $feed]
    if {$first eq "" || ![string match clock_delay_* [$first getName]]} {
      continue
    }
    # the delay that goes with it at each corner
    set in [pin_arrival [$last getName]/A]
    set out [pin_arrival [$leaf getName]/A]
    set delay [list [expr {[lindex $out 0] - [lindex $in 0]}] [expr {[lindex $out 1] - [lindex $in 1]}]]
    set after 0.0
    foreach pair $offsets {
      set after [expr {max($after, abs([lindex $pair 0] - [lindex $delay 0]), abs([lindex $pair 1] - [lindex $delay 1]))}]
    }
    set clock ""
    set lowest {}
    foreach column $columns {
      set low 1e9
      foreach iterm [$net getITerms] {
        if {[info exists sinks($iterm)]} {
          set clock [lindex $sinks($iterm) 0]
          set low [expr {min($low, [lindex $sinks($iterm) $column])}]
        }
      }
      lappend lowest $low
    }
    set fits [expr {[lindex $lowest 0] - [lindex $delay 0] >= [lindex [dict get $earliest $clock] 0] &&
                    [lindex $lowest 1] - [lindex $delay 1] >= [lindex [dict get $earliest $clock] 1]}]
    puts [format "eco: leaf %s, port registers at most %.1f ps from the mean, %.1f ps after %s (%.1f/%.1f ps)%s" \
      [$leaf getName] $worst $after [$last getName] {*}$delay [expr {$fits ? "" : ", before the earliest sink"}]]
    if {$after >= $worst || !$fits} {
      continue
    }
    # join the leaf to the chain's feed and take the buffer out
    set name [$last getName]
    set leaf_in [$leaf findITerm A]
    set old_net [$leaf_in getNet]
    $leaf_in disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $old_net
    $leaf_in connect $feed
    if {[set wire [$feed getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend removed [format "%s before %s: port registers %.1f ps from the mean, %.1f ps after" \
      $name [$leaf getName] $worst $after]
  }
  return $removed
}

# The driver of a net with any number of loads, or an empty string.
proc only_driver_any {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Worst offset of a port register from its clock's register mean at SS or FF,
# from the last measure_sinks, in ps.
proc port_register_worst {} {
  global sinks
  set worst 0.0
  foreach clock {clk_pix clk_cfg} {
    set means [list [register_mean $clock 1] [register_mean $clock 2]]
    dict for {iterm unused} [port_registers] {
      if {[info exists sinks($iterm)] && [lindex $sinks($iterm) 0] eq $clock} {
        foreach column {1 2} {
          set worst [expr {max($worst, abs([lindex $sinks($iterm) $column] - [lindex $means [expr {$column - 1}]]))}]
        }
      }
    }
  }
  return $worst
}

set hold_margin 4.0
set changed 0
set clock_edits {}
measure_sinks
set port_worst [port_register_worst]
if {$before_setup < 0.0 || $before_hold < 0.0 || $port_worst > 15.0} {

  # note every cell as it stands
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  global_route -start_incremental

  # take out the delay buffers of late port registers' leaves first, since
  # they move the clock of every register behind those leaves
  set clock_edits [pull_port_registers]
  foreach line $clock_edits {
    puts "eco: removed $line"
  }

  # repair on the routed parasitics
  # Only the nets of changed cells are routed again. New nets carry no wire
  # until then, so setup is repaired with 5 ps to spare.
  repair_design
  if {[worst_slack -corner slow -max] < 0.0} {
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
  incr changed [llength $clock_edits]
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
puts $report [format "port register offset before (ps) %5.1f" $port_worst]
foreach line $clock_edits {
  puts $report "clock: removed $line"
}
puts $report "cells changed $changed"
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report
write_db $::env(FLOW_DIR)/6_eco_repaired.odb
