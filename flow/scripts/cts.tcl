# DMS clock trees

source flow/scripts/corners.tcl
read_db $::env(FLOW_DIR)/6_stitch.odb
read_sdc flow/dms.sdc
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
set started [clock seconds]

# estimate clock wires as routed
# The platform's clock estimate of 51 ohm/um is about four times what the
# routed trees show. They run mostly on M6 and M7 at double spacing, and
# 12.5 ohm/um with 0.13 fF/um matched run 12's routed sinks at SS to -1.6 ps
# on average (7.1 ps standard deviation), where M5's values read 38 ps late.
set_wire_rc -clock -resistance 0.0125 -capacitance 0.13

# take the macros off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, so they join the register tree once it is built.
source flow/scripts/clocks.tcl
set gating_before [gating $block]

# The clock port above a clock net, through buffers, inverters and clock gates.
proc clock_port {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# Ungated leaves of clk_pix and clk_cfg share the clock gate key "", so the
# key also holds the clock port.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set key [list [clock_port [$pin getNet]] [clock_gate [$pin getNet]]]
    lappend macros [list $inst [[$pin getNet] getName] $key]
    $pin disconnect
  }
}

# Split a list of {x y iterm} in halves across its wider side until each
# part has at most size entries and spans at most span in either direction.
proc bisect {entries size span} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] == 1 || ([llength $entries] <= $size && max($wide, $tall) <= $span)} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] [bisect [lrange $sorted $half end] $size $span]]
}

# copy the clock gates down to the leaves
# Over 90% of the clk_pix registers sit behind 117 clock gates. Built as
# they stand, each gate heads a tree of its own below the root tree, which
# took the SS insertion to 400 ps. One copy of a gate for each group of at
# most 12 sinks within 25 um puts the gating at the leaves, where an ICGx2
# drives its group directly with about 50 ps of slew at SS.
set gate_size 12
set gate_copies 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] $inst
  }
}
foreach name [lsort [dict keys $gates]] {
  set inst [dict get $gates $name]
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set first 1
  foreach group [bisect $loads $gate_size [expr {25 * $dbu}]] {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$first} {
      $inst setLocation $x $y
      set first 0
      continue
    }
    incr gate_copies
    set copy [odb::dbInst_create $block [$inst getMaster] clock_gate_copy_$gate_copies]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clock_gate_copy_net_$gate_copies]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
puts "cts: $gate_copies clock gate copies"
detailed_placement -max_displacement {60 60}

# build the trees
# Only the root nets get a tree, with the gates and their copies as sinks
# clustered like the registers. SLVT buffers take about 13% off the tree's
# cell delays.
clock_tree_synthesis -clk_nets {clk_pix clk_cfg} \
  -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 30 -macro_clustering_max_diameter 60 \
  -repair_clock_nets -apply_ndr none

# remove the builder's delay buffers
# Its latency balancing delays the ungated and small gated branches past the
# largest gated ones, so the branches are balanced below instead.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the output net of a clock tree cell, or an empty string for a sink.
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[string match BUF* $master] || [string match INV* $master]} {
    set output [[$inst findITerm Y] getNet]
    return [expr {$output eq "NULL" ? "" : $output}]
  }
  return ""
}

# Find the clock port that reaches a sink's clock pin.
proc source_port {iterm} {
  set net [$iterm getNet]
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

# Latest SS latency of any sink below a clock net.
proc latest_below {net} {
  global sinks latest
  if {[info exists latest($net)]} {
    return $latest($net)
  }
  set worst -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[info exists sinks($iterm)]} {
      set worst [expr {max($worst, [lindex $sinks($iterm) 1])}]
    } elseif {[set output [tree_output [$iterm getInst]]] ne ""} {
      set worst [expr {max($worst, [latest_below $output])}]
    }
  }
  set latest($net) $worst
  return $worst
}

# Put a chain of buffers in front of one clock pin.
proc delay_pin {iterm count} {
  global block delay_count
  set net [$iterm getNet]
  set load [$iterm getInst]
  lassign [$load getLocation] x y
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    incr delay_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] clock_delay_$delay_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_delay_net_$delay_count]
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

