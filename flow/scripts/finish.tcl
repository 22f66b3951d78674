# DMS final views

set view_corners {slow SS fast FF typical TT}
source flow/scripts/corners.tcl
read_db $::env(FLOW_DIR)/6_$::env(FINISH_FROM).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
set final $::env(FLOW_DIR)/6_final
set started [clock seconds]

# write the database, DEF and netlist
# The netlist leaves out taps and fill, which have no function.
write_db $final.odb
write_def $final.def
set no_function {}
foreach flavour {L R SL} {
  lappend no_function TAPCELL_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $no_function $final.v

# extract the parasitics
# ASAP7 has one set of extraction rules, so every corner's SPEF holds the
# same values. Each is read for its own corner, since a single read_spef
# annotates only the first and leaves the others on estimates.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
foreach corner [dict keys $view_corners] {
  file copy -force $final.spef $final.$corner.spef
  read_spef -corner $corner $final.$corner.spef
}

# time against the built tree
# The SPEF is read again after the constraints, since OpenSTA times a load
# set after it wrongly until then.
set ::clock_tree_built 1
read_sdc flow/dms.sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $final.$corner.spef
}
source flow/scripts/clocks.tcl
measure_sinks
set facing [port_registers]

# clock tree figures
set report [open $reports/final.txt w]
puts $report "final timing, extracted parasitics, flow/dms.sdc (scan_en free)"
clock_summary $report $facing
set slow_mean [register_mean clk_pix 1]
puts $report [format "clk_pix register mean against SS: TT %.3f, FF %.3f" \
  [expr {[register_mean clk_pix 3] / $slow_mean}] [expr {[register_mean clk_pix 2] / $slow_mean}]]
set worst_slew 0.0
set worst_pin ""
set typical [list [sta::find_scene typical]]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew_scenes_string rise $typical max 0 3], [$vertex slew_scenes_string fall $typical max 0 3])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "clock pin slew at TT, largest %.1f ps at %s" $worst_slew $worst_pin]

# slack at each corner
puts $report [format "%-10s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner [dict keys $view_corners] {
  puts $report [format "%-10s %10.1f %12.1f %10.1f %12.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# cells and utilization
set area 0.0
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    incr fill
  } elseif {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts $report [format "standard cells %d, %.1f um2 without taps and fill, %d fill cells" $cells $area $fill]
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report

# worst paths at SS and FF
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 -fields {slew cap fanout} > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 -fields {slew cap fanout} > $reports/final_hold.txt
