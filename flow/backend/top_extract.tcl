source [file dirname [info script]]/top_load.tcl
set input $::env(EXTRACT_INPUT)
read_db $pnr/$input.odb
source [file dirname [info script]]/top_net_names.tcl

# PARASITICS OF THE ROUTED DATABASE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr/$input.spef
