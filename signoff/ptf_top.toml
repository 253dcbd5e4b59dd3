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
  ["M9", 26.680, 19.0], ["M9", 26.680, 25.0], ["M9", 26.680, 31.0],
  ["M9", 26.680, 69.0], ["M9", 26.680, 75.0], ["M9", 26.680, 81.0],
  ["M9", 26.680, 119.0], ["M9", 26.680, 125.0], ["M9", 26.680, 131.0],
  ["M9", 26.680, 169.0], ["M9", 26.680, 175.0], ["M9", 26.680, 181.0],
  ["M9", 26.680, 219.0], ["M9", 26.680, 225.0], ["M9", 26.680, 231.0],
  ["M9", 26.680, 269.0], ["M9", 26.680, 275.0], ["M9", 26.680, 281.0],
  ["M9", 26.680, 319.0], ["M9", 26.680, 325.0], ["M9", 26.680, 331.0],
  ["M9", 69.880, 19.0], ["M9", 69.880, 25.0], ["M9", 69.880, 31.0],
  ["M9", 69.880, 69.0], ["M9", 69.880, 75.0], ["M9", 69.880, 81.0],
  ["M9", 69.880, 119.0], ["M9", 69.880, 125.0], ["M9", 69.880, 131.0],
  ["M9", 69.880, 169.0], ["M9", 69.880, 175.0], ["M9", 69.880, 181.0],
  ["M9", 69.880, 219.0], ["M9", 69.880, 225.0], ["M9", 69.880, 231.0],
  ["M9", 69.880, 269.0], ["M9", 69.880, 275.0], ["M9", 69.880, 281.0],
  ["M9", 69.880, 319.0], ["M9", 69.880, 325.0], ["M9", 69.880, 331.0],
  ["M9", 134.680, 19.0], ["M9", 134.680, 25.0], ["M9", 134.680, 31.0],
  ["M9", 134.680, 69.0], ["M9", 134.680, 75.0], ["M9", 134.680, 81.0],
  ["M9", 134.680, 119.0], ["M9", 134.680, 125.0], ["M9", 134.680, 131.0],
  ["M9", 134.680, 169.0], ["M9", 134.680, 175.0], ["M9", 134.680, 181.0],
  ["M9", 134.680, 219.0], ["M9", 134.680, 225.0], ["M9", 134.680, 231.0],
  ["M9", 134.680, 269.0], ["M9", 134.680, 275.0], ["M9", 134.680, 281.0],
  ["M9", 134.680, 319.0], ["M9", 134.680, 325.0], ["M9", 134.680, 331.0],
  ["M9", 177.880, 19.0], ["M9", 177.880, 25.0], ["M9", 177.880, 31.0],
  ["M9", 177.880, 69.0], ["M9", 177.880, 75.0], ["M9", 177.880, 81.0],
  ["M9", 177.880, 119.0], ["M9", 177.880, 125.0], ["M9", 177.880, 131.0],
  ["M9", 177.880, 169.0], ["M9", 177.880, 175.0], ["M9", 177.880, 181.0],
  ["M9", 177.880, 219.0], ["M9", 177.880, 225.0], ["M9", 177.880, 231.0],
  ["M9", 177.880, 269.0], ["M9", 177.880, 275.0], ["M9", 177.880, 281.0],
  ["M9", 177.880, 319.0], ["M9", 177.880, 325.0], ["M9", 177.880, 331.0],
  ["M9", 221.080, 19.0], ["M9", 221.080, 25.0], ["M9", 221.080, 31.0],
  ["M9", 221.080, 69.0], ["M9", 221.080, 75.0], ["M9", 221.080, 81.0],
  ["M9", 221.080, 119.0], ["M9", 221.080, 125.0], ["M9", 221.080, 131.0],
  ["M9", 221.080, 169.0], ["M9", 221.080, 175.0], ["M9", 221.080, 181.0],
  ["M9", 221.080, 219.0], ["M9", 221.080, 225.0], ["M9", 221.080, 231.0],
  ["M9", 221.080, 269.0], ["M9", 221.080, 275.0], ["M9", 221.080, 281.0],
  ["M9", 221.080, 319.0], ["M9", 221.080, 325.0], ["M9", 221.080, 331.0],
  ["M9", 264.280, 19.0], ["M9", 264.280, 25.0], ["M9", 264.280, 31.0],
  ["M9", 264.280, 69.0], ["M9", 264.280, 75.0], ["M9", 264.280, 81.0],
  ["M9", 264.280, 119.0], ["M9", 264.280, 125.0], ["M9", 264.280, 131.0],
  ["M9", 264.280, 169.0], ["M9", 264.280, 175.0], ["M9", 264.280, 181.0],
  ["M9", 264.280, 219.0], ["M9", 264.280, 225.0], ["M9", 264.280, 231.0],
  ["M9", 264.280, 269.0], ["M9", 264.280, 275.0], ["M9", 264.280, 281.0],
  ["M9", 264.280, 319.0], ["M9", 264.280, 325.0], ["M9", 264.280, 331.0],
  ["M9", 329.080, 19.0], ["M9", 329.080, 25.0], ["M9", 329.080, 31.0],
  ["M9", 329.080, 69.0], ["M9", 329.080, 75.0], ["M9", 329.080, 81.0],
  ["M9", 329.080, 119.0], ["M9", 329.080, 125.0], ["M9", 329.080, 131.0],
  ["M9", 329.080, 169.0], ["M9", 329.080, 175.0], ["M9", 329.080, 181.0],
  ["M9", 329.080, 219.0], ["M9", 329.080, 225.0], ["M9", 329.080, 231.0],
  ["M9", 329.080, 269.0], ["M9", 329.080, 275.0], ["M9", 329.080, 281.0],
  ["M9", 329.080, 319.0], ["M9", 329.080, 325.0], ["M9", 329.080, 331.0],
  ["M9", 372.280, 19.0], ["M9", 372.280, 25.0], ["M9", 372.280, 31.0],
  ["M9", 372.280, 69.0], ["M9", 372.280, 75.0], ["M9", 372.280, 81.0],
  ["M9", 372.280, 119.0], ["M9", 372.280, 125.0], ["M9", 372.280, 131.0],
  ["M9", 372.280, 169.0], ["M9", 372.280, 175.0], ["M9", 372.280, 181.0],
  ["M9", 372.280, 219.0], ["M9", 372.280, 225.0], ["M9", 372.280, 231.0],
  ["M9", 372.280, 269.0], ["M9", 372.280, 275.0], ["M9", 372.280, 281.0],
  ["M9", 372.280, 319.0], ["M9", 372.280, 325.0], ["M9", 372.280, 331.0],
  ["M9", 415.480, 19.0], ["M9", 415.480, 25.0], ["M9", 415.480, 31.0],
  ["M9", 415.480, 69.0], ["M9", 415.480, 75.0], ["M9", 415.480, 81.0],
  ["M9", 415.480, 119.0], ["M9", 415.480, 125.0], ["M9", 415.480, 131.0],
  ["M9", 415.480, 169.0], ["M9", 415.480, 175.0], ["M9", 415.480, 181.0],
  ["M9", 415.480, 219.0], ["M9", 415.480, 225.0], ["M9", 415.480, 231.0],
  ["M9", 415.480, 269.0], ["M9", 415.480, 275.0], ["M9", 415.480, 281.0],
  ["M9", 415.480, 319.0], ["M9", 415.480, 325.0], ["M9", 415.480, 331.0],
  ["M9", 480.280, 19.0], ["M9", 480.280, 25.0], ["M9", 480.280, 31.0],
  ["M9", 480.280, 69.0], ["M9", 480.280, 75.0], ["M9", 480.280, 81.0],
  ["M9", 480.280, 119.0], ["M9", 480.280, 125.0], ["M9", 480.280, 131.0],
  ["M9", 480.280, 169.0], ["M9", 480.280, 175.0], ["M9", 480.280, 181.0],
  ["M9", 480.280, 219.0], ["M9", 480.280, 225.0], ["M9", 480.280, 231.0],
  ["M9", 480.280, 269.0], ["M9", 480.280, 275.0], ["M9", 480.280, 281.0],
  ["M9", 480.280, 319.0], ["M9", 480.280, 325.0], ["M9", 480.280, 331.0],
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
