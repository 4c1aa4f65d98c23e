# Sign-off of the lane partition
include = "signoff/mud_lane.limits.toml"
design = "designs/mud_lane.json"

[files]
synth = "build/mud_lane/synth/mud_lane.v"
def = "build/mud_lane/results/6_final.def"
gds = "build/mud_lane/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's SRAMs, for the testbench, which runs the lane inside the whole top
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top's SRAMs, for the top's testbench in which the lane is tested where it stands
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mud_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_lane.shift.sdc"]

# Port budgets from the floorplan: every port is registered beside its pin, and the top's
# boundary register sits in the spine beside the lane (constraints/mud_lane.func.sdc)
[[timing.port]]
name = "*"
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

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
