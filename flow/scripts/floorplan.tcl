# DMS floorplan

source flow/scripts/libraries.tcl
read_db $::env(FLOW_DIR)/results/1_synth.odb
read_sdc flow/dms.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measure the netlist
# Count each flop at the area of its scan twin, which replaces it before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour]} {
    set master [$db findMaster SDF${edge}x${drive}_$flavour]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# state the frozen outline
# The outline was fixed at the RTL freeze from that netlist's area (53.81% of
# the core), so a later synthesis cannot move the macros, pins or grid. The
# die adds a margin of 8 rows at the top and bottom and twice that at the sides.
set core_width 331.56
set core_height 165.78
set margin_y 2.16
set margin_x [expr {2.0 * $margin_y}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# find the line-store macros
# Each store's macros are numbered by the indices in their instance names, in order.
set stores {raw {} diff {} luma {} chroma {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(raw|diff|luma|chroma)_store} $name -> store]} {
    error "macro $name belongs to no line store"
  }
  set key ""
  foreach index [regexp -all -inline {[0-9]+} [regsub {^.*?_store} $name ""]] {
    append key [format %04d $index]
  }
  dict lappend stores $store [list $key $name]
}
foreach {store count} {raw 6 diff 8 luma 4 chroma 6} {
  set found [lsort -index 0 [dict get $stores $store]]
  if {[llength $found] != $count} {
    error "$store store has [llength $found] macros, not $count"
  }
  dict set stores $store [lmap entry $found {lindex $entry 1}]
}

# place the macros in mirrored pairs
# Each pair faces its pin edges across a 10 um channel, with clock, address and
# enable pins toward the center band. Pairs stand back to back, west to east in
# data-flow order, three against each side of the core. The spare width between
# the halves leaves a corridor of rows from the south-center pins to the logic.
set macro_width 16.72
set macro_height 42.0
set channel 10.0
set pair_width [expr {2 * $macro_width + $channel}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set corridor [expr {floor(($core_width - 6 * $pair_width) / 0.054) * 0.054}]
if {$corridor < 0} {
  error "the core is too narrow for six macro pairs"
}
set bands {
  north {R180 MX} {{raw 0 1} {raw 4 5} {diff 2 3} {diff 6 7} {luma 2 3} {chroma 2 3}}
  south {MY R0} {{raw 2 3} {diff 0 1} {diff 4 5} {luma 0 1} {chroma 0 1} {chroma 4 5}}
}
set placed {}
foreach {band orients pairs} $bands {
  set y [expr {$band eq "north" ? $core_top - $macro_height : $core_bottom}]
  foreach pair $pairs column {0 1 2 3 4 5} {
    lassign $pair store west east
    set x [expr {$core_left + $column * $pair_width + ($column >= 3 ? $corridor : 0.0)}]
    foreach index [list $west $east] orient $orients {
      set name [lindex [dict get $stores $store] $index]
      place_macro -macro_name $name -location [list $x $y] -orientation $orient
      lappend placed [list $band $store $index $name $orient]
      set x [expr {$x + $macro_width + $channel}]
    }
  }
}

# fix the macros
foreach entry $placed {
  [$block findInst [lindex $entry 3]] setPlacementStatus FIRM
}

# block part of each pin channel
# The channels keep three quarters of their rows free for pin escape routes
# and for the hold buffers that the macro inputs need. The blockages are soft,
# since the legalizer takes a partial one as a hard one and then finds the
# channel rows and their taps off the rows.
set channel_density 25
foreach entry $placed {
  lassign $entry band store index name orient
  if {$orient ni {R180 MY}} {
    continue
  }
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + round($channel * $dbu)}] [$box yMax]]
  $blockage setMaxDensity $channel_density
  $blockage setSoft
}

# place the pins by edge
# Pixel ports face their neighbours at the middle of the logic band, and the
# clock, reset, register and scan pins sit together at the south center.
set die_center_x [expr {$die_width / 2.0}]
set band_center_y [expr {$die_height / 2.0}]
set groups {
  pixel_in  {s_axis_*}                          left   -15 15
  pixel_out {m_axis_*}                          right  -20 20
  register  {cfg_*}                             bottom -22 -4
  clocks    {clk_pix clk_cfg rst_pix_n rst_cfg_n} bottom -3 3
  scan      {scan_*}                            bottom 4 16
}
foreach {group patterns edge from to} $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set center [expr {$edge eq "bottom" ? $die_center_x : $band_center_y}]
  set_io_pin_constraint -pin_names $names \
    -region $edge:[expr {$center + $from}]-[expr {$center + $to}]
}
place_pins -hor_layers M4 -ver_layers M5

# route signals on M2 to M7
# M8 and M9 carry the power grid alone.
set_routing_layers -signal M2-M7 -clock M2-M7
$block setMinRoutingLayer [[[$db getTech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer M7] getRoutingLevel]

# cut the rows around the macros and insert well taps
# The rows stop 2 um short of each macro, which is the halo. A halo on the
# instance itself stalls the global placer's spreading, so none is set.
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# report and save
set report [open $::env(FLOW_DIR)/reports/floorplan.txt w]
puts $report [format "die                 %.3f x %.3f um" $die_width $die_height]
puts $report [format "core                %.3f x %.3f um" $core_width $core_height]
puts $report [format "cell area, scan     %.1f um2" $cell_area]
puts $report [format "macro area          %.1f um2" $macro_area]
puts $report [format "corridor            %.3f um" $corridor]
puts $report [format "utilization         %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach entry $placed {
  lassign $entry band store index name orient
  set box [[$block findInst $name] getBBox]
  puts $report [format "%-6s %-7s %d %-5s %8.3f %8.3f  %s" $band $store $index $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $name]
}
close $report
write_db $::env(FLOW_DIR)/2_floorplan.odb
