# DMS timing model of one corner

set corner $::env(VIEWS_CORNER)
set view_corners [list $corner $::env(VIEWS_PROCESS)]
source flow/scripts/corners.tcl
set flow $::env(FLOW_DIR)
set work $::env(VIEWS_DIR)/work
set started [clock seconds]
file mkdir $work

# derive the model's copy of the func constraints
# write_timing_model adds an input's driving cell to every arc that starts
# there, the clock ports' arcs included, so the copy drops set_driving_cell
# and the arcs start from an ideal edge.
set source [open constraints/func.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[string match *set_driving_cell* [join $kept \n]]} {
  error "views: set_driving_cell in constraints/func.sdc is not on a line of its own"
}
set model_sdc $work/func_model_$corner.sdc
set copy [open $model_sdc w]
puts -nonewline $copy [join $kept \n]
close $copy
puts "views: $model_sdc drops [expr {[llength $lines] - [llength $kept]}] set_driving_cell line(s)"

# read the design and this corner's parasitics
# The SPEF is read again after the constraints, since OpenSTA times a load
# set after it wrongly until then.
read_db $flow/6_final.odb
set spef $flow/6_final.$corner.spef
read_spef -corner $corner $spef
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef
puts "views: design and parasitics read after [expr {[clock seconds] - $started}] s"

# write the model
# The model must be the first timing of the session after the parasitics are
# read. Written after a report, its clock-to-output arcs took the report's
# stale arrivals, which hold the derates and the SDC's load (+65 ps on
# m_axis_tdata[0] at SS, on run 12's final database).
set library $::env(VIEWS_DIR)/dms_$corner.lib
write_timing_model -library_name dms_$corner -cell_name dms $library.raw

# turn the supply ports into pg_pin groups
# The model lists VDD and VSS as signal inputs, which a top would then see as
# unconnected inputs of the block.
set file [open $library.raw]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "views: no nom_voltage in $library.raw"
}
foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set group [format {    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}\n} $net]
  set pg [format "    pg_pin(\"%s\") \{\n      voltage_name : %s;\n      pg_type : %s;\n    \}\n" $net $net $type]
  if {[regsub $group $text $pg text] != 1} {
    error "views: supply pin $net not found as a plain input in $library.raw"
  }
  regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1  voltage_map($net, $level);\n" text
}
set file [open $library.part w]
puts -nonewline $file $text
close $file
file delete $library.raw

# record the port budgets' reference and the block's own port slack
# write_timing_model leaves its own arrivals behind, without derates or loads,
# so the parasitics are read once more to time the block afresh. The budgets
# in constraints/func.sdc count from the mean register arrival, and the
# block's slack is taken with the derates, which the model leaves out.
read_spef -corner $corner $spef
set record [open $work/dms_$corner.ports.tsv w]
puts $record "# corner $corner, process $::env(VIEWS_PROCESS), $spef"
foreach clock {clk_pix clk_cfg} {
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

# The model takes its name only once the record is complete, so that make
# never sees a model without one.
file rename -force $library.part $library
puts "views: $library written after [expr {[clock seconds] - $started}] s"
