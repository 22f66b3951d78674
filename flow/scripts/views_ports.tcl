# DMS port figures against the clock pins

# Read a mode's constraints, with each driving cell and load recorded for the
# wrapper of a model. The driving cells are held back until apply_drivers.
proc read_constraints {sdc} {
  set ::views_drivers {}
  set ::views_loads {}
  rename set_driving_cell views_set_driving_cell
  rename set_load views_set_load
  proc set_driving_cell {args} {
    lappend ::views_drivers $args
  }
  proc set_load {args} {
    lappend ::views_loads $args
    views_set_load {*}$args
  }
  set failed [catch {read_sdc $sdc} message options]
  rename set_driving_cell {}
  rename set_load {}
  rename views_set_driving_cell set_driving_cell
  rename views_set_load set_load
  if {$failed} {
    return -options $options $message
  }
}

# Set the driving cells that the constraints gave, on the data ports alone or
# on every port.
proc apply_drivers {ports} {
  set data [all_inputs -no_clocks]
  foreach call $::views_drivers {
    set targets [lindex $call end]
    if {$ports eq "data"} {
      set targets [lmap port $targets { if {$port ni $data} continue; set port }]
    }
    if {[llength $targets]} {
      set_driving_cell {*}[lrange $call 0 end-1] $targets
    }
  }
}

# Write each driving cell and load as rows of port and options.
proc write_boundary {out} {
  foreach {kind calls} [list drive $::views_drivers load $::views_loads] {
    foreach call $calls {
      set options [lrange $call 0 end-1]
      foreach port [lindex $call end] {
        puts $out [join [list $kind [get_full_name $port] $options] \t]
      }
      set index [lsearch -exact $options -lib_cell]
      if {$kind eq "drive" && $index >= 0} {
        set cell [lindex [get_lib_cells */[lindex $options $index+1]] 0]
        puts $out [join [list library [get_property [get_property $cell library] filename]] \t]
      }
    }
  }
}

# Write a row for each clock, then each port figure in ps: setup and hold of
# the inputs, clock to output late and early, each by port, transition, clock
# and clock edge. The same procedure times the block and a model in a wrapper,
# so the two sides differ only in what they time.
proc port_figures {file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    set sources [lmap pin [$clock sources] { get_full_name $pin }]
    set times [lmap time [list [$clock period] [$clock time rise] [$clock time fall]] { format %.4f [ps $time] }]
    puts $out [join [list clock [get_name $clock] {*}$times {*}$sources] \t]
  }
  if {[info exists ::views_drivers]} {
    write_boundary $out
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # take the clock to output from the arrivals at each output
  # Paths that start at an input port are listed apart, since a model arc
  # from a clock pin cannot stand for them.
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach {side kind} {max late min early} {
        set worst {}
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[string match "* Filter *" $tag] || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock edge]} {
            continue
          }
          if {[string match "* input *" $tag]} {
            puts $out [join [list through $name $rf $clock] \t]
            continue
          }
          set launch [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
          set value [ps [expr {[$path arrival] - $launch}]]
          set key [list $clock $edge]
          if {![dict exists $worst $key] || ($side eq "max" ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
            dict set worst $key $value
          }
        }
        $paths finish
        dict for {key value} $worst {
          puts $out [join [list figure $name $kind $rf {*}$key [format %.4f $value]] \t]
        }
      }
    }
  }

  # take the setup and hold of each input over every endpoint that it reaches
  # A figure counts from the port's own arrival, so that an input delay of
  # either side drops out, and from the capture edge at the clock port.
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {side kind} {max setup min hold} {
        set worst {}
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 \
                       -endpoint_path_count 1] {
          if {[$end is_output_delay]} {
            puts $out [join [list through $name $rf [get_full_name [$end pin]]] \t]
            continue
          }
          set edge [$end target_clk_edge]
          if {$edge eq "NULL" || ![$end is_check] && ![$end is_path_delay]} {
            error "views: path from $name to [get_full_name [$end pin]] has no clocked check"
          }
          set data [$end path]
          set delay [expr {[$data arrival] - [[$data start_path] arrival]}]
          set clock_delay [$end target_clk_delay]
          set value [ps [expr {$kind eq "setup" ? $delay - $clock_delay + [$end margin] : $clock_delay + [$end margin] - $delay}]]
          set key [list [get_name [$edge clock]] [$edge transition]]
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
        dict for {key value} $worst {
          puts $out [join [list figure $name $kind $rf {*}$key [format %.4f $value]] \t]
        }
      }
    }
  }
  puts $out done
  close $out
}

# Convert seconds to the session's time unit.
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}
