# DMS timing model of one corner

set corner $::env(VIEWS_CORNER)
set view_corners [list $corner $::env(VIEWS_PROCESS)]
source flow/scripts/corners.tcl
source flow/scripts/views_ports.tcl
set flow $::env(FLOW_DIR)
set work $::env(VIEWS_DIR)/work
set started [clock seconds]
file mkdir $work

# read the design, this corner's parasitics and the func constraints
# write_timing_model adds a clock port's driving cell to every arc of that
# clock, so the clock ports start from an ideal edge here. The data ports keep
# the SDC's driving cell, which sets the slew at the first stage of each input.
# The SPEF is read again after the constraints, since OpenSTA times a load set
# after it wrongly until then.
read_db $flow/6_final.odb
set spef $flow/6_final.$corner.spef
read_spef -corner $corner $spef
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
read_constraints $::env(VIEWS_SDC)
apply_drivers data
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef
puts "views: design and parasitics read after [expr {[clock seconds] - $started}] s"

# write the model
# The model must be the first timing of the session after the parasitics are
# read. Written after a report, its clock-to-output arcs took the report's
# stale arrivals, which hold the derates and the SDC's load (+65 ps on
# m_axis_tdata[0] at SS, on run 12's final database).
set library $work/dms_$corner.raw.lib
write_timing_model -library_name dms_$corner -cell_name dms $library.part

# turn the supply ports into pg_pin groups
# The model lists VDD and VSS as signal inputs, which a top would then see as
# unconnected inputs of the block.
set file [open $library.part]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "views: no nom_voltage in $library.part"
}
foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set group [format {    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}\n} $net]
  set pg [format "    pg_pin(\"%s\") \{\n      voltage_name : %s;\n      pg_type : %s;\n    \}\n" $net $net $type]
  if {[regsub $group $text $pg text] != 1} {
    error "views: supply pin $net not found as a plain input in $library.part"
  }
  regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1  voltage_map($net, $level);\n" text
}
set file [open $library.part w]
puts -nonewline $file $text
close $file

# record the port budgets' reference and the block's own port slack
# write_timing_model leaves its own arrivals behind, without derates or loads,
# so the parasitics are read once more to time the block afresh. The budgets
# in the func constraints count from the mean register arrival, and the
# block's slack is taken with the derates.
read_spef -corner $corner $spef
set record [open $work/dms_$corner.ports.tsv w]
puts $record "# corner $corner, process $::env(VIEWS_PROCESS), $spef"
foreach clock [all_clocks] {
  set clock [get_name $clock]
  puts $record [format "# mean_arrival %s %.2f" $clock [mean_clock_arrival $clock]]
}
puts $record [format "# worst_slack setup %.2f hold %.2f" [worst_slack -max] [worst_slack -min]]
puts $record "port\tdirection\tslack_max\tslack_min"
foreach port [concat [all_inputs] [all_outputs]] {
  set values {}
  foreach property {slack_max slack_min} {
    set value [get_property $port $property]
    lappend values [expr {$value eq "" || abs($value) > 1e20 ? "none" : [format %.2f $value]}]
  }
  puts $record [join [list [get_full_name $port] [get_property $port direction] {*}$values] \t]
}
close $record

# time the ports of the block as signed off
# The clock ports take the SDC's driving cell back. scripts/views_liberty.py
# sets every arc of the model to these figures.
apply_drivers all
read_spef -corner $corner $spef
port_figures $work/dms_$corner.block.tsv

# The raw model takes its name only once the figures are complete, so that
# make never sees a model without them.
file rename -force $library.part $library
puts "views: $library and the block's port figures written after [expr {[clock seconds] - $started}] s"
