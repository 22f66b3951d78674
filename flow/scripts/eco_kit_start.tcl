# Kit update ECO, start figures

set view_corners {slow SS fast FF typical TT}
source flow/scripts/corners.tcl
source flow/scripts/clocks.tcl
source flow/scripts/eco_kit_measure.tcl
read_db $::env(ECO_FROM)
set eco_dir $::env(ECO_DIR)
set kit_dir $::env(ECO_KIT_DIR)
set started [clock seconds]

# extract with the derived rules
# The SPEF serves the ECO stage too, so that it times its edits on the
# parasitics of the routed start.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/6_kit_start.spef
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $eco_dir/6_kit_start.spef
}

# time against the built tree
# The SPEF is read again after the constraints, since OpenSTA times a load
# set after it wrongly until then.
set ::clock_tree_built 1
read_sdc flow/dms.sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $eco_dir/6_kit_start.spef
}

# write the start figures
set figures [kit_figures $eco_dir/reports/kit_start.txt [banned_cells $kit_dir/banned_cells.txt]]
dict for {name value} $figures {
  puts [format "eco_kit: start %-32s %s" $name $value]
}
puts "eco_kit: start figures in [expr {[clock seconds] - $started}] s"
