source [file dirname [info script]]/load.tcl
# The ECO's database, or the routed one where the ECO is left out (LANE_ECO, TOP_ECO).
read_db $pnr/$::env(FILL_INPUT).odb

# FILL
# Decap cells are left out, because placed after routing they can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_backend_stage 5_4_fill