# Delay each branch below a clock net by what its latest sink can take
# before it passes the target, from the root down, and each sink that is
# still early by its own buffers.
proc balance {net target shift} {
  global unit tolerance sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[info exists sinks($iterm)]} {
      set count [expr {min(int(floor(($target - [lindex $sinks($iterm) 1] - $shift - 2 * $tolerance) / $unit)), 12)}]
      if {$count > 0} {
        delay_pin $iterm $count
      }
      continue
    }
    if {[string match clock_macro_pin_* [[$iterm getInst] getName]]} {
      # delay a macro ahead of its pin driver, which must stay its only load
      set output [tree_output [$iterm getInst]]
      set count [expr {min(int(floor(($target - [latest_below $output] - $shift - 2 * $tolerance) / $unit)), 12)}]
      if {$count > 0} {
        delay_pin $iterm $count
      }
      continue
    }
    if {[set output [tree_output [$iterm getInst]]] eq "" || [latest_below $output] < -1e8} {
      continue
    }
    set room [expr {$target - [latest_below $output] - $shift}]
    set count [expr {min(int(floor(($room - $tolerance) / $unit)), 12)}]
    set added 0.0
    if {$count > 0} {
      delay_pin $iterm $count
      set added [expr {$count * $unit}]
    }
    balance $output $target [expr {$shift + $added}]
  }
}

# hang the macros on the register tree
# Each macro gets a BUFx12 of its own beside the nearest leaf buffer behind
# the same clock gate (none for the macros), driven from the net that feeds
# that leaf, so that it arrives with the leaf. Standing by the leaf, it drives
# the long wire to the macro itself, which beside the macro would load the
# upper tree with up to 60 um of wire for each macro.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [set output [tree_output $inst]] eq ""} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend leaves [list [clock_port $output] [clock_gate $output]] $inst
      break
    }
  }
}
set macro_drivers {}
foreach entry $macros {
  lassign $entry macro original key
  set pin [$macro findITerm clk]
  if {![dict exists $leaves $key]} {
    error "cts: no register leaf of clock [lindex $key 0] for [$macro getName]"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance 1e12
  foreach leaf [dict get $leaves $key] {
    lassign [$leaf getLocation] lx ly
    set here [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$here < $distance} {
      set distance $here
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] clock_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]]
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block [$buffer getName]_net]
  [$buffer findITerm Y] connect $net

  # drive the clock pin from beside it
  # The macro's clock pin loads its net with 25 fF at the far end of up to
  # 60 um of wire, which gave up to 132 ps of slew at the pin at SS. A buffer
  # just outside the halo, level with the pin, drives the pin alone, so the
  # long wire ends in one buffer input.
  set driver [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] clock_macro_pin_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]]
  set outline [$macro getBBox]
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set driver_x [expr {[$outline xMin] - round(2.5 * $dbu) - $width}]
  } else {
    set driver_x [expr {[$outline xMax] + round(2.5 * $dbu)}]
  }
  $driver setLocation $driver_x [expr {$y - $height / 2}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $net
  set pin_net [odb::dbNet_create $block [$driver getName]_net]
  [$driver findITerm Y] connect $pin_net
  $pin connect $pin_net
  lappend macro_drivers $driver
  if {[clock_port $pin_net] ne [lindex $key 0]} {
    error "cts: [$macro getName] hangs on [clock_port $pin_net], not on [lindex $key 0]"
  }
  set original [$block findNet $original]
  if {$original ne "NULL" && [llength [$original getITerms]] == 0 && [llength [$original getBTerms]] == 0} {
    odb::dbNet_destroy $original
  }
}
estimate_parasitics -placement

