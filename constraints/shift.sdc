# DMS scan shift mode

# clocks
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en high: every scan flop takes SI, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# scan chains
# The tester drives scan_in and strobes scan_out with 3 ns (30% of the shift
# period) at each end, which leaves the block 4 ns for the chain's first and
# last hop from the south edge.
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$pix -max 3000 $pix_scan_in
set_input_delay {*}$pix -min 0 $pix_scan_in
set_output_delay {*}$pix -max 3000 $pix_scan_out
set_output_delay {*}$pix -min 0 $pix_scan_out
set cfg_scan_in [get_ports {scan_in[10] scan_in[11]}]
set cfg_scan_out [get_ports {scan_out[10] scan_out[11]}]
set_input_delay {*}$cfg -max 3000 $cfg_scan_in
set_input_delay {*}$cfg -min 0 $cfg_scan_in
set_output_delay {*}$cfg -max 3000 $cfg_scan_out
set_output_delay {*}$cfg -min 0 $cfg_scan_out

# functional ports
# The tester also drives and strobes the functional ports at the shift period.
# They get the scan ports' budget against their own clock, so every port path
# stays timed in this mode too.
set pix_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}]
set pix_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_input_delay {*}$pix -max 3000 $pix_in
set_input_delay {*}$pix -min 0 $pix_in
set_output_delay {*}$pix -max 3000 $pix_out
set_output_delay {*}$pix -min 0 $pix_out
set register_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg -max 3000 $register_in
set_input_delay {*}$cfg -min 0 $register_in
set_output_delay {*}$cfg -max 3000 $register_out
set_output_delay {*}$cfg -min 0 $register_out

# asynchronous resets
# Launch each reset from its own domain's clock, so that the synchronizer's
# first stage is a clocked endpoint. The bound below replaces the setup check.
set_input_delay {*}$pix 0 [get_ports rst_pix_n]
set_input_delay {*}$cfg 0 [get_ports rst_cfg_n]
set resets [get_ports {rst_pix_n rst_cfg_n}]
# Bound each reset port to one shift period. The tester holds the resets
# inactive while it shifts, so only their setup to the next capture matters.
set_max_delay 10000 -ignore_clock_latency -from $resets
# The reset ports are asynchronous to both clocks, so they have no hold check.
set_false_path -hold -from $resets

# clock domain crossings
# No chain crosses a domain, so the functional crossings only need to settle
# within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_pix]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_cfg]
# The two clocks stay asynchronous in shift, so no crossing has a hold relation.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_cfg]
