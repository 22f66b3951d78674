# DMS placement

source flow/scripts/libraries.tcl
read_db $::env(FLOW_DIR)/4_pdn.odb
read_sdc flow/dms.sdc
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# give each constant load its own tie cell
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

# place globally, driven by timing
# The standard cells fill about a third of the free core, so a target density
# of one half keeps each store's logic together without crowding.
global_placement -timing_driven -density 0.5

# buffer every port
# A port wired straight to a register or gate sees the integrator's load and
# slew on that cell. Clock ports get their tree instead.
buffer_ports -inputs -outputs

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# legalize
# Allow moves of up to 60 um, past a macro band and its halo, so that
# a cell pulled over a macro by its pins still finds a row.
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_DIR)/5_place.odb