# Halve the loads of a clock net at the median of the longer side of their
# box, and give the half farther from the driver to a copy of the driver at
# its centroid, fed like the driver, so that both halves keep the same depth.
proc split_net {net} {
  global block split_count
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    return
  }
  set master [$driver getMaster]
  if {[string match BUF* [$master getName]]} {
    set pins {A}
    set output Y
  } elseif {[string match ICG* [$master getName]]} {
    set pins {CLK ENA SE}
    set output GCLK
  } else {
    return
  }
  # halve the loads across the longer side of their box
  # Taking the half farthest from the driver put loads from both sides of it
  # on one copy: in run 15 one such net ran from x = 17 um to x = 128 um and
  # gave u_pix_in.write_ptr[1] 65.6 ps of clock slew at TT.
  lassign [$driver getLocation] x y
  set ranked {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    lappend ranked [list 0 $iterm $lx $ly]
  }
  set xs [lsort -integer [lmap entry $ranked {lindex $entry 2}]]
  set ys [lsort -integer [lmap entry $ranked {lindex $entry 3}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 2 : 3}]
  set ranked [lsort -integer -index $axis $ranked]
  set middle [expr {[llength $ranked] / 2}]
  set low [lrange $ranked 0 [expr {$middle - 1}]]
  set high [lrange $ranked $middle end]
  # the copy takes the half whose centre lies farther from the driver
  set distances {}
  foreach half [list $low $high] {
    set sum 0
    foreach entry $half {
      lassign $entry unused iterm lx ly
      incr sum [expr {abs($lx - $x) + abs($ly - $y)}]
    }
    lappend distances [expr {$sum / double([llength $half])}]
  }
  set far [expr {[lindex $distances 1] >= [lindex $distances 0] ? $high : $low}]
  incr split_count
  set copy [odb::dbInst_create $block $master clock_split_$split_count]
  foreach pin $pins {
    [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
  }
  set part [odb::dbNet_create $block clock_split_net_$split_count]
  [$copy findITerm $output] connect $part
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry distance iterm lx ly
    $iterm disconnect
    $iterm connect $part
    incr sum_x $lx
    incr sum_y $ly
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
}

# split the widest clock nets
# Sign-off holds every clock pin to 60 ps of slew at TT. The widest clusters
# miss that by their wire alone, which slows them as much at TT as at SS, so
# each net with a clock pin over 50 ps at SS is split.
set split_count 0
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd max
  set slow_nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 50.0} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
      dict set slow_nets $net 1
    }
  }
  puts "cts: slew round $round, [dict size $slow_nets] clock nets with a pin over 50 ps"
  if {![dict size $slow_nets]} {
    break
  }
  dict for {net unused} $slow_nets {
    split_net $net
  }
  detailed_placement -max_displacement {60 60}
  estimate_parasitics -placement
}

# balance the branches
# One BUFx2 in front of a tree buffer adds about 20 ps at SS. Two rounds
# take up what the first one's estimate missed. The port budgets assume a
# clk_pix register mean of 280 ps or more at SS, so no branch is left below
# 290 ps unless its own latest sink holds it back.
set unit 20.0
set tolerance 10.0
set delay_count 0
set roots {}
foreach {port floor} {clk_pix 290.0 clk_cfg 0.0} {
  lappend roots $floor [[$block findBTerm $port] getNet]
}
for {set round 1} {$round <= 2} {incr round} {
  measure_sinks
  set ranked {}
  foreach iterm [array names sinks] {
    lappend ranked [list [lindex $sinks($iterm) 1] [[$iterm getInst] getName]]
  }
  puts "cts: latest sinks at SS [lrange [lsort -real -decreasing -index 0 $ranked] 0 4]"
  array unset latest
  foreach {floor net} $roots {
    balance $net [expr {max([latest_below $net], $floor)}] 0.0
  }
  estimate_parasitics -placement
  puts "cts: balancing round $round, $delay_count delay buffers so far"
}

# legalize the tree
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement
measure_sinks

# lift the clk_pix tree to the port budgets' mean
# The port budgets assume a clk_pix register mean of at least 280 ps at SS,
# where the neighbours' trees arrive near 340 ps, and the balanced tree can
# fall short of it. A buffer between the port and the root buffers adds the
# same latency to every sink, up to a mean of 285 ps.
set lifts 0
for {set round 1} {$round <= 3} {incr round} {
  set mean [register_mean clk_pix 1]
  puts [format "cts: clk_pix register mean %.1f ps at SS" $mean]
  if {$mean >= 285.0} {
    break
  }
  incr lifts
  set port_net [[$block findBTerm clk_pix] getNet]
  set pin_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] clock_lift_$lifts]
  set net [odb::dbNet_create $block clock_lift_net_$lifts]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  detailed_placement -max_displacement {60 60}
  estimate_parasitics -placement
  measure_sinks
}

