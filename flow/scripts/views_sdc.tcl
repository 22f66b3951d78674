# DMS constraints of one mode, resolved on the built tree

set mode $::env(VIEWS_MODE)
set view_corners $::env(VIEWS_CORNER_PROCESS)
source flow/scripts/corners.tcl
set flow $::env(FLOW_DIR)
set started [clock seconds]

# read the design and every corner's parasitics
read_db $flow/6_final.odb
foreach corner [dict keys $view_corners] {
  read_spef -corner $corner $flow/6_final.$corner.spef
}

# read the mode against the built tree
# Each budget's reference pin is the register nearest the mean arrival at
# every corner loaded here. The func budgets take the SS neighbour offset, as
# in any session with several corners.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# write the constraints with the reference pins named
write_sdc -no_timestamp $::env(VIEWS_DIR)/dms.$mode.sdc
puts "views: dms.$mode.sdc written after [expr {[clock seconds] - $started}] s"
