# Sign-off of the lane partition, 150 MHz grade
include = "signoff/mud_lane_fast.limits.toml"
design = "designs/mud_lane_fast.json"

[files]
synth = "build/fast/mud_lane/synth/mud_lane.v"
def = "build/fast/mud_lane/results/6_final.def"
gds = "build/fast/mud_lane/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fast/mud_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/mud_lane.shift.sdc"]

# Port budgets from the floorplan: every port is registered beside its pin, and the top's
# boundary register sits in the spine beside the lane (constraints/fast/mud_lane.func.sdc)
[[timing.port]]
name = "*"
input_ns = [0.1, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The answer's user field (bits 6:1) is the top's. The lane cancels by tau and nu alone, so
# synthesis drops those bits of its answer register and the pins go unread.
[[allow]]
what = "unread_input"
names = ["ans_data[1]", "ans_data[2]", "ans_data[3]", "ans_data[4]", "ans_data[5]", "ans_data[6]"]
reason = "bits 6:1 of the answer carry the user number, which only the top uses"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the lane's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes rst_n straight to every register, and the tester holds it through each pattern"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
