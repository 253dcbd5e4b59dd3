source [file dirname [info script]]/load.tcl
set input $::env(EXTRACT_INPUT)
read_db $pnr/$input.odb

# The test clock entry's trunk buffer and repeaters share their names with their nets, and a
# SPEF reader drops the wire of such a net (STA-1652), which read the lane mux's test input 54 ps
# early at FF and made false shift hold misses. The nets are renamed first, as every later
# session that reads this extraction renames them.
source [file dirname [info script]]/top_net_names.tcl

# PARASITICS OF THE ROUTED DATABASE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr/$input.spef
