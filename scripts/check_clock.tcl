# clk_pix clock tree check

fconfigure stdout -buffering line

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    error "check_clock: $name is not set"
  }
  return $default
}

set database [setting CLOCK_DB required]
set corner [string toupper [setting CLOCK_CORNER required]]
set spef [setting CLOCK_SPEF ""]
set insertion_limit [setting CLOCK_INSERTION_LIMIT_PS 350]
set skew_limit [setting CLOCK_SKEW_LIMIT_PS 80]
set port_limit [setting CLOCK_PORT_LIMIT_PS 30]
set mean_floor [setting CLOCK_MEAN_FLOOR_PS 280]
set slew_limit [setting CLOCK_SLEW_LIMIT_PS 60]
set plant [setting CLOCK_PLANT_SLOW_MACRO ""]
set insertion_target 300
set skew_target 60
set port_target 15
set clock_name clk_pix
set prefix "check_clock: $corner"

if {$corner ni {SS FF TT}} {
  error "check_clock: corner $corner is not SS, FF or TT"
}
foreach file [list $database constraints/func.sdc {*}$spef] {
  if {![file readable $file]} {
    error "check_clock: cannot read $file"
  }
}
set start [clock seconds]
puts "$prefix: $database, constraints/func.sdc"

# read every Vt flavour at the corner
# flow/scripts/libraries.tcl reads SS alone, so its list is repeated here with
# the corner in the names. The newest issue of a library is taken where the kit
# has two.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      error "check_clock: no $group $vt Liberty at $corner in $lib_dir"
    }
    read_liberty [lindex $found end]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# read the design and its parasitics
read_db $database
read_sdc constraints/func.sdc
if {$spef ne ""} {
  read_spef $spef
  puts "$prefix: parasitics from $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "$prefix: parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# plant a slow macro clock pin
# Only the check's bad-input case sets this: 150 fF on one macro's clock net
# must take that pin over the slew limit.
if {$plant ne ""} {
  set planted {}
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name [$pin instance]] eq $plant} {
      lappend planted $pin
    }
  }
  if {[llength $planted] != 1} {
    error "check_clock: no macro clock pin of $plant to plant"
  }
  set_load 150 [get_nets -of_objects $planted]
  puts "$prefix: planted 150 fF on the clock net of $plant/clk"
}
worst_slack -max
puts "$prefix: design read and timed in [expr {[clock seconds] - $start}] s"

# latency of the rising clock edge at a clock pin, in ps
# The mean of the early and late arrival is taken, so the SDC's derates cancel.
set half_period [expr {[sta::time_ui_sta [get_property [get_clocks $clock_name] period]] / 2.0}]
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      error "check_clock: no clock arrival at [get_full_name $pin]"
    }
    if {![regexp {(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock edge mode] || $clock ne $::clock_name} {
      error "check_clock: [get_full_name $pin] is not reached by $::clock_name (tag [$path tag])"
    }
    if {$mode ne "prop"} {
      error "check_clock: $::clock_name is ideal at [get_full_name $pin]"
    }
    set time [$path arrival]
    if {$edge eq "v"} {
      set time [expr {$time - $::half_period}]
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e12}]
}

# sinks: every clk_pix register and macro clock pin
# ASAP7 clock gates are part of the tree, not its sinks.
set sink_latency [dict create]
set register_latency [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {[string match ICG* $cell]} {
    continue
  }
  set name [get_full_name [$pin instance]]
  set value [latency $pin]
  dict set sink_latency $name $value
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict set register_latency $name $value
  }
}
if {[dict size $register_latency] == 0} {
  error "check_clock: $clock_name reaches no register"
}

set values [dict values $sink_latency]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set register_mean [expr {[tcl::mathop::+ {*}[dict values $register_latency]] / [dict size $register_latency]}]
set macros [expr {[dict size $sink_latency] - [dict size $register_latency]}]
puts [format "%s: %d sinks of %s (%d registers, %d macro clock pins)" $prefix \
  [dict size $sink_latency] $clock_name [dict size $register_latency] $macros]

