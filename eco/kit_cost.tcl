# Kit update cost on a routed database

fconfigure stdout -buffering line

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting KIT_COST_DB build/flow/6_final.odb]
set kit_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set derived_rules [setting KIT_DIR build/kit]/rcx_patterns.rules
set out [setting KIT_COST_DIR build/kit_cost]
set passes [setting KIT_COST_PASSES {kit derived}]
foreach file [list $database $kit_rules $derived_rules] {
  if {![file readable $file]} {
    error "kit_cost: cannot read $file"
  }
}
file mkdir $out
set started [clock seconds]

# read the views and the routed design
set view_corners {slow SS fast FF typical TT}
source flow/scripts/corners.tcl
read_db $database
source flow/scripts/clocks.tcl
puts "kit_cost: $database read in [expr {[clock seconds] - $started}] s"

# Extract with one rules file and measure clk_pix and the slack at every
# corner. Returns a dict of figures in ps.
proc measure {name rules} {
  global out view_corners started constraints_read
  extract_parasitics -ext_model_file $rules
  write_spef $out/$name.spef
  foreach corner [dict keys $view_corners] {
    read_spef -corner $corner $out/$name.spef
  }

  # The SPEF is read again after the constraints, as in the final stage,
  # since OpenSTA times a load set after it wrongly until then. The port
  # budgets keep the reference registers that the SDC picks on the first
  # pass's parasitics.
  if {!$constraints_read} {
    set constraints_read 1
    set ::clock_tree_built 1
    read_sdc flow/dms.sdc
    set_propagated_clock [all_clocks]
    foreach corner [dict keys $view_corners] {
      read_spef -corner $corner $out/$name.spef
    }
  }
  puts "kit_cost: $name parasitics from $rules in [expr {[clock seconds] - $started}] s"

  # insertion delay, skew and clock pin slew
  measure_sinks
  set figures {}
  set column 0
  set pins [all_registers -clock clk_pix -clock_pins]
  dict for {corner process} $view_corners {
    lassign [sink_spread clk_pix [incr column]] count low mean high
    dict set figures $process sinks $count
    dict set figures $process min $low
    dict set figures $process mean $mean
    dict set figures $process max $high
    dict set figures $process skew [expr {$high - $low}]
    set scene [list [sta::find_scene $corner]]
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    dict set figures $process slew $worst
    dict set figures $process slew_pin $worst_pin
  }

  # slack
  dict set figures SS setup_wns [worst_slack -corner slow -max]
  dict set figures SS setup_tns [total_negative_slack -corner slow -max]
  dict set figures FF hold_wns [worst_slack -corner fast -min]
  dict set figures FF hold_tns [total_negative_slack -corner fast -min]
  puts "kit_cost: $name measured in [expr {[clock seconds] - $started}] s"
  return $figures
}

set constraints_read 0
foreach pass $passes {
  set results($pass) [measure $pass [dict get [list kit $kit_rules derived $derived_rules] $pass]]
}

# table of both passes
set report [open $out/kit_cost.txt w]
puts $report "kit update cost on $database, clk_pix over all sinks, macro clock pins included"
puts $report "clock pin slew: the largest rise or fall slew at a clk_pix register or macro clock pin"
puts $report "extraction rules: kit $kit_rules, derived $derived_rules"
puts $report "constraints flow/dms.sdc with the built tree, corners of flow/scripts/corners.tcl (slow SS, fast FF, typical TT)"
puts $report ""
set header [format "%-6s %-30s" corner figure]
foreach pass $passes {
  append header [format " %10s" $pass]
}
if {[llength $passes] == 2} {
  append header [format " %10s" change]
}
puts $report $header
set rows {}
foreach process {SS FF TT} {
  lappend rows [list $process max "insertion max, ps"] [list $process mean "insertion mean, ps"] \
    [list $process min "insertion min, ps"] [list $process skew "skew, ps"] [list $process slew "clk_pix clock pin slew, ps"]
}
lappend rows {SS setup_wns "setup WNS, ps"} {SS setup_tns "setup TNS, ps"} {FF hold_wns "hold WNS, ps"} {FF hold_tns "hold TNS, ps"}
foreach row $rows {
  lassign $row process key label
  set line [format "%-6s %-30s" $process $label]
  set values {}
  foreach pass $passes {
    lappend values [dict get $results($pass) $process $key]
    append line [format " %10.1f" [lindex $values end]]
  }
  if {[llength $values] == 2} {
    append line [format " %+10.1f" [expr {[lindex $values 1] - [lindex $values 0]}]]
  }
  puts $report $line
}
puts $report ""
foreach pass $passes {
  foreach process {SS FF TT} {
    puts $report [format "%-8s %s  %d sinks, worst clock pin slew at %s" $pass $process \
      [dict get $results($pass) $process sinks] [dict get $results($pass) $process slew_pin]]
  }
}
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report
puts "kit_cost: table in $out/kit_cost.txt"
