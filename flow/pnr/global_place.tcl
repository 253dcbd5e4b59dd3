source [file dirname [info script]]/load.tcl
read_stage 3_1_scan

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven \
  -density $place_density($level) \
  -pad_left $place_padding -pad_right $place_padding

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_stage 3_2_global
