# rie_lane sign-off
include = "signoff/rie_lane.limits.toml"
design = "designs/rie_lane.json"

# Build folders, which a run may name with -D
[vars]
lane_build = "build/rie_lane"

[files]
synth = "$lane_build/1_synth.v"
odb = "$lane_build/6_final.odb"
gds = "$lane_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rie_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rie_lane/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Port budgets, half the core period each way
[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 30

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

# Clock driver
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

# Port budgets in scan shift, half the shift period each way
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
reason = "scan flops are swapped at the floorplan and stitched into six chains after global placement"

# Design rules
# The kit's main rules only. A release run leaves the extra rules out for a
# block of over 10,000 cells, and both levels are far over that; on the lane
# two of the extra decks had not finished after 75 minutes each.
[decks]
extra_rules = false
