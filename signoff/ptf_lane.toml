include = "signoff/ptf_lane.limits.toml"
design = "designs/ptf_lane.json"

[files]
synth = "build/ptf_lane/synth/1_2_yosys.v"
odb = "build/ptf_lane/pnr/6_final.odb"
gds = "build/ptf_lane/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ptf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptf_lane.shift.sdc"]

# PORT BUDGETS
# The host lane gets the top's 540 ps plus 40 ps for the top's port buffer and the 6 um band, counted from the lane_rclk pin as the top counts it.
[[timing.port]]
name = ["lane_valid", "lane_data*"]
modes = ["func"]
input_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
against = "pin"

# The top's register in the channel and its buffered run to the farthest lane take 450 ps of a core input, leaving 463 ps here after uncertainty.
[[timing.port]]
name = ["core_srst", "cfg_*", "dsk_restart", "dsk_release", "exp_advance"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# A core output's run through the channel to the top's capture register takes 450 ps with its setup.
[[timing.port]]
name = ["sts_*", "dsk_marker", "dsk_limit", "exp_ready", "exp_data*"]
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Any other port gets half the period of its clock, as at the top.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# In shift every port gets the top's 3 ns plus 500 ps for the run between the south edge and the farthest lane.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_chain_*_lockup_*"]
reason = "lockup latches where a scan chain passes from the lane clock's tree to the core clock's"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_gray", "u_elastic.read_gray"]
reason = "Gray pointers of the elastic buffer, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.overflow_toggle"]
reason = "each dropped word flips the overflow toggle, which the core side synchronizes and compares with its last value"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.g_entry*"]
to = ["u_elastic.read_data"]
reason = "an entry is read only after the synchronized write pointer shows it written, and the write side leaves it alone until the read pointer has passed it"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "the lane reset pin is asynchronous and enters through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset", "u_lane_reset_sync.stage*"]
modes = ["func"]
reason = "each side of the elastic buffer takes the other side's reset through a two-flop reset synchronizer"

# LANE BENCH
[[extra_bench]]
top = "ptf_lane_tb"
files = ["tb/ptf_lane_tb.sv"]
plusargs = ["+test=traffic", "+test=lock", "+test=deskew", "+test=full", "+test=overflow", "+test=resets"]
