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
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "the slave takes every access as a word access and ignores size, burst and protection"
