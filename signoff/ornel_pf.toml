include = "signoff/ornel_pf.limits.toml"
design = "designs/ornel_pf.json"
patience = 3

# the flow's results; -D build=DIR reads another build
[vars]
build = "build"

[files]
synth = "$build/ornel_pf/synth/synth.v"
def = "$build/ornel_pf/6_final.def"
gds = "$build/ornel_pf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ornel_pf/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ornel_pf/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ornel_pf/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ornel_pf/shift.sdc"]

# the stuck-at model is the kit's core behind the kit's pins and faults nothing without its
# plusargs, so every run but mbist_fault sees the kit's SRAM
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/ornel_sram_fault_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "ornel_lane"
lef = "$build/ornel_lane/views/ornel_lane.lef"
gds = "$build/ornel_lane/6_final.gds"
lib = { slow = "$build/ornel_lane/views/ornel_lane_slow.lib", typical = "$build/ornel_lane/views/ornel_lane_typical.lib", fast = "$build/ornel_lane/views/ornel_lane_fast.lib" }
report = "$build/signoff/ornel_lane/report.json"

# in capture and shift the divider, which is kept off the chains, halves its clock and drives only the
# clk_axil pin
[[timing.clock]]
name = "clk_axil*"
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_axil*"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.225]

# the ring counter of the shift phases runs on clk_test in every mode
[[timing.clock]]
name = "clk_test"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.225]

# port budgets beyond the specification's, which gives the functional mode only. MBIST mode keeps the
# functional budgets, with the AXI4-Lite ones against the mean clock arrival. In capture the tester
# gives each side 4 ns of the 10 ns cycle, in shift 20 ns of the 50 ns step, and scan_in must reach lane 0
# within 10 ns of the top phase
[[timing.port]]
name = "fs_*"
modes = ["mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "desc_*"
modes = ["mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "vid_*"
modes = ["mbist"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["mbist"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched in placement order, so neither the RTL nor the synthesized netlist has them"

# resets
[[crossing]]
scheme = "other"
from = ["rst_axil_n"]
to = ["axil_port_open"]
modes = ["func", "mbist"]
reason = "closes the AXI4-Lite port at the reset's assertion; the register only gates the port's ready and valid outputs, and the registers' clear, synchronized through u_axil_reset_sync, lifts after its release, so the port and the registers behind it open at the same clk_axil edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_vid_n", "rst_axil_n"]
modes = ["func", "mbist"]
reason = "outside pins; rst_core_n is asserted asynchronously and released through a two-flop reset synchronizer in each domain, and rst_vid_n and rst_axil_n pass two-flop synchronizers on clk_vid and clk_core both ways"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["capture", "shift"]
reason = "in test mode every reset synchronizer passes rst_core_n straight through, so that the tester controls each asynchronous reset; it changes only while the test clock is stopped"

# MBIST start
[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "outside pin into a two-flop synchronizer on clk_core"

# reorder pointers and egress handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.clear_req_q", "u_egress.clear_ack_q"]
reason = "four-phase level request and acknowledge of the underrun clear, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reorder.commit_gray", "u_reorder.free_gray", "u_egress.underrun_gray"]
reason = "Gray-coded pointers and count, one bit changing per source cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_seq.stop_q", "u_egress.read_idle"]
reason = "level request and acknowledge of the egress stop before the reorder port B clock switches"

# memory test paths to reorder port B
[[crossing]]
scheme = "static"
from = ["u_mbist_seq.u_march.*", "u_reorder.g_bank*.u_sram.expect_check", "u_reorder.g_bank*.u_sram.b_fail"]
modes = ["func"]
reason = "outside mbist mode the March engine is idle and the compare flags hold their value, while reorder port B runs on clk_vid"

[[crossing]]
scheme = "static"
from = ["u_reorder.g_bank*.u_sram.b_capture", "u_egress.fetch_valid", "u_egress.fifo_count", "u_egress.issue_ptr", "u_egress.start", "u_egress.u_hold_sync.sync_out", "u_reorder.read_commit_ptr"]
modes = ["mbist"]
reason = "reorder port B moves to clk_core only after the egress has stopped and acknowledged, so the egress issues no read and loads no read data until the port is back on clk_vid"

[[allow]]
what = "constant_output"
names = ["fs_req_addr[0]", "fs_req_addr[1]", "fs_req_addr[2]", "fs_req_addr[3]", "fs_req_addr[4]", "fs_req_addr[5]"]
reason = "row-pair requests are 64-byte aligned"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned, so the two low address bits are not decoded"

# the kit's deck misses the TopMetal2 space beside wide lines (TM2.bR), which the project's own deck checks
[decks]
own = ["signoff/decks/topmetal2_wide_space.drc"]

# supply taps, two on each of the north, east and west edges of the ring at the third points, on the
# centre lines of the rails. They follow the outline and the ring in flow/ornel_pf/setup.tcl (1998.08 x
# 3390 um, VDD outside from 2 to 17 um, VSS inside from 22 to 37 um) and move with them
[power]
# the workload run drives clk_vid at 5 ns unless told the signed-off period
workload = "test=workload +vid_period_ns=13.468"
sources.VDD = [["TopMetal2", 666.03, 3380.5], ["TopMetal2", 1332.05, 3380.5], ["TopMetal1", 9.5, 1130.0], ["TopMetal1", 9.5, 2260.0], ["TopMetal1", 1988.58, 1130.0], ["TopMetal1", 1988.58, 2260.0]]
sources.VSS = [["TopMetal2", 666.03, 3360.5], ["TopMetal2", 1332.05, 3360.5], ["TopMetal1", 29.5, 1130.0], ["TopMetal1", 29.5, 2260.0], ["TopMetal1", 1968.58, 1130.0], ["TopMetal1", 1968.58, 2260.0]]
