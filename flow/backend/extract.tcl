source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_settings.tcl
# EXTRACT_STAGE names a database of a later round; the first round's is its input.
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : $eco_input}]
read_db $pnr/$stage.odb

# PARASITICS OF THE ROUTED DATABASE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr/$stage.spef