# pull in the port registers
# Each one beyond 12 ps of its clock's register mean, at SS or FF, moves to the
# leaf net within 40 um behind the same clock gate whose other sinks sit
# nearest the mean, and if it is still early a BUFx2 goes in front of its
# clock pin.
set facing [port_registers]
for {set round 1} {$round <= 3} {incr round} {
  set means {}
  foreach clock {clk_pix clk_cfg} {
    dict set means $clock [list [register_mean $clock 1] [register_mean $clock 2]]
  }
  set leaf_means {}
  foreach iterm [array names sinks] {
    dict lappend leaf_means [$iterm getNet] [lrange $sinks($iterm) 0 2]
  }
  set moved 0
  dict for {iterm unused} $facing {
    if {![info exists sinks($iterm)]} {
      continue
    }
    lassign $sinks($iterm) clock slow fast
    lassign [dict get $means $clock] mean_slow mean_fast
    set off [expr {max(abs($slow - $mean_slow), abs($fast - $mean_fast))}]
    if {$off <= 12.0} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set gate [clock_gate [$iterm getNet]]
    set best [$iterm getNet]
    set best_off $off
    dict for {net entries} $leaf_means {
      if {$net eq [$iterm getNet] || [lindex $entries 0 0] ne $clock || [llength $entries] < 4} {
        continue
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > 40 * $::dbu || [clock_gate $net] ne $gate} {
        continue
      }
      set total_slow 0.0
      set total_fast 0.0
      foreach entry $entries {
        set total_slow [expr {$total_slow + [lindex $entry 1]}]
        set total_fast [expr {$total_fast + [lindex $entry 2]}]
      }
      set here [expr {max(abs($total_slow / [llength $entries] - $mean_slow), abs($total_fast / [llength $entries] - $mean_fast))}]
      if {$here < $best_off} {
        set best $net
        set best_off $here
      }
    }
    if {$best ne [$iterm getNet] && $best_off < $off - 3.0} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    } elseif {$slow < $mean_slow - 12.0} {
      delay_pin $iterm 1
      incr moved
    }
  }
  puts "cts: port register round $round, $moved changed"
  if {$moved == 0} {
    break
  }
  detailed_placement -max_displacement {60 60}
  estimate_parasitics -placement
  measure_sinks
}

# check that every sink kept its clock gates
# Timing repair leaves the clock nets alone, so the check runs ahead of it.
set moved {}
dict for {name gate} [gating $block] {
  if {![dict exists $gating_before $name] || [dict get $gating_before $name] ne $gate} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] sinks changed clock gate, [lindex $moved 0] first"
}

# rebuild the scan enable tree
# Each clock-gate copy joined the scan_en branch of its original, so those
# branches now reach hundreds of SE pins without a buffer. The tree is built
# again from the pin: a buffer for each group of at most 24 loads within
# 30 um, then one for each group of 12 of those, up to a trunk fed by a buffer
# at the pin. scan_en is static in both signed-off modes, so only slew and
# capacitance matter.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads {}
set enable_buffers {}
set queue [list $enable_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend enable_buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[string match INV* $master]} {
      error "scan_en reaches inverter [$inst getName]"
    } else {
      lassign [$inst getLocation] x y
      lappend enable_loads [list $x $y $iterm]
    }
  }
}
foreach entry $enable_loads {
  [lindex $entry 2] disconnect
}
foreach inst $enable_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set entries $enable_loads
set enable_count 0
foreach {size span master} {24 30 BUFx4f_ASAP7_75t_R 12 90 BUFx8_ASAP7_75t_R 12 400 BUFx12f_ASAP7_75t_R} {
  set next {}
  foreach group [bisect $entries $size [expr {$span * $dbu}]] {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    incr enable_count
    set buffer [odb::dbInst_create $block [$db findMaster $master] scan_enable_buffer_$enable_count]
    set net [odb::dbNet_create $block scan_enable_net_$enable_count]
    [$buffer findITerm Y] connect $net
    foreach entry $group {
      [lindex $entry 2] connect $net
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
  }
  set entries $next
  if {[llength $entries] == 1} {
    break
  }
}
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
incr enable_count
set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] scan_enable_buffer_$enable_count]
set net [odb::dbNet_create $block scan_enable_net_$enable_count]
[$buffer findITerm A] connect $enable_net
[$buffer findITerm Y] connect $net
foreach entry $entries {
  [lindex $entry 2] connect $net
}
$buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
$buffer setPlacementStatus PLACED
puts "cts: scan_en tree of $enable_count buffers for [llength $enable_loads] loads, [llength $enable_buffers] buffers removed"

