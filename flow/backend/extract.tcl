source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_settings.tcl
read_db $pnr/$eco_input.odb

# PARASITICS OF THE ROUTED DATABASE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr/$eco_input.spef
