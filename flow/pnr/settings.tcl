# FLOORPLAN
set utilization 0.58
set row_height 0.270
set site_width 0.054
set lane_core_margin_x 0.540
set lane_core_margin_y 0.540
# The partition's die area at most, um2 (the specification's goal for ptf_lane).
set lane_die_area_max 9450.0
set top_aspect 1.4
set top_edge_band 6.0
set stack_margin 4.0
set lane_gap 4.0
set lane_channel 12.0
set sram_pair_channel 12.0
set sram_back_gap 2.0
set sram_half_gap 2.0
set east_band 29.0
set east_band_min 20.0
set top_core_margin 1.080

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.240

# POWER
set tap_distance 25
set macro_halo 2.0

# PLACEMENT
# DFFHQx4 has no scan twin, the rest is the platform's list.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set place_density(ptf_lane) 0.68
set place_density(ptf_top) 0.60
set place_padding 1

# VIEWS
# The slew limit of a timing view's input pins, in ps: the kit's at every corner.
set view_max_transition 320

# ROUTING
set min_routing_layer M2
set max_routing_layer(ptf_lane) M5
set max_routing_layer(ptf_top) M7
set clock_routing_layers(ptf_lane) M4-M5
# The top's clocks on M6 and M7 alone overflowed its global route (record 016).
set clock_routing_layers(ptf_top) M4-M7
set max_supply_layer(ptf_lane) M5
set max_supply_layer(ptf_top) M9
