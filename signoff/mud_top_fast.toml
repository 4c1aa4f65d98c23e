# Sign-off of the top level, 150 MHz grade
include = ["signoff/mud_top_fast.limits.toml", "signoff/mud_top.$decks.toml"]
design = "designs/mud_top_fast.json"

# Time-outs grow with the die of 2.9 x 2.9 mm
patience = 3

[vars]
lane_views = "build/fast/mud_lane/views"
decks = "release_decks"

[files]
synth = "build/fast/mud_top/synth/mud_top.v"
def = "build/fast/mud_top/results/6_final.def"
gds = "build/fast/mud_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/mud_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/mud_top.shift.sdc"]

# Port budgets beyond the specification's functional ones. Scan ports carry data in shift
# alone; the functional ports keep their budgets in shift, on clocks of 40 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "win_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The lane, hardened once and placed four times
[[macro]]
name = "mud_lane"
lef = "$lane_views/mud_lane.lef"
gds = "build/fast/mud_lane/results/6_final.gds"
report = "build/fast/signoff/mud_lane/report.json"
lib = { slow = "$lane_views/mud_lane_slow.lib", typical = "$lane_views/mud_lane_typ.lib", fast = "$lane_views/mud_lane_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan chains of the top's own flops are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the top's flops for scan flops and links chains 16 to 22"

# Resets
# The lanes take rst_n at their pins and release it through their own reset synchronizers,
# which the lane's sign-off judges
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_lane*.u_lane"]
modes = ["func"]
reason = "each lane releases rst_n through its own two-stage reset synchronizer, checked in the lane's own sign-off"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, released through the two-stage reset synchronizer of each domain and lane"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset around its synchronizer, so the tester drives the clear pins while the clocks stand"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.clk_ack", "u_clk_reset_sync.second_stage"]
reason = "request and acknowledge levels, and the clk domain's reset state, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_regs.access_rdata"]
reason = "held words, taken only once the synchronized request or acknowledge shows them stable"

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
  "reg_wdata[30]", "reg_wdata[31]", "win_last"]
reason = "the register port ignores address bits 1:0, no register is wider than 20 bits, and the window's end is counted from its spreading factor, not taken from win_last, as the interface specification gives"
