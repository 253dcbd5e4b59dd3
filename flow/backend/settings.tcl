# CLOCK TREE
set clock_mux_cell AO22x2_ASAP7_75t_SL
set clock_gate_cell ICGx2_ASAP7_75t_SL
# A clock gate whose registers spread over more than this gets twins (clock_gate_clones.tcl). At
# 40 um the deskew entries' gates get two to three twins each, and on the global routes of a
# probe on record 017's placement the spread within one gate's registers fell from 33.5 ps on
# average (worst 101.5) to 4.5 ps, with the lane's insertion unchanged.
set clock_gate_span 40
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# The tree builder puts its root buffer at the root of every clock net and at each level of the
# H-tree under it; -tree_buf does not change those. At BUFx16f, on the placement of record 024,
# the 206 clock gates' trees took 1,225 BUFx16f (392.9 um2) and the clock tree 421.8 um2, each
# deskew clone's 32 registers hanging on five of them; at BUFx8 the tree took 251.9 um2 and
# 154 fewer hold cells, with the core side's shift clock arrival 254.5 -> 275.0 ps and setup at
# SS after the stage's repair 21.3 -> 10.7 ps; at BUFx4 it took 231.4 um2 but 1,341 more hold
# cells (5,896.4 against 5,826.1 um2 in all) and 324.4 ps.
set clock_tree_root_buffer BUFx8_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_buffer_distance 60
# The tree builder gives each branch of a level at most this share of the sinks. The lane's
# ungated registers crowd its east end, and at the default share 260 of them near x = 180 um
# (14 leaves) hung on the west branch, whose wire reached them at 321 to 326 ps at SS on the
# global routes, against 275 to 281 ps for their neighbours on the east branch. With no cap, on
# the global routes of a probe on record 017's placement, the core_clk arrivals spread 58.4 ps
# against 71.9, lane_rclk's 26.5 ps against 34.4, and the latest register came 24 ps sooner.
set clock_unbalance_ratio 1.0
set clock_sink_slew 30
# um from a register clock pin to its leaf buffer, beyond which the sink moves to a nearer leaf
# of the same root (cts.tcl). No register of record 021's third lane but three was farther than
# 30 um (48, 48 and 72 um, on one leaf).
set clock_far_sink 30.0
set shift_clock_buffer BUFx4_ASAP7_75t_SL

# TIMING REPAIR
# The margins are in ps, the SDC's unit, and in percent of the limit for slew. Hold inside the
# partition reads a few ps better than in the top's flat timing. The route margins are those of
# the repair on the global routes (global_route.tcl says why they are wider).
set setup_margin 10
set hold_margin 6
# A route hold margin of 20 ps took 4,100 more delay cells (8,248 endpoints under it) and moved
# the placement so far in legalization that its wire length grew by 41%; 10 ps moved it by 4%.
# The few paths that the detailed route takes under 0 are left to the ECO's threshold swaps.
set route_hold_margin 10
set slew_margin 20
# The misses after extraction lie on a few deskew store nets whose routes take far more
# resistance than the platform's layer estimate (u_deskew/net2237 on the third lane of record 021:
# 7.2 kohm extracted against 4.2 kohm, 332.5 ps at its far loads), and no route margin has kept
# them: at 30% that lane read 10 pins over the 320 ps limit after its threshold swaps, and at 40%
# the lanes of records 022 and 023 read 19 and 17, which the ECO round, sized on scaled wire values
# (eco_settings.tcl), cleared. The 40% margin cost 583 buffers in 298 nets at the global route of
# record 024's first lane (the slew class 113.6 -> 239.4 um2), so the route keeps 30%.
set route_slew_margin 30
set repair_corners {SS FF}
set hold_buffer_percent 40
set hold_cells HB1xp67_ASAP7_75t_R
set input_hold_cell HB4xp67_ASAP7_75t_R
set input_hold_step 25

# GLOBAL ROUTE
set upper_layer_adjustment 0.10

# FILL
# Each threshold flavour needs fill of its own implant.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
