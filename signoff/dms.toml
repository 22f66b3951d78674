include = "signoff/dms.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock and reset pins, driven like the data ports
[[timing.port]]
name = ["clk_*", "rst_*", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"

# scan chain ends in functional mode, timed like the pixel ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port in scan shift, with the tester's 3 ns at each end
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "cfg_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# bus bits that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "cfg_addr[0]", "cfg_addr[1]"]
reason = "raw pixels are 12 bits in a 16-bit bus, and register addresses are word aligned"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "the output word carries three 10-bit samples in a 32-bit bus, and its top two bits are zero"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.ack", "u_cfg_cdc.error_flag", "u_cfg_cdc.restart", "u_cfg_cdc.u_error_sync.q",
        "u_cfg_regs.commit_request", "u_pipe_ctrl.stripe_open", "u_cfg_reset.rst"]
reason = "levels of the commit and error handshakes, the stripe status and the clk_cfg reset, each held until the other side has seen it, into sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_pix_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset port, synchronized for assertion and release in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset port, synchronized for assertion and release in its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.committed"]
to = ["u_cfg_cdc.params"]
reason = "the committed bank is frozen while a commit is open, and the active bank loads it only when the synchronized request enables the copy"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after placement"

[power]
workload = "test=workload"
# Feed each rail at points that stand in for the chip's bumps, one a rail on
# every fifth M9 strap (54 um) and every 50 um along it, the two rails offset
# by 18.4 um. The plan gives no bump map, so this pitch is an assumption.
sources.VDD = [["M9", 31.12, 35.0], ["M9", 31.12, 85.0], ["M9", 31.12, 135.0], ["M9", 85.12, 35.0], ["M9", 85.12, 85.0], ["M9", 85.12, 135.0], ["M9", 139.12, 35.0], ["M9", 139.12, 85.0], ["M9", 139.12, 135.0], ["M9", 193.12, 35.0], ["M9", 193.12, 85.0], ["M9", 193.12, 135.0], ["M9", 247.12, 35.0], ["M9", 247.12, 85.0], ["M9", 247.12, 135.0], ["M9", 301.12, 35.0], ["M9", 301.12, 85.0], ["M9", 301.12, 135.0]]
sources.VSS = [["M9", 49.52, 35.0], ["M9", 49.52, 85.0], ["M9", 49.52, 135.0], ["M9", 103.52, 35.0], ["M9", 103.52, 85.0], ["M9", 103.52, 135.0], ["M9", 157.52, 35.0], ["M9", 157.52, 85.0], ["M9", 157.52, 135.0], ["M9", 211.52, 35.0], ["M9", 211.52, 85.0], ["M9", 211.52, 135.0], ["M9", 265.52, 35.0], ["M9", 265.52, 85.0], ["M9", 265.52, 135.0], ["M9", 319.52, 35.0], ["M9", 319.52, 85.0], ["M9", 319.52, 135.0]]
