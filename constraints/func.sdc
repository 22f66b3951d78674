# DMS functional mode

# clocks
create_clock -name clk_pix -period 909 [get_ports clk_pix]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low: the scan muxes and the clock gates' test enables stay in operation.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram Liberty has a typical view only, so its delay arcs are derated
# by 10% on both sides and its setup and hold checks grow by 10%. OpenSTA
# scales a hold check by the early check derate and a setup check by the late
# one, so both are 1.10 (hold 55 ps and setup 55 ps in place of 50 ps).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# budgets against the mean register arrival
source /opt/signoff/sdc.tcl
set pix [at_mean_arrival clk_pix]
set cfg [at_mean_arrival clk_cfg]

# neighbour clock arrival
# The neighbours launch and capture the pixel buses on their own clk_pix trees,
# which arrive near 340 ps at SS, and this tree's SS mean arrival is at least
# 280 ps (make check-clock). Add the difference to the pixel input setup budgets
# and to the pixel output hold budgets, so that the ports close against the
# neighbours' clocks as well as this block's. At TT and FF the difference
# shrinks with the buffer delays, in the ratio of this tree's own mean
# arrivals to SS, 0.76 at TT and 0.63 at FF (run 12), rounded up. A session
# with several corners takes the SS figure.
set neighbour_offset 60
if {[info exists ::SIGNOFF_ROLE]} {
  set neighbour_offset [dict get {slow 60 typical 46 fast 40} $::SIGNOFF_ROLE]
}

# pixel input port
set pixel_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$pix -max [expr {410 + $neighbour_offset}] $pixel_in
set_input_delay {*}$pix -min 0 $pixel_in
set_output_delay {*}$pix -max 365 [get_ports s_axis_tready]
set_output_delay {*}$pix -min [expr {-$neighbour_offset}] [get_ports s_axis_tready]

# pixel output port
set pixel_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$pix -max 365 $pixel_out
set_output_delay {*}$pix -min [expr {-$neighbour_offset}] $pixel_out
set_input_delay {*}$pix -max [expr {410 + $neighbour_offset}] [get_ports m_axis_tready]
set_input_delay {*}$pix -min 0 [get_ports m_axis_tready]

# register port
set register_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg -max 2500 $register_in
set_input_delay {*}$cfg -min 0 $register_in
set_output_delay {*}$cfg -max 2500 $register_out
set_output_delay {*}$cfg -min 0 $register_out

# scan ports
# Time each chain's ends like the data ports of its clock. Until the chains are
# stitched, scan_in drives nothing and scan_out is tied low, so these start and
# end no path.
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$pix -max 410 $pix_scan_in
set_input_delay {*}$pix -min 0 $pix_scan_in
set_output_delay {*}$pix -max 365 $pix_scan_out
set_output_delay {*}$pix -min 0 $pix_scan_out
set stitched [llength [get_fanout -from [get_ports scan_in*] -endpoints_only]]
# With scan_en held at 0 every scan flop takes its D input, so nothing that
# enters at scan_in is captured in this mode. Drop the setup check, which the
# chains' falling-edge heads cannot meet in half a cycle. The shift mode times
# these paths in full, and hold is kept here too.
if {$stitched} {
  set_false_path -setup -from $pix_scan_in
}
set cfg_scan_in [get_ports {scan_in[10] scan_in[11]}]
set cfg_scan_out [get_ports {scan_out[10] scan_out[11]}]
set_input_delay {*}$cfg -max 2500 $cfg_scan_in
set_input_delay {*}$cfg -min 0 $cfg_scan_in
set_output_delay {*}$cfg -max 2500 $cfg_scan_out
set_output_delay {*}$cfg -min 0 $cfg_scan_out
# The clk_cfg chains' scan_in setup is not needed in this mode either.
if {$stitched} {
  set_false_path -setup -from $cfg_scan_in
}

# asynchronous resets
# Launch each reset from its own domain's clock, so that the synchronizer's
# first stage is a clocked endpoint. The bound below replaces the setup check.
set_input_delay {*}$pix 0 [get_ports rst_pix_n]
set_input_delay {*}$cfg 0 [get_ports rst_cfg_n]
set resets [get_ports {rst_pix_n rst_cfg_n}]
# Bound each reset port to one clk_pix period, so that the first synchronizer
# stage of either domain sees a reset edge within one cycle of the faster clock.
set_max_delay 909 -ignore_clock_latency -from $resets
# The reset ports are asynchronous to both clocks, so they have no hold check.
set_false_path -hold -from $resets

# clock domain crossings
# Bound the crossings to one clk_pix period. That is shorter than either two-flop
# synchronizer, so a held bank or status word settles before its request or
# acknowledge is seen on the other side.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_pix]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_cfg]
# The two clocks are asynchronous, so no crossing has a hold relation.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_cfg]
