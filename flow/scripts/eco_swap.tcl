# DMS last timing misses by threshold-flavour swaps on the routed ECO

# The timing ECO's route gives the nets it routes their real wires, which
# can move their slack by a few ps. A second repair would mean another
# incremental route of about two hours, since the router sweeps the whole
# block three times whatever is open (run 18). ASAP7's L, R and SL cells of
# one function and size share their outline and pin shapes, so a swap between
# flavours changes no wire. This stage swaps cells on the paths that miss
# hold to a slower flavour, and on the paths that miss setup to a faster one,
# one cell at a time, and keeps a swap only where the check's total miss
# shrinks and no worst slack of the three corners falls below zero or its
# old value. It cannot mend a scan hop whose only cells are the launching
# flop and an RVT hold buffer.
# The outline and pins of both masters are compared before each swap.

# The block's pass reads FLOW_DIR's routed ECO. The kit update's ECO runs the
# same pass with SWAP_IN, SWAP_SPEF, SWAP_RC, SWAP_OUT, SWAP_REPORT and
# SWAP_BANNED (its banned-cell list, which no swap may reach) set.
proc swap_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set view_corners {slow SS fast FF typical TT}
source flow/scripts/corners.tcl
set swap_in [swap_setting SWAP_IN $::env(FLOW_DIR)/6_eco.odb]
set swap_spef [swap_setting SWAP_SPEF $::env(FLOW_DIR)/6_eco.spef]
set swap_out [swap_setting SWAP_OUT $::env(FLOW_DIR)/6_eco_swap.odb]
set swap_report [swap_setting SWAP_REPORT $::env(FLOW_DIR)/reports/eco_swap.txt]
set barred $::env(FLOW_DONT_USE)
if {[set banned_file [swap_setting SWAP_BANNED ""]] ne ""} {
  source flow/scripts/eco_kit_measure.tcl
  set barred [concat $barred [dict keys [banned_cells $banned_file]]]
}
read_db $swap_in
set db [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

# time on the route's extraction of this database
# The SPEF is read again after the constraints, since OpenSTA times a load
# set after it wrongly until then.
source [swap_setting SWAP_RC $platform/setRC.tcl]
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $swap_spef
}
set ::clock_tree_built 1
read_sdc flow/dms.sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $swap_spef
}
set_dont_use $barred

# the worst setup and hold slack at each corner, in ps
proc slacks {} {
  global view_corners
  set result {}
  foreach corner [dict keys $view_corners] {
    dict set result $corner,max [expr {[worst_slack -corner $corner -max] * 1.0}]
    dict set result $corner,min [expr {[worst_slack -corner $corner -min] * 1.0}]
  }
  return $result
}

# The same cell in the next flavour, slower (toward R) or faster (toward SL),
# when the kit has it with the same outline and pins and it is not barred.
set slower {SL L L R}
set faster {R L L SL}
proc flavour_twin {master direction} {
  global db slower faster
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set map [expr {$direction eq "slower" ? $slower : $faster}]
  if {![dict exists $map $flavour]} {
    return ""
  }
  set twin [$db findMaster $stem[dict get $map $flavour]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet [$twin getName]]] == 0} {
    return ""
  }
  foreach pattern $::barred {
    if {[string match $pattern [$twin getName]]} {
      return ""
    }
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
      return ""
    }
  }
  return $twin
}

proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# the data cells of the worst paths to the missing endpoints of one check
proc path_cells {corner side limit} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 50 \
      -endpoint_path_count 1 -slack_max $limit] {
    set points [get_property $path_end points]
    # the endpoint's own cell and the launching register stay as they are
    foreach point [lrange $points 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [$inst isCore] && [lsearch -exact $cells $inst] < 0 &&
          ![string match SDF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# the total negative slack of one check, in ps
proc total_miss {target} {
  lassign [split $target ,] corner side
  return [expr {[total_negative_slack -corner $corner -$side] * 1.0}]
}

# A swap holds when the total miss of its check shrank and no worst slack
# fell below both its old value and zero.
proc better {before after miss_before miss_after} {
  if {$miss_after <= $miss_before + 0.05} {
    return 0
  }
  dict for {key value} $before {
    if {[dict get $after $key] < min($value, 0.0) - 0.01} {
      return 0
    }
  }
  return 1
}

# Each round takes the worst check that still misses and that a swap has
# helped so far. A check that no swap helps is left, and the next one taken.
set before [slacks]
set swaps {}
set tried {}
set left {}
for {set round 0} {$round < 400} {incr round} {
  set now [slacks]
  set target ""
  set worst 0.0
  dict for {key value} $now {
    if {$value < $worst && $key ni $left} {
      set worst $value
      set target $key
    }
  }
  if {$target eq ""} {
    break
  }
  lassign [split $target ,] corner side
  set direction [expr {$side eq "min" ? "slower" : "faster"}]
  set made 0
  foreach inst [path_cells $corner $side 0.0] {
    if {[dict exists $tried [$inst getName],$direction]} {
      continue
    }
    dict set tried [$inst getName],$direction 1
    set master [$inst getMaster]
    set twin [flavour_twin $master $direction]
    if {$twin eq ""} {
      continue
    }
    set miss_before [total_miss $target]
    replace_cell [get_cells [$inst getName]] [$twin getName]
    set after [slacks]
    set miss_after [total_miss $target]
    if {[better $now $after $miss_before $miss_after]} {
      lappend swaps [format "%s %s -> %s (%s %s: WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps)" [$inst getName] [$master getName] \
        [$twin getName] $corner $side [dict get $now $target] [dict get $after $target] $miss_before $miss_after]
      puts "eco_swap: [lindex $swaps end]"
      set made 1
      break
    }
    replace_cell [get_cells [$inst getName]] [$master getName]
  }
  if {!$made} {
    puts "eco_swap: no swap helps $corner $side at [format %.1f $worst] ps"
    lappend left $target
  }
}
set after [slacks]

set report [open $swap_report w]
puts $report "threshold-flavour swaps on $swap_in, $swap_spef, flow/dms.sdc"
puts $report [format "%-22s %8s %8s" check before after]
dict for {key value} $before {
  lassign [split $key ,] corner side
  puts $report [format "%-22s %8.1f %8.1f" "[dict get $view_corners $corner] [expr {$side eq "max" ? "setup" : "hold"}] WNS (ps)" \
    $value [dict get $after $key]]
}
puts $report "swaps [llength $swaps]"
foreach target $left {
  lassign [split $target ,] corner side
  puts $report "no swap helps [dict get $view_corners $corner] [expr {$side eq "max" ? "setup" : "hold"}]"
}
foreach line $swaps {
  puts $report "  $line"
}
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report
write_db $swap_out
