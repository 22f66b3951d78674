# DMS kit update ECO

source flow/scripts/corners.tcl
source flow/scripts/clocks.tcl
source flow/scripts/eco_kit_measure.tcl
source flow/scripts/eco_kit_cells.tcl
source flow/scripts/eco_lock.tcl
read_db $::env(ECO_FROM)
set db [ord::get_db]
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set kit_dir $::env(ECO_KIT_DIR)
set reports $eco_dir/reports
set started [clock seconds]

# time on the start's derived parasitics
# Nets that the ECO makes have no parasitics until they are routed, so setup
# is repaired with 5 ps to spare. The SPEF is read again after the
# constraints, since OpenSTA times a load set after it wrongly until then.
source $kit_dir/setRC.tcl
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $eco_dir/6_kit_start.spef
}
set ::clock_tree_built 1
read_sdc flow/dms.sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $eco_dir/6_kit_start.spef
}
set start_setup [worst_slack -corner slow -max]
set start_hold [worst_slack -corner fast -min]

# bar the banned cells from every repair
set banned [banned_cells $kit_dir/banned_cells.txt]
set dont_use [concat $::env(FLOW_DONT_USE) [dict keys $banned]]
set_dont_use $dont_use
list_families

# note every cell as it stands, with its nets
# Fill is left out, since it is removed and placed again.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
}
set cells {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set cells [$inst getName] [cell_state $inst]
  }
}
set places [note_places $block]

# open the routed database for edits
# A new session starts the router with no layer settings, so those of the
# global routing stage are given again.
remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Replace one banned cell by the cells of its plan, each placed on the old
# one for the legalizer to spread. The output cell keeps the old name.
proc remap {inst plan masters} {
  global block db touched remap_count
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
      dict set touched [$net getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  if {![dict exists $nets Y]} {
    return 0
  }
  foreach gate $plan master $masters {
    lassign $gate family inputs output
    if {$output eq "Y"} {
      set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    } else {
      while {[$block findInst kit_remap_[incr remap_count]] ne "NULL"} {}
      set cell [odb::dbInst_create $block [$db findMaster $master] kit_remap_$remap_count]
      dict set nets $output [odb::dbNet_create $block kit_remap_net_$remap_count]
    }
    foreach pin [lindex [cell_function $master] 0] input $inputs {
      if {[dict exists $nets $input]} {
        [$cell findITerm $pin] connect [dict get $nets $input]
      }
    }
    [$cell findITerm Y] connect [dict get $nets $output]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return [llength $plan]
}

# Put a chain of clock delay cells in front of one clock pin.
proc delay_pin {iterm count} {
  global block db delay_count delay_nets
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    incr delay_count
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] kit_clock_delay_$delay_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block kit_clock_delay_net_$delay_count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend delay_nets [$net getName]
  }
  $iterm connect $net
}

# even out the earliest clk_pix sinks
# With the derived capacitance the SS skew stands within a few ps of its
# 80 ps limit, and rerouted neighbours can move the clock wires. Every sink
# more than 70 ps ahead of the latest therefore gets a BUFx2 in front of its
# clock pin for each 20 ps that it is early by.
set skew_target 70.0
set delay_unit 20.0
set delay_count 0
set delay_nets {}
measure_sinks
lassign [sink_spread clk_pix 1] sink_count start_low start_mean start_high
set delayed 0
foreach iterm [array names sinks] {
  lassign $sinks($iterm) clock slow
  set early [expr {$start_high - $skew_target - $slow}]
  if {$clock eq "clk_pix" && $early > 0} {
    delay_pin $iterm [expr {int(ceil($early / $delay_unit))}]
    incr delayed
  }
}
set clock_rule [expr {[$block findNonDefaultRule clock_double] ne "NULL"}]
foreach net $delay_nets {
  if {$clock_rule} {
    assign_ndr -ndr clock_double -net $net
  }
}
puts "eco_kit: clk_pix at SS from $start_low to $start_high ps, $delayed sinks delayed by $delay_count cells"

# make the edits of each kind
set touched {}
set remap_count 0
set edits {}
set plans {}
set unknown {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $banned $name]} {
    continue
  }
  set kind [dict get $banned $name]
  switch $kind {
    slvt_sequential {
      # swap an SLVT register for its LVT twin of the same footprint
      set twin [lvt_twin $name]
      if {![$inst swapMaster [$db findMaster $twin]]} {
        error "eco_kit: cannot swap [$inst getName] to $twin"
      }
      dict incr edits "$name -> $twin"
    }
    weak_driver {
      # upsize a weak inverter or buffer to the smallest allowed one
      set target [driver_target $name]
      if {![$inst swapMaster [$db findMaster $target]]} {
        error "eco_kit: cannot swap [$inst getName] to $target"
      }
      dict incr edits "$name -> $target"
    }
    and_or_3 -
    series_stack {
      # remap a banned and-or cell into allowed cells
      if {![dict exists $plans $name]} {
        set plan [decompose $name [lindex [cell_function $name] 0]]
        dict set plans $name [list $plan [plan_cells $name $plan]]
      }
      lassign [dict get $plans $name] plan masters
      remap $inst $plan $masters
      dict incr edits "$name -> [join $masters " + "]"
    }
    default {
      dict incr unknown $kind
    }
  }
}
if {[dict size $unknown]} {
  error "eco_kit: no edit for the banned kinds [dict keys $unknown]"
}
dict for {edit count} $edits {
  puts [format "eco_kit: %6d x %s" $count $edit]
}
set edit_setup [worst_slack -corner slow -max]
set edit_hold [worst_slack -corner fast -min]

