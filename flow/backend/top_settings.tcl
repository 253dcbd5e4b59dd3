# CLOCK TREE
set clock_mux_cell AO22x2_ASAP7_75t_SL
set clock_gate_cell ICGx2_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_leaf_buffer BUFx12_ASAP7_75t_SL
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_repeater_distance 80
set clock_port_buffer BUFx8_ASAP7_75t_SL
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_balance_tolerance 15
set clock_balance_rounds 30
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_buffer_distance 60
set clock_leaf_gap 15 ;# um, wider than a channel, narrower than an SRAM column
set clock_leaf_reach 8 ;# um
set clock_sram_buffer BUFx8_ASAP7_75t_SL
set clock_sram_offset 60 ;# ps, two buffers and the pin
set clock_sram_wire_rate 0.3 ;# ps per um
set clock_sram_rounds 4
set sram_master fakeram_256x128

# CLOCK BALANCE ON THE ROUTES
# Threshold swaps of clock buffers (clock_swaps.tcl), in ps, on the global routes and again on the
# routed database. The target skew lies under the plan's 100 ps: the lanes' sinks are taken with
# their view's clock tree paths, which spanned 447.2 to 538.0 ps at SS where flat timing read
# 456.7 to 532.2. The guard keeps a slowed branch under the latest sink: on the routed top, one
# threshold step of the buffer ahead of the register tree moved its earliest sink by 3.3 ps (SLVT
# to LVT) and 6.0 ps (LVT to RVT) at SS. The bands are the most that a slowed branch's sinks may
# stand over the target's threshold, in turn: with a band of 20 ps alone the balance stopped at
# 103.9 ps at FF, and with none it left hold at FF at -10.6 ps on SRAM inputs in the final report.
# Clock pins are held to sign-off's 60 ps at TT.
set clock_balance_skew 90
set clock_balance_guard 4
set clock_balance_bands {20 40 1e9}
set clock_balance_passes 20
set clock_balance_slew_ps 60

# TIMING REPAIR
# Margins are in ps. Hold inside a lane reads a few ps worse in flat timing than at the top's
# abstract, so the top keeps a larger hold margin than the lane.
set setup_margin 10
set hold_margin 10
# At 20 ps the repair on the global routes took 4,879 delay cells in its first round; the few
# paths that the detailed route takes under 0 are left to the ECO's threshold swaps.
set route_hold_margin 10
set slew_margin 20
set repair_corners {SS FF}
set hold_buffer_percent 30
set hold_cells HB1xp67_ASAP7_75t_R

# FILL
# Each threshold flavour needs fill of its own implant.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