# registers on the pixel port paths
set inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}]
set outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set port_registers [dict create]
set facing [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
foreach instance $facing {
  set name [get_full_name $instance]
  if {[dict exists $register_latency $name]} {
    dict set port_registers $name [expr {[dict get $register_latency $name] - $register_mean}]
  }
}
if {[dict size $port_registers] == 0} {
  error "check_clock: no $clock_name register found on the pixel port paths"
}

# judge a figure against its limit
proc judge {what value limit target} {
  set verdict [expr {$limit eq "" || $value <= $limit ? "ok  " : "FAIL"}]
  set bound [expr {$limit eq "" ? "no limit" : [format "limit %g" $limit]}]
  if {$target ne ""} {
    append bound [format ", target %g" $target]
  }
  puts [format "%s: %s %-46s %7.1f ps (%s)" $::prefix $verdict $what $value $bound]
  return [expr {$verdict eq "FAIL"}]
}

# insertion delay and skew
# The insertion delay is bounded at SS alone.
set failed 0
puts [format "%s:      insertion over all sinks                       min %.1f, mean %.1f, max %.1f ps" \
  $prefix $low $mean $high]
if {$corner eq "SS"} {
  incr failed [judge "insertion delay, largest" $high $insertion_limit $insertion_target]
} else {
  judge "insertion delay, largest" $high "" ""
}
if {$corner eq "TT"} {
  judge "skew, largest less smallest" [expr {$high - $low}] "" ""
} else {
  incr failed [judge "skew, largest less smallest" [expr {$high - $low}] $skew_limit $skew_target]
}

# register mean against the floor that the SDC's neighbour offset assumes
if {$corner eq "SS"} {
  set short [expr {$mean_floor - $register_mean}]
  incr failed [judge "register mean arrival below $mean_floor ps" [expr {max(0.0, $short)}] 0 ""]
}

# port registers against the register mean
set ranked [lsort -real -decreasing -stride 2 -index 1 [dict map {name offset} $port_registers {expr {abs($offset)}}]]
set worst [lindex $ranked 1]
set beyond_target 0
dict for {name offset} $port_registers {
  if {abs($offset) > $port_target} {
    incr beyond_target
  }
}
puts [format "%s:      %d port registers, register mean %.1f ps, %d of them more than %g ps away" $prefix \
  [dict size $port_registers] $register_mean $beyond_target $port_target]
incr failed [judge "port register offset from the mean, largest" $worst $port_limit [expr {$corner eq "TT" ? "" : $port_target}]]
foreach {name distance} [lrange $ranked 0 19] {
  puts [format "%s:        %+7.1f ps  %s" $prefix [dict get $port_registers $name] $name]
}

# clock pin slew of every register, clock gate and macro
# The 60 ps limit holds at TT, where sign-off judges it. The other corners
# only report the figure.
set slews {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : ([string match ICG* $master] ? "gate" : "register")}]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "check_clock: no slew at [get_full_name $pin]"
  }
  lappend slews [list $slew [get_full_name $pin] $kind]
}
set slews [lsort -real -decreasing -index 0 $slews]
set macro_slews [lsearch -all -inline -index 2 $slews macro]
if {![llength $macro_slews]} {
  error "check_clock: no macro clock pin found"
}
set over [lmap entry $slews {expr {[lindex $entry 0] > $slew_limit ? $entry : [continue]}}]
puts [format "%s:      %d clock pins (%d macro), %d over %g ps, slowest macro %.1f ps %s" $prefix \
  [llength $slews] [llength $macro_slews] [llength $over] $slew_limit {*}[lrange [lindex $macro_slews 0] 0 1]]
if {$corner eq "TT"} {
  incr failed [judge "clock pin slew, largest" [lindex $slews 0 0] $slew_limit ""]
} else {
  judge "clock pin slew, largest" [lindex $slews 0 0] "" ""
}
foreach entry [lrange $over 0 19] {
  puts [format "%s:        over %6.1f ps  %s (%s)" $prefix {*}$entry]
}

puts "$prefix: [expr {$failed ? "FAIL" : "PASS"}] in [expr {[clock seconds] - $start}] s"
exit [expr {$failed ? 1 : 0}]
