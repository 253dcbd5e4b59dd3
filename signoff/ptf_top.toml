include = "signoff/ptf_top.limits.toml"
design = "design.json"
patience = 4

[vars]
lane_views = "build/ptf_lane/pnr/views"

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

# POWER
# Each rail's bumps sit on a 50 um grid, with VSS half a pitch off VDD. A bump feeds the M9 strap of its
# net under its 16 um pad at three points.
[power]
sources.VDD = [
  ["M9", 27.680, 19.0], ["M9", 27.680, 25.0], ["M9", 27.680, 31.0],
  ["M9", 27.680, 69.0], ["M9", 27.680, 75.0], ["M9", 27.680, 81.0],
  ["M9", 27.680, 119.0], ["M9", 27.680, 125.0], ["M9", 27.680, 131.0],
  ["M9", 27.680, 169.0], ["M9", 27.680, 175.0], ["M9", 27.680, 181.0],
  ["M9", 27.680, 219.0], ["M9", 27.680, 225.0], ["M9", 27.680, 231.0],
  ["M9", 27.680, 269.0], ["M9", 27.680, 275.0], ["M9", 27.680, 281.0],
  ["M9", 27.680, 319.0], ["M9", 27.680, 325.0], ["M9", 27.680, 331.0],
  ["M9", 70.880, 19.0], ["M9", 70.880, 25.0], ["M9", 70.880, 31.0],
  ["M9", 70.880, 69.0], ["M9", 70.880, 75.0], ["M9", 70.880, 81.0],
  ["M9", 70.880, 119.0], ["M9", 70.880, 125.0], ["M9", 70.880, 131.0],
  ["M9", 70.880, 169.0], ["M9", 70.880, 175.0], ["M9", 70.880, 181.0],
  ["M9", 70.880, 219.0], ["M9", 70.880, 225.0], ["M9", 70.880, 231.0],
  ["M9", 70.880, 269.0], ["M9", 70.880, 275.0], ["M9", 70.880, 281.0],
  ["M9", 70.880, 319.0], ["M9", 70.880, 325.0], ["M9", 70.880, 331.0],
  ["M9", 135.680, 19.0], ["M9", 135.680, 25.0], ["M9", 135.680, 31.0],
  ["M9", 135.680, 69.0], ["M9", 135.680, 75.0], ["M9", 135.680, 81.0],
  ["M9", 135.680, 119.0], ["M9", 135.680, 125.0], ["M9", 135.680, 131.0],
  ["M9", 135.680, 169.0], ["M9", 135.680, 175.0], ["M9", 135.680, 181.0],
  ["M9", 135.680, 219.0], ["M9", 135.680, 225.0], ["M9", 135.680, 231.0],
  ["M9", 135.680, 269.0], ["M9", 135.680, 275.0], ["M9", 135.680, 281.0],
  ["M9", 135.680, 319.0], ["M9", 135.680, 325.0], ["M9", 135.680, 331.0],
  ["M9", 178.880, 19.0], ["M9", 178.880, 25.0], ["M9", 178.880, 31.0],
  ["M9", 178.880, 69.0], ["M9", 178.880, 75.0], ["M9", 178.880, 81.0],
  ["M9", 178.880, 119.0], ["M9", 178.880, 125.0], ["M9", 178.880, 131.0],
  ["M9", 178.880, 169.0], ["M9", 178.880, 175.0], ["M9", 178.880, 181.0],
  ["M9", 178.880, 219.0], ["M9", 178.880, 225.0], ["M9", 178.880, 231.0],
  ["M9", 178.880, 269.0], ["M9", 178.880, 275.0], ["M9", 178.880, 281.0],
  ["M9", 178.880, 319.0], ["M9", 178.880, 325.0], ["M9", 178.880, 331.0],
  ["M9", 222.080, 19.0], ["M9", 222.080, 25.0], ["M9", 222.080, 31.0],
  ["M9", 222.080, 69.0], ["M9", 222.080, 75.0], ["M9", 222.080, 81.0],
  ["M9", 222.080, 119.0], ["M9", 222.080, 125.0], ["M9", 222.080, 131.0],
  ["M9", 222.080, 169.0], ["M9", 222.080, 175.0], ["M9", 222.080, 181.0],
  ["M9", 222.080, 219.0], ["M9", 222.080, 225.0], ["M9", 222.080, 231.0],
  ["M9", 222.080, 269.0], ["M9", 222.080, 275.0], ["M9", 222.080, 281.0],
  ["M9", 222.080, 319.0], ["M9", 222.080, 325.0], ["M9", 222.080, 331.0],
  ["M9", 265.280, 19.0], ["M9", 265.280, 25.0], ["M9", 265.280, 31.0],
  ["M9", 265.280, 69.0], ["M9", 265.280, 75.0], ["M9", 265.280, 81.0],
  ["M9", 265.280, 119.0], ["M9", 265.280, 125.0], ["M9", 265.280, 131.0],
  ["M9", 265.280, 169.0], ["M9", 265.280, 175.0], ["M9", 265.280, 181.0],
  ["M9", 265.280, 219.0], ["M9", 265.280, 225.0], ["M9", 265.280, 231.0],
  ["M9", 265.280, 269.0], ["M9", 265.280, 275.0], ["M9", 265.280, 281.0],
  ["M9", 265.280, 319.0], ["M9", 265.280, 325.0], ["M9", 265.280, 331.0],
  ["M9", 330.080, 19.0], ["M9", 330.080, 25.0], ["M9", 330.080, 31.0],
  ["M9", 330.080, 69.0], ["M9", 330.080, 75.0], ["M9", 330.080, 81.0],
  ["M9", 330.080, 119.0], ["M9", 330.080, 125.0], ["M9", 330.080, 131.0],
  ["M9", 330.080, 169.0], ["M9", 330.080, 175.0], ["M9", 330.080, 181.0],
  ["M9", 330.080, 219.0], ["M9", 330.080, 225.0], ["M9", 330.080, 231.0],
  ["M9", 330.080, 269.0], ["M9", 330.080, 275.0], ["M9", 330.080, 281.0],
  ["M9", 330.080, 319.0], ["M9", 330.080, 325.0], ["M9", 330.080, 331.0],
  ["M9", 373.280, 19.0], ["M9", 373.280, 25.0], ["M9", 373.280, 31.0],
  ["M9", 373.280, 69.0], ["M9", 373.280, 75.0], ["M9", 373.280, 81.0],
  ["M9", 373.280, 119.0], ["M9", 373.280, 125.0], ["M9", 373.280, 131.0],
  ["M9", 373.280, 169.0], ["M9", 373.280, 175.0], ["M9", 373.280, 181.0],
  ["M9", 373.280, 219.0], ["M9", 373.280, 225.0], ["M9", 373.280, 231.0],
  ["M9", 373.280, 269.0], ["M9", 373.280, 275.0], ["M9", 373.280, 281.0],
  ["M9", 373.280, 319.0], ["M9", 373.280, 325.0], ["M9", 373.280, 331.0],
  ["M9", 416.480, 19.0], ["M9", 416.480, 25.0], ["M9", 416.480, 31.0],
  ["M9", 416.480, 69.0], ["M9", 416.480, 75.0], ["M9", 416.480, 81.0],
  ["M9", 416.480, 119.0], ["M9", 416.480, 125.0], ["M9", 416.480, 131.0],
  ["M9", 416.480, 169.0], ["M9", 416.480, 175.0], ["M9", 416.480, 181.0],
  ["M9", 416.480, 219.0], ["M9", 416.480, 225.0], ["M9", 416.480, 231.0],
  ["M9", 416.480, 269.0], ["M9", 416.480, 275.0], ["M9", 416.480, 281.0],
  ["M9", 416.480, 319.0], ["M9", 416.480, 325.0], ["M9", 416.480, 331.0],
  ["M9", 481.280, 19.0], ["M9", 481.280, 25.0], ["M9", 481.280, 31.0],
  ["M9", 481.280, 69.0], ["M9", 481.280, 75.0], ["M9", 481.280, 81.0],
  ["M9", 481.280, 119.0], ["M9", 481.280, 125.0], ["M9", 481.280, 131.0],
  ["M9", 481.280, 169.0], ["M9", 481.280, 175.0], ["M9", 481.280, 181.0],
  ["M9", 481.280, 219.0], ["M9", 481.280, 225.0], ["M9", 481.280, 231.0],
  ["M9", 481.280, 269.0], ["M9", 481.280, 275.0], ["M9", 481.280, 281.0],
  ["M9", 481.280, 319.0], ["M9", 481.280, 325.0], ["M9", 481.280, 331.0],
]
sources.VSS = [
  ["M9", 46.280, 44.0], ["M9", 46.280, 50.0], ["M9", 46.280, 56.0],
  ["M9", 46.280, 94.0], ["M9", 46.280, 100.0], ["M9", 46.280, 106.0],
  ["M9", 46.280, 144.0], ["M9", 46.280, 150.0], ["M9", 46.280, 156.0],
  ["M9", 46.280, 194.0], ["M9", 46.280, 200.0], ["M9", 46.280, 206.0],
  ["M9", 46.280, 244.0], ["M9", 46.280, 250.0], ["M9", 46.280, 256.0],
  ["M9", 46.280, 294.0], ["M9", 46.280, 300.0], ["M9", 46.280, 306.0],
  ["M9", 89.480, 44.0], ["M9", 89.480, 50.0], ["M9", 89.480, 56.0],
  ["M9", 89.480, 94.0], ["M9", 89.480, 100.0], ["M9", 89.480, 106.0],
  ["M9", 89.480, 144.0], ["M9", 89.480, 150.0], ["M9", 89.480, 156.0],
  ["M9", 89.480, 194.0], ["M9", 89.480, 200.0], ["M9", 89.480, 206.0],
  ["M9", 89.480, 244.0], ["M9", 89.480, 250.0], ["M9", 89.480, 256.0],
  ["M9", 89.480, 294.0], ["M9", 89.480, 300.0], ["M9", 89.480, 306.0],
  ["M9", 154.280, 44.0], ["M9", 154.280, 50.0], ["M9", 154.280, 56.0],
  ["M9", 154.280, 94.0], ["M9", 154.280, 100.0], ["M9", 154.280, 106.0],
  ["M9", 154.280, 144.0], ["M9", 154.280, 150.0], ["M9", 154.280, 156.0],
  ["M9", 154.280, 194.0], ["M9", 154.280, 200.0], ["M9", 154.280, 206.0],
  ["M9", 154.280, 244.0], ["M9", 154.280, 250.0], ["M9", 154.280, 256.0],
  ["M9", 154.280, 294.0], ["M9", 154.280, 300.0], ["M9", 154.280, 306.0],
  ["M9", 197.480, 44.0], ["M9", 197.480, 50.0], ["M9", 197.480, 56.0],
  ["M9", 197.480, 94.0], ["M9", 197.480, 100.0], ["M9", 197.480, 106.0],
  ["M9", 197.480, 144.0], ["M9", 197.480, 150.0], ["M9", 197.480, 156.0],
  ["M9", 197.480, 194.0], ["M9", 197.480, 200.0], ["M9", 197.480, 206.0],
  ["M9", 197.480, 244.0], ["M9", 197.480, 250.0], ["M9", 197.480, 256.0],
  ["M9", 197.480, 294.0], ["M9", 197.480, 300.0], ["M9", 197.480, 306.0],
  ["M9", 240.680, 44.0], ["M9", 240.680, 50.0], ["M9", 240.680, 56.0],
  ["M9", 240.680, 94.0], ["M9", 240.680, 100.0], ["M9", 240.680, 106.0],
  ["M9", 240.680, 144.0], ["M9", 240.680, 150.0], ["M9", 240.680, 156.0],
  ["M9", 240.680, 194.0], ["M9", 240.680, 200.0], ["M9", 240.680, 206.0],
  ["M9", 240.680, 244.0], ["M9", 240.680, 250.0], ["M9", 240.680, 256.0],
  ["M9", 240.680, 294.0], ["M9", 240.680, 300.0], ["M9", 240.680, 306.0],
  ["M9", 305.480, 44.0], ["M9", 305.480, 50.0], ["M9", 305.480, 56.0],
  ["M9", 305.480, 94.0], ["M9", 305.480, 100.0], ["M9", 305.480, 106.0],
  ["M9", 305.480, 144.0], ["M9", 305.480, 150.0], ["M9", 305.480, 156.0],
  ["M9", 305.480, 194.0], ["M9", 305.480, 200.0], ["M9", 305.480, 206.0],
  ["M9", 305.480, 244.0], ["M9", 305.480, 250.0], ["M9", 305.480, 256.0],
  ["M9", 305.480, 294.0], ["M9", 305.480, 300.0], ["M9", 305.480, 306.0],
  ["M9", 348.680, 44.0], ["M9", 348.680, 50.0], ["M9", 348.680, 56.0],
  ["M9", 348.680, 94.0], ["M9", 348.680, 100.0], ["M9", 348.680, 106.0],
  ["M9", 348.680, 144.0], ["M9", 348.680, 150.0], ["M9", 348.680, 156.0],
  ["M9", 348.680, 194.0], ["M9", 348.680, 200.0], ["M9", 348.680, 206.0],
  ["M9", 348.680, 244.0], ["M9", 348.680, 250.0], ["M9", 348.680, 256.0],
  ["M9", 348.680, 294.0], ["M9", 348.680, 300.0], ["M9", 348.680, 306.0],
  ["M9", 391.880, 44.0], ["M9", 391.880, 50.0], ["M9", 391.880, 56.0],
  ["M9", 391.880, 94.0], ["M9", 391.880, 100.0], ["M9", 391.880, 106.0],
  ["M9", 391.880, 144.0], ["M9", 391.880, 150.0], ["M9", 391.880, 156.0],
  ["M9", 391.880, 194.0], ["M9", 391.880, 200.0], ["M9", 391.880, 206.0],
  ["M9", 391.880, 244.0], ["M9", 391.880, 250.0], ["M9", 391.880, 256.0],
  ["M9", 391.880, 294.0], ["M9", 391.880, 300.0], ["M9", 391.880, 306.0],
  ["M9", 456.680, 44.0], ["M9", 456.680, 50.0], ["M9", 456.680, 56.0],
  ["M9", 456.680, 94.0], ["M9", 456.680, 100.0], ["M9", 456.680, 106.0],
  ["M9", 456.680, 144.0], ["M9", 456.680, 150.0], ["M9", 456.680, 156.0],
  ["M9", 456.680, 194.0], ["M9", 456.680, 200.0], ["M9", 456.680, 206.0],
  ["M9", 456.680, 244.0], ["M9", 456.680, 250.0], ["M9", 456.680, 256.0],
  ["M9", 456.680, 294.0], ["M9", 456.680, 300.0], ["M9", 456.680, 306.0],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_haddr[1]", "ahb_haddr[0]", "ahb_htrans[0]"]
reason = "the slave takes every access as a word access at ahb_haddr[11:2], ignores size, burst and protection, and tells transfers apart by ahb_htrans[1] alone"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave always answers OKAY"

[[allow]]
what = "latch"
names = ["scan_chain_*_lockup_*"]
reason = "lockup latches where a scan chain passes between the core clock's tree and the AHB clock's"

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
reason = "the applied set is held still from the start of a handshake to the next start, across hresetn too, and the core takes it with an enable behind its request synchronizer"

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
