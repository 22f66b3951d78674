# Boundary-pin finder test

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $::env(BOUNDARY_DEF)
source flow/scripts/route_boundary.tcl
set block [ord::get_db_block]

# report the nets found, then unroute them and report the wired nets left
puts "route_boundary_test: found [lsort [dict keys [boundary_pin_nets $block]]]"
unroute_boundary_pins $block
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  }
}
puts "route_boundary_test: wired [lsort $wired]"
