source [file dirname [info script]]/load.tcl
read_db $pnr/5_3_eco.odb

# FILL
# Decap cells are left out, because placed after routing they can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_backend_stage 5_4_fill
