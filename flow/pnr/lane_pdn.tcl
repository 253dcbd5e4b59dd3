source [file dirname [info script]]/load.tcl
read_stage 2_3_pins

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the block pins that the top joins from M6.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
# The 45 strap pairs span 237.9 um of the 242.0 um core, and the offset shares what is left between
# the two ends. At an offset of 0.3 um the east end had 3.9 um of rail beyond its last pair, and
# sign-off read 0.536% static VSS drop (limit 0.5%) at the core clock mux there, on the lane of
# commit ca05ec4; each end now has about 2 um.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.03
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen
check_supplies

write_stage 2_4_pdn
