# DMS port figures of the block as signed off

set corner $::env(VIEWS_CORNER)
set view_corners [list $corner $::env(VIEWS_PROCESS)]
source flow/scripts/corners.tcl
source flow/scripts/views_ports.tcl
set flow $::env(FLOW_DIR)
set started [clock seconds]

# read the design, this corner's parasitics and the func constraints
# The SPEF is read again after the constraints, since OpenSTA times a load
# set after it wrongly until then.
read_db $flow/6_final.odb
set spef $flow/6_final.$corner.spef
read_spef -corner $corner $spef
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
read_constraints $::env(VIEWS_SDC)
apply_drivers all
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef
puts "views: design, parasitics and $::env(VIEWS_SDC) read after [expr {[clock seconds] - $started}] s"

# time the ports
port_figures $::env(VIEWS_OUT)
puts "views: port figures of $corner written after [expr {[clock seconds] - $started}] s"
