# DMS timing model read back in a wrapper

set corner $::env(VIEWS_CORNER)
set out [open $::env(VIEWS_OUT) w]
fconfigure $out -buffering line

# read the late and early models and link them under a wrapper
# OpenSTA takes the early model's arcs for the min paths.
read_liberty -max $::env(VIEWS_LIBERTY)
read_liberty -min $::env(VIEWS_LIBERTY_EARLY)
set cells {}
foreach library [get_libs *] {
  if {[get_property $library filename] eq $::env(VIEWS_LIBERTY)} {
    set cells [get_lib_cells -quiet [get_name $library]/dms]
  }
}
if {[llength $cells] != 1} {
  error "views: [llength $cells] cells named dms in $::env(VIEWS_LIBERTY)"
}
puts $out "library\t[get_name [get_property $cells library]]"
read_verilog $::env(VIEWS_TOP)
link_design dms_top

# list the model's ports
# Bus names come with their bits, so a name that has bits is left out.
set names {}
foreach pin [get_lib_pins -of_objects $cells] {
  dict set names [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $names {
  if {[llength [dict filter $names key "$name\\\[*"]] == 0} {
    puts $out "pin\t$name\t$direction"
  }
}

# read the port budgets from the func constraints
# The SDC runs in a child interpreter whose commands only record, so the
# budgets are taken exactly as written for this corner.
set budget [interp create]
foreach direction {input output} {
  $budget eval [list set ${direction}_names [lmap port [get_ports -filter "direction == $direction" *] { get_full_name $port }]]
}
$budget eval [list set ::SIGNOFF_ROLE $corner]
$budget eval {
  set records {}
  proc record {args} { lappend ::records $args }
  proc unknown {args} { error "views: constraint command [lindex $args 0] is not known to the budget reader" }
  rename source read_file
  proc source {file} {
    if {![string match /opt/signoff/* $file]} {
      read_file $file
    }
  }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc get_clocks {names} { return [lmap name $names { string cat @ $name }] }
  proc all_clocks {} { return [lsort -unique [lmap entry $::records { if {[lindex $entry 0] eq "clock"} { lindex $entry 1 } else continue }]] }
  set port_names [concat $input_names $output_names]
  proc all_inputs {} { return $::input_names }
  proc all_outputs {} { return $::output_names }
  proc get_lib_cells {args} { return {} }
  proc get_fanout {args} { return stitched }
  proc get_ports {patterns} {
    set found {}
    foreach pattern $patterns {
      set matched [lsearch -all -inline -exact $::port_names $pattern]
      if {![llength $matched]} {
        set matched [lsearch -all -inline -glob $::port_names [string map {[ \\[ ] \\]} $pattern]]
      }
      if {![llength $matched]} { error "views: no port matches $pattern" }
      lappend found {*}$matched
    }
    return $found
  }
  proc create_clock {args} {
    set options [lrange $args 0 end-1]
    record clock [dict get $options -name] [dict get $options -period] [lindex $args end]
  }
  proc set_clock_uncertainty {side value clocks} { foreach clock $clocks { record uncertainty $clock $side $value } }
  proc port_delay {kind args} {
    set clock ""
    set sides {-max -min}
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -clock { set clock [lindex $args [incr index]] }
        -reference_pin { incr index }
        -max - -min { set sides [list $word] }
        -add_delay {}
        default { lappend values $word }
      }
    }
    lassign $values value ports
    foreach port $ports { foreach side $sides { record $kind $port $clock [string range $side 1 end] $value } }
  }
  proc set_input_delay {args} { port_delay input {*}$args }
  proc set_output_delay {args} { port_delay output {*}$args }
  proc set_false_path {args} {
    set side both
    if {"-setup" in $args} { set side max }
    if {"-hold" in $args} { set side min }
    set from [lindex $args [expr {[lsearch $args -from] + 1}]]
    foreach port [lsearch -all -inline -not $from @*] { record false $port $side }
  }
  proc set_max_delay {args} {
    set from [lindex $args [expr {[lsearch $args -from] + 1}]]
    foreach port [lsearch -all -inline -not $from @*] { record bound $port }
  }
  proc set_case_analysis {value ports} { foreach port $ports { record case $port $value } }
  proc set_load {value ports} { foreach port $ports { record load $port $value } }
  proc set_driving_cell {args} {}
  proc set_timing_derate {args} {}
}
$budget eval [list source constraints/func.sdc]
set records [$budget eval {set records}]
interp delete $budget

# read the budgets' reference arrivals
set mean {}
set file [open $::env(VIEWS_PORTS)]
foreach line [split [read $file] \n] {
  if {[regexp {^# mean_arrival (\S+) (\S+)} $line -> clock value]} {
    dict set mean $clock $value
    puts $out "mean\t$clock\t$value"
  }
}
close $file

# create the clocks as the budgets have them
# The wrapper's clock ports stand for the block's, so propagated clocks put
# the block's registers at its own insertion, and the budgets move by the
# mean arrival of their clock.
foreach entry $records {
  switch -- [lindex $entry 0] {
    clock {
      lassign $entry kind clock period port
      create_clock -name $clock -period $period [get_ports $port]
      puts $out "clock\t$clock\t$period\t$port"
    }
    uncertainty {
      lassign $entry kind clock side value
      set_clock_uncertainty $side $value [get_clocks $clock]
      puts $out "uncertainty\t$clock\t[string range $side 1 end]\t$value"
    }
  }
}
set_propagated_clock [all_clocks]

# set the port budgets in the wrapper
# A port under set_max_delay (the resets) keeps only that bound, which the
# wrapper does not repeat, so its model arc is reported but not timed here.
set bound [lmap entry $records { if {[lindex $entry 0] eq "bound"} { lindex $entry 1 } else continue }]
set clock_of {}
foreach entry $records {
  set kind [lindex $entry 0]
  switch -- $kind {
    input - output {
      lassign $entry kind port clock side value
      if {$port in $bound} {
        continue
      }
      if {![dict exists $mean $clock]} {
        error "views: no mean arrival of $clock recorded"
      }
      set shift [dict get $mean $clock]
      set delay [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
      set_${kind}_delay -clock $clock -$side -add_delay $delay [get_ports $port]
      dict set clock_of $port $clock
      puts $out "budget\t$port\t$kind\t$clock\t$side\t$value"
    }
    false {
      lassign $entry kind port side
      if {$side eq "both"} {
        set_false_path -from [get_ports $port]
      } else {
        set_false_path -[dict get {max setup min hold} $side] -from [get_ports $port]
      }
      puts $out "false\t$port\t$side"
    }
    bound - case - load {
      set port [lindex $entry 1]
      if {$kind eq "case"} {
        set_case_analysis [lindex $entry 2] [get_ports $port]
      } elseif {$kind eq "load"} {
        set_load [lindex $entry 2] [get_ports $port]
      }
      puts $out [join $entry \t]
    }
  }
}

# list the model arcs at each port
foreach edge [join [get_timing_edges -of_objects [get_cells u_dms]]] {
  set from [lindex [split [get_full_name [$edge from_pin]] /] end]
  set to [lindex [split [get_full_name [$edge to_pin]] /] end]
  set role [string map {{ } _} [string tolower [$edge role]]]
  puts $out [format "arc\t%s\t%s\t%s\t%.2f\t%.2f" $to $from $role \
    [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]]
}

# report each port's slack, and its clock to output at the budget's load
foreach port [get_ports *] {
  set name [get_full_name $port]
  set values {}
  foreach property {slack_max slack_min} {
    set value [get_property $port $property]
    lappend values [expr {$value eq "" || abs($value) > 1e20 ? "none" : [format %.2f $value]}]
  }
  puts $out "slack\t$name\t[join $values \t]"
  if {[get_property $port direction] eq "output" && [dict exists $clock_of $name]} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
      if {$path ne ""} {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts $out [format "output_arrival\t%s\t%s\t%.2f" $name $side $arrival]
      }
    }
  }
}
puts $out "done"
close $out
