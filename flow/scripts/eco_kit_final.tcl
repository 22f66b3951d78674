# DMS kit update final views

set view_corners {slow SS fast FF typical TT}
source flow/scripts/corners.tcl
source flow/scripts/clocks.tcl
source flow/scripts/eco_kit_measure.tcl
read_db $::env(ECO_DIR)/6_kit_fixed.odb
set kit_dir $::env(ECO_KIT_DIR)
set reports $::env(ECO_DIR)/reports
set final $::env(ECO_DIR)/6_final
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

# extract with the derived rules
# One rule set serves every corner, and each SPEF is read for its own
# corner, since a single read_spef annotates only the first.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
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

# compare the figures with the start
set after [kit_figures $reports/kit_final.txt [banned_cells $kit_dir/banned_cells.txt]]
set before [read_figures $reports/kit_start.txt]
set report [open $reports/eco_kit.txt w]
puts $report "kit update ECO from $::env(ECO_FROM), extracted with $kit_dir/rcx_patterns.rules, flow/dms.sdc"
puts $report [format "%-34s %12s %12s" figure start final]
dict for {name value} $after {
  puts $report [format "%-34s %12s %12s" $name [expr {[dict exists $before $name] ? [dict get $before $name] : "-"}] $value]
}
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report

# worst paths at SS and FF
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 -fields {slew cap fanout} > $reports/kit_final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 -fields {slew cap fanout} > $reports/kit_final_hold.txt