# buffer the clock-gate enables
# Each copy also joined its original's enable net, which crossed the whole
# group unbuffered (388 ps of wire and 207 ps of gating setup at SS in one
# trial), so slew and capacitance are repaired before timing.
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {60 60}

# time against the built tree
# The port budgets follow the tree once clock_tree_built is set: sourcing the
# constraints again moves every port delay onto the register nearest the mean.
set ::clock_tree_built 1
source flow/dms.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# report the tree before repair
measure_sinks
set report [open $reports/cts.txt w]
puts $report "clock trees at SS and FF, placement parasitics, clock wires at 12.5 ohm/um and 0.13 fF/um"
foreach iterm [[[$block findBTerm clk_pix] getNet] getITerms] {
  set inst [$iterm getInst]
  puts $report [format "clk_pix port drives %s at (%.1f, %.1f) um" [$inst getName] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}
set core [$block getCoreArea]
puts $report [format "core center (%.1f, %.1f) um" \
  [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
puts $report "builder delay buffers removed [llength $delay_buffers], balancing buffers added $delay_count"
puts $report "before timing repair:"
clock_summary $report $facing
set ranked {}
foreach iterm [array names sinks] {
  if {[lindex $sinks($iterm) 0] eq "clk_pix"} {
    lappend ranked [list [format %.1f [lindex $sinks($iterm) 1]] [[$iterm getInst] getName]]
  }
}
set ranked [lsort -real -index 0 $ranked]
puts $report "earliest clk_pix sinks at SS: [lrange $ranked 0 4]"
puts $report "latest clk_pix sinks at SS: [lrange $ranked end-4 end]"
flush $report
set before_setup [worst_slack -max]
set before_tns [total_negative_slack -max]
set before_hold [worst_slack -min]

# repair setup and hold at SS and FF
# Setup repair is capped, since the misses that stay come from logic depth
# rather than placement and its last passes gain little. It keeps 8 ps in
# hand: in run 15 setup at SS fell from +2.8 ps here to -1.9 ps on the routed
# parasitics. Hold repair runs to the end with 5 ps to spare at FF; the
# global-route stage repairs hold again on its own parasitics, which come
# nearer the routed ones. Most hold buffers go on scan hops between leaves.
repair_timing -setup -setup_margin 8 -max_iterations 1500 -verbose
repair_timing -hold -hold_margin 5 -verbose
estimate_parasitics -placement

# repair slew and capacitance with 10% in hand
# In run 15 the clock-gate enable nets, repaired here to the 320 ps limit,
# read 325 to 343 ps at SS on the routed parasitics.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement {60 60}
check_placement -verbose
estimate_parasitics -placement

# mark every net of the trees as a clock net
# The router keeps clock nets to their own layers by this type, which the
# nets made by script lack.
set queue {}
foreach port {clk_pix clk_cfg} {
  lappend queue [[$block findBTerm $port] getNet]
}
set clock_nets 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  $net setSigType CLOCK
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} \
        && [set output [tree_output [$iterm getInst]]] ne ""} {
      lappend queue $output
    }
  }
}
puts "cts: $clock_nets clock nets"

# give the clock nets double spacing on M5 to M7
create_ndr -name clock_double -spacing {M2:M4 *1 M5:M7 *2} -width {M2:M7 *1}
assign_ndr -ndr clock_double -all_clocks

# report the tree and the timing after repair
measure_sinks
puts $report "after timing repair:"
clock_summary $report $facing

# report the macro clock pins
set macro_slews {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_slews [list [format %.1f [get_property $pin slew_max]] [$inst getName]]
  }
}
set macro_slews [lsort -real -decreasing -index 0 $macro_slews]
puts $report "[llength $macro_slews] macro clock pins, [llength $macro_drivers] pin drivers, slowest at SS [lrange $macro_slews 0 2]"
puts $report [format "setup WNS at SS  %8.1f ps (before repair %.1f)" [worst_slack -max] $before_setup]
puts $report [format "setup TNS at SS  %8.1f ps (before repair %.1f)" [total_negative_slack -max] $before_tns]
puts $report [format "hold WNS at FF   %8.1f ps (before repair %.1f)" [worst_slack -min] $before_hold]
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_hold.txt

write_db $::env(FLOW_DIR)/6_cts.odb