# Move the far half of one clock leaf's sinks to a copy of its driver,
# placed at their centroid and fed from the driver's input.
proc split_leaf {net} {
  global block split_count split_nets
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 2} {
    error "eco_kit: clock leaf [$net getName] has no driver or fewer than two sinks"
  }
  set box [$driver getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set ordered [lsort -integer -index 3 [lmap sink $sinks {
    lassign $sink iterm x y
    list $iterm $x $y [expr {abs($x - $x0) + abs($y - $y0)}]
  }]]
  set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
  set x [expr {round([::tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / double([llength $far]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / double([llength $far]))}]

  incr split_count
  set inst [$driver getInst]
  set copy [odb::dbInst_create $block [$inst getMaster] kit_clock_split_$split_count]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set leaf [odb::dbNet_create $block kit_clock_split_net_$split_count]
  $leaf setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $leaf
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  lappend split_nets [$leaf getName]
  return [llength $far]
}

# split the clock leaves whose far register pins see slow edges
# The raised wire capacitance takes the far registers of one leaf over the
# 60 ps of clock-pin slew at TT (62.5 ps at the start of run 28, 71.7 ps at
# SS). This session times SS and FF only, so a leaf is split where a register
# clock pin is over 60 ps at SS, which the same pins read as about 54 ps at TT.
set split_limit 60.0
set split_count 0
set split_nets {}
set slow_scene [list [sta::find_scene slow]]
set leaves {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew_scenes_string rise $slow_scene max 0 3], [$vertex slew_scenes_string fall $slow_scene max 0 3])}]
  if {$slew > $split_limit} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set leaves [$net getName] $net
  }
}
set split_sinks 0
dict for {name net} $leaves {
  incr split_sinks [split_leaf $net]
}
foreach net $split_nets {
  if {$clock_rule} {
    assign_ndr -ndr clock_double -net $net
  }
}
puts "eco_kit: [dict size $leaves] clock leaves over $split_limit ps at SS split, $split_sinks sinks moved: [dict keys $leaves]"

# repair slew, capacitance, setup and hold at SS and FF
# Keep 4 ps of hold at FF for the top's flat timing, as the block's ECO does.
repair_design
repair_timing -setup -setup_margin 5 -max_iterations 600 -verbose
repair_timing -hold -hold_margin 4 -verbose
set repair_setup [worst_slack -corner slow -max]
set repair_hold [worst_slack -corner fast -min]
measure_sinks
lassign [sink_spread clk_pix 1] sink_count repair_low repair_mean repair_high

# legalize the new and changed cells alone
# The cells that keep their places (eco_lock.tcl) are locked for the
# legalizer and placed again after it. The logic cells, named `_*_`, may
# move, and so may the clock tree's dummy loads (clkload*), which the ban on
# x1 inverters makes one site wider: both are in the sign-off's [frozen]
# except list. Any other cell that moves fails the stage here, ahead of the
# route, since the sign-off would fail it.
set logic {_*_}
set excepted {_*_ clkload*}
lassign [lock_kept_cells $block $places $logic] locked freed displaced
puts "eco_kit: [llength $locked] cells locked, [llength $freed] logic cells freed under wider cells, [llength $displaced] wider cells displaced"
detailed_placement -max_displacement {20 20}
unlock_cells $locked
check_placement -verbose
set moved [moved_kept_cells $block $places $excepted]
if {[llength $moved]} {
  write_db $eco_dir/6_kit_failed.odb
  error "eco_kit: [llength $moved] cells outside the frozen except list moved in legalization: [join [lrange $moved 0 19] {, }]"
}

# unroute every net whose pins changed or moved
set changed 0
set nets $touched
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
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
set unrouted 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco_kit: $changed cells changed, $unrouted nets unrouted"
global_route -end_incremental -congestion_report_file $reports/kit_congestion.rpt

# report the edits
set report [open $reports/kit_repair.txt w]
puts $report "kit update edits and repair on the start's derived parasitics, new nets without wires"
dict for {edit count} $edits {
  puts $report [format "%6d x %s" $count $edit]
}
puts $report [format "clk_pix sinks delayed %d, by %d BUFx2 (SS min %.1f max %.1f ps before)" $delayed $delay_count $start_low $start_high]
puts $report "clock leaves split [dict size $leaves], $split_sinks sinks moved to copies of their drivers: [dict keys $leaves]"
puts $report [format "clk_pix at SS after repair: min %.1f mean %.1f max %.1f, skew %.1f ps" \
  $repair_low $repair_mean $repair_high [expr {$repair_high - $repair_low}]]
puts $report [format "%-24s %8s %8s %8s" "" start edits repair]
puts $report [format "%-24s %8.1f %8.1f %8.1f" "setup WNS at SS (ps)" $start_setup $edit_setup $repair_setup]
puts $report [format "%-24s %8.1f %8.1f %8.1f" "hold WNS at FF (ps)" $start_hold $edit_hold $repair_hold]
puts $report "cells changed $changed, nets unrouted $unrouted"
puts $report "cells locked in legalization [llength $locked], logic cells freed under wider cells [llength $freed], wider cells displaced [llength $displaced]: $displaced"
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report

write_db $eco_dir/6_kit_repaired.odb
