source [file dirname [info script]]/load.tcl
read_stage 3_1_scan

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
# Timing-driven, because the placed slack must come within 5% of the period before the tree.
# Routability-driven, because the lane's storage and the top's channels carry 128-bit buses.
# The lane density sits 10 points above its utilization, which keeps each module compact.
# The top keeps the platform's 0.60, which leaves room in the 12 um channels where the eight
# lanes' buses converge.
global_placement -timing_driven -routability_driven \
  -density $place_density($level) \
  -pad_left $place_padding -pad_right $place_padding

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_stage 3_2_global
