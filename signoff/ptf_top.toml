include = "signoff/ptf_top.limits.toml"
design = "design.json"
patience = 4

[vars]
lane_views = "build/ptf_lane/views"

[files]
synth = "build/ptf_top/synth/1_2_yosys.v"
odb = "build/ptf_top/pnr/6_final.odb"
gds = "build/ptf_top/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ptf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptf_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "ptf_lane"
lef = "$lane_views/ptf_lane.lef"
gds = "$lane_views/ptf_lane.gds"
lib = { slow = "$lane_views/ptf_lane_ss.lib", typical = "$lane_views/ptf_lane_tt.lib", fast = "$lane_views/ptf_lane_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_haddr[1]", "ahb_haddr[0]", "ahb_htrans[0]"]
reason = "the slave takes every access as a word access at ahb_haddr[11:2], ignores size, burst and protection, and tells transfers apart by ahb_htrans[1] alone"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave always answers OKAY"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_ahb_slave.control_enable"]
reason = "the configuration request and CONTROL.ENABLE enter the core through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.acknowledge", "u_config_sync.config_valid", "u_config_sync.status_core", "u_config_sync.event_level"]
reason = "the acknowledge, the set-taken flag, the status levels and the events, each stretched over eight core cycles, return to hclk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.applied_*"]
to = ["u_config_sync.cfg_*"]
reason = "the applied set is held still while the request is high, and the core takes it with an enable behind its request synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop reset synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["lane_rst_n_*"]
to = ["u_lane_*.lane_rst_n"]
modes = ["func"]
reason = "each lane reset pin goes straight to its partition, whose reset synchronizer is checked in the partition's own run"
