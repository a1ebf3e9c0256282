# rie_top sign-off
include = ["signoff/rie_top.limits.toml", "signoff/rie_top.sources.toml"]
design = "designs/rie_top.json"

# Tool time-outs times four: the top's well rules alone ran for over two
# hours on its 25 mm2 layout, against five minutes on the lane
patience = 4

# Build folders, which a run may name with -D
[vars]
top_build = "build/rie_top"
lane_build = "build/rie_lane"
lane_views = "build/views/rie_lane"
lane_report = "build/signoff/rie_lane/report.json"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rie_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rie_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "rie_lane"
lef = "$lane_views/rie_lane.lef"
gds = "$lane_build/6_final.gds"
lib = { slow = "$lane_views/rie_lane_slow.lib", typical = "$lane_views/rie_lane_typ.lib", fast = "$lane_views/rie_lane_fast.lib" }
report = "$lane_report"

# Scan port budgets, half the period of each chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 30

# Clock and reset drivers
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "sg13g2_buf_4"

# Interface budgets in scan shift, as in the functional mode
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "dma_credit*"
modes = ["shift"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 30

# Other port budgets in scan shift, half the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped at the floorplan and stitched into chains after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode takes each reset past its synchronizer to every register, and the tester changes it only while the clocks are stopped"

# APB crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/request", "u_regs/acknowledge", "u_reset/core_reset_done", "u_regs/irq_level"]
reason = "four-phase request and acknowledge, the core reset state and the interrupt, each a single register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb/hold_*"]
reason = "the access is held in APB-side registers from before the request rises until the core has acknowledged it"

[[crossing]]
scheme = "qualified"
from = ["u_regs/response_*"]
reason = "the response is held in core registers from before the acknowledge rises until the APB side has seen it"

# Fixed outputs and ignored inputs
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb"]
reason = "every burst is one 64-byte line at a 64-byte aligned address, written as an INCR burst of four full 16-byte beats"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the registers have no protection levels, so the interface ignores the protection attribute"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[1]", "s_axis_tkeep[2]", "s_axis_tkeep[3]", "s_axis_tkeep[4]", "s_axis_tkeep[5]", "s_axis_tkeep[6]", "s_axis_tkeep[7]", "s_axis_tkeep[9]", "s_axis_tkeep[10]", "s_axis_tkeep[11]", "s_axis_tkeep[12]", "s_axis_tkeep[13]", "s_axis_tkeep[14]", "s_axis_tkeep[15]"]
reason = "the stream carries whole 64-bit record words, whose eight keep bits must be equal, so the first bit of each word stands for it"

# Power from the sustained workload with pclk at its signed-off period
# The bench's own workload run takes pclk from the core clock to shorten the
# register loads; the workload is run again here with pclk at 20 ns, as the
# functional mode signs it off.
[power]
workload = "+test=workload"

# Design rules
# The kit's main rules only. A release run leaves the extra rules out for a
# block of over 10,000 cells, and both levels are far over that; on the lane
# two of the extra decks had not finished after 75 minutes each.
[decks]
extra_rules = false
