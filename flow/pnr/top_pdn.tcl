source [file dirname [info script]]/load.tcl
read_stage 2_3_pins

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps for the top's own cells, M6 and M7 straps, and the M8 and M9 mesh
# that carries the supply pins. The M5 straps also run over the SRAMs, whose obstructions
# end at M4, and stop at the lanes.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# Most of the static drop sits in the rails and the M2 to M5 via stacks, so the M5 straps are
# placed every 2.7, which halves the rail length between stacks.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
# M8 and M9 carry no signals, so they take the widest straps of the deck (2.0). The spacing of
# 1.0 is the deck's rule beside wires of 1 um and wider (M8.S.8, M9.S.8). It puts the VDD straps
# at 6.08 + n * 7.2 from the die edge, and the VDD bump points of the sign-off configuration must
# lie on them.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 7.2 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the cut spacing of the deck, so both are given
# a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs take the M5 straps on their M4 rails. Lanes are joined from M6 on their M5 pins.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
define_pdn_grid -name lane -macro -cells ptf_lane -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lane -layers {M5 M6}
pdngen
check_supplies

write_stage 2_4_pdn
