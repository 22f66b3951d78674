# Kit update replacement check

fconfigure stdout -buffering line
source flow/scripts/libraries.tcl
source flow/scripts/eco_kit_measure.tcl
source flow/scripts/eco_kit_cells.tcl
set kit_dir $::env(ECO_KIT_DIR)
set fault [expr {[info exists ::env(ECO_KIT_FAULT)] ? $::env(ECO_KIT_FAULT) : ""}]
if {$fault ni {"" invert}} {
  error "eco_kit_plans: unknown fault $fault"
}

# read the cell views and the banned list
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set banned [banned_cells $kit_dir/banned_cells.txt]
set dont_use [concat $::env(FLOW_DONT_USE) [dict keys $banned]]
list_families
set db [ord::get_db]

# Turn an output cell into its complement, for the fault run.
proc complement {family} {
  if {[regexp {^N(AND|OR)(\d)$} $family -> op inputs]} {
    return $op$inputs
  }
  if {[regexp {^(AND|OR)(\d)$} $family -> op inputs]} {
    return N$op$inputs
  }
  if {[regexp {^(AO|OA)I(\d+)$} $family -> kind groups]} {
    return $kind$groups
  }
  return [regsub {^(AO|OA)} $family {\1I}]
}

# check the replacement of every banned cell
set failed 0
set checked 0
dict for {name kind} $banned {
  incr checked
  if {[catch {
    switch $kind {
      slvt_sequential {
        set result [lvt_twin $name]
      }
      weak_driver {
        set result [driver_target $name]
      }
      and_or_3 -
      series_stack {
        set plan [decompose $name [lindex [cell_function $name] 0]]
        if {$fault eq "invert"} {
          lset plan end 0 [complement [lindex $plan end 0]]
        }
        set masters [plan_cells $name $plan]
        set result [join [lmap gate $plan master $masters {format "%s(%s)->%s" $master [join [lindex $gate 1] ,] [lindex $gate 2]}] " "]
      }
      default {
        error "no replacement for the kind $kind"
      }
    }
  } message]} {
    incr failed
    puts "eco_kit_plans: FAIL $name ($kind): $message"
  } else {
    puts "eco_kit_plans: ok   $name ($kind): $result"
  }
}
puts "eco_kit_plans: [expr {$failed ? "FAIL" : "PASS"}] $failed of $checked banned cells without a checked replacement"
exit [expr {$failed ? 1 : 0}]
