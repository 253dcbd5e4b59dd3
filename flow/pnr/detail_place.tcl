source [file dirname [info script]]/load.tcl
read_stage 3_3_chains

# REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_stage 3_4_place
