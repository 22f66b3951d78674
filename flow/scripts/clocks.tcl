# Clock latency measures

# Name the enables of the clock gates above a clock net, through buffers and
# inverters, nearest first, or return an empty string for an ungated net.
# Copies of one gate share its enable, so they give the same name.
proc clock_gate {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set enable [[[$driver findITerm ENA] getNet] getName]
      return [string trimright "$enable [clock_gate [[$driver findITerm CLK] getNet]]"]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Map each register and macro to the clock gate above its clock pin.
proc gating {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst findITerm clk]
    } elseif {[string match SDF* [$master getName]]} {
      set pin [$inst findITerm CLK]
    } else {
      continue
    }
    set net [$pin getNet]
    if {![info exists gates($net)]} {
      set gates($net) [clock_gate $net]
    }
    dict set found [$inst getName] $gates($net)
  }
  return $found
}

# Measure every sink's latency at each corner of view_corners, in ps, as the
# mean of its early and late rising arrival. Fills sinks(iterm) with
# {clock slow fast ...} in the order of view_corners.
proc measure_sinks {} {
  global sinks view_corners
  array unset sinks
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set times {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        lassign $key clock corner edge
        if {$edge eq "rise"} {
          dict lappend times $corner [expr {$time * 1e12}]
        }
      }
    }
    set entry [list $clock]
    foreach corner [dict keys $view_corners] {
      if {![dict exists $times $corner]} {
        break
      }
      lappend entry [expr {[tcl::mathop::+ {*}[dict get $times $corner]] / [llength [dict get $times $corner]]}]
    }
    if {[llength $entry] == [dict size $view_corners] + 1} {
      set sinks($iterm) $entry
    }
  }
}

# Summarise the sinks of one clock at one corner (a column of sinks), macros
# included, as {count min mean max}.
proc sink_spread {clock column} {
  global sinks
  set values {}
  foreach iterm [array names sinks] {
    if {[lindex $sinks($iterm) 0] eq $clock} {
      lappend values [lindex $sinks($iterm) $column]
    }
  }
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

# Find the registers on port paths of each clock, as a dict of iterms.
proc port_registers {} {
  set found {}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_pix clk_cfg scan_en}} {
      lappend inputs $port
    }
  }
  foreach instance [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set inst [sta::sta_to_db_inst $instance]
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      dict set found [$inst findITerm CLK] 1
    }
  }
  return $found
}

# Mean register latency of a clock at a corner (a column of sinks), macros aside.
proc register_mean {clock column} {
  global sinks
  set total 0.0
  set count 0
  foreach iterm [array names sinks] {
    if {[lindex $sinks($iterm) 0] eq $clock && ![[[$iterm getInst] getMaster] isBlock]} {
      set total [expr {$total + [lindex $sinks($iterm) $column]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Write the insertion, skew and port register offsets of both clocks at
# every corner, from the last measure_sinks.
proc clock_summary {report facing} {
  global sinks view_corners
  set columns {}
  set column 0
  foreach process [dict values $view_corners] {
    lappend columns $process [incr column]
  }
  foreach clock {clk_pix clk_cfg} {
    foreach {corner column} $columns {
      lassign [sink_spread $clock $column] count low mean high
      puts $report [format "%-8s %s  %5d sinks  insertion min %6.1f mean %6.1f max %6.1f  skew %5.1f ps" \
        $clock $corner $count $low $mean $high [expr {$high - $low}]]
    }
  }
  foreach clock {clk_pix clk_cfg} {
    foreach {corner column} $columns {
      set mean [register_mean $clock $column]
      set worst 0.0
      set count 0
      set name ""
      dict for {iterm unused} $facing {
        if {[info exists sinks($iterm)] && [lindex $sinks($iterm) 0] eq $clock} {
          incr count
          set off [expr {[lindex $sinks($iterm) $column] - $mean}]
          if {abs($off) > abs($worst)} {
            set worst $off
            set name [[$iterm getInst] getName]
          }
        }
      }
      puts $report [format "%-8s %s  %4d port registers, register mean %6.1f ps, worst %+6.1f ps %s" \
        $clock $corner $count $mean $worst $name]
    }
  }
}
