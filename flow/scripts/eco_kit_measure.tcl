# Kit update figures

# Read the derived list of banned cells as a dict of cell name to kind.
proc banned_cells {path} {
  set banned {}
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
      continue
    }
    if {[llength $line] < 2 || ![string match *_ASAP7_75t_* [lindex $line 0]]} {
      error "$path:$number: cannot read '$line'"
    }
    dict set banned [lindex $line 0] [lindex $line 1]
  }
  close $file
  if {![dict size $banned]} {
    error "$path lists no banned cell"
  }
  return $banned
}

# Largest clock pin slew at one scene, in ps, and the pins over a limit.
proc clock_pin_slew {scene limit} {
  set worst 0.0
  set over 0
  set scenes [list [sta::find_scene $scene]]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  return [list $worst $over]
}

# Measure the loaded design and write one figure a line to path.
# The corners must be slow, fast and typical in that order, so that the
# columns of measure_sinks are SS, FF and TT.
proc kit_figures {path banned} {
  global sinks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set figures {}

  # count banned cells by kind, cells and area
  foreach kind [lsort -unique [dict values $banned]] {
    dict set figures banned_$kind 0
  }
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $banned $name]} {
      dict incr figures banned_[dict get $banned $name]
    }
    if {![$master isBlock] && ![string match FILLER* $name] && ![string match TAPCELL* $name]} {
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  dict set figures cells $cells
  dict set figures cell_area_um2 [format %.1f $area]

  # measure both clock trees
  measure_sinks
  foreach clock {clk_pix clk_cfg} {
    foreach {corner column} {ss 1 ff 2} {
      lassign [sink_spread $clock $column] count low mean high
      dict set figures ${clock}_${corner}_sinks $count
      dict set figures ${clock}_${corner}_insertion_min_ps [format %.1f $low]
      dict set figures ${clock}_${corner}_insertion_mean_ps [format %.1f $mean]
      dict set figures ${clock}_${corner}_insertion_max_ps [format %.1f $high]
      dict set figures ${clock}_${corner}_skew_ps [format %.1f [expr {$high - $low}]]
    }
  }
  foreach {scene corner} {typical tt slow ss} {
    lassign [clock_pin_slew $scene 60.0] worst over
    dict set figures clock_pin_slew_${corner}_ps [format %.1f $worst]
    dict set figures clock_pins_over_60ps_$corner $over
  }

  # take slack and electrical misses
  foreach {corner name} {slow ss fast ff} {
    dict set figures setup_wns_${name}_ps [format %.1f [worst_slack -corner $corner -max]]
    dict set figures setup_tns_${name}_ps [format %.1f [total_negative_slack -corner $corner -max]]
    dict set figures hold_wns_${name}_ps [format %.1f [worst_slack -corner $corner -min]]
    dict set figures hold_tns_${name}_ps [format %.1f [total_negative_slack -corner $corner -min]]
  }
  dict set figures setup_endpoints_failing [sta::endpoint_violation_count max]
  dict set figures hold_endpoints_failing [sta::endpoint_violation_count min]
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]

  set file [open $path w]
  dict for {name value} $figures {
    puts $file "$name $value"
  }
  close $file
  return $figures
}

# Read a figure file back as a dict.
proc read_figures {path} {
  set file [open $path]
  set figures {}
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  return $figures
}
