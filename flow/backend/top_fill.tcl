source [file dirname [info script]]/top_load.tcl
read_db $pnr/5_3_clean.odb

# FILL
# No decap cells, because placed after routing they can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_top_stage 5_4_fill
