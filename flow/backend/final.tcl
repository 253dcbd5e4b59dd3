source [file dirname [info script]]/load.tcl
read_db $pnr/5_4_fill.odb
global_connect

# The clock tree stage's test clock entry names its trunk buffer and the buffer's net alike
# (test_clock_trunk). Verilog holds a net and a cell of one name in a module as a clash, and a
# netlist reader stops on it, so such nets are renamed as at the top before the netlist and
# parasitics are written.
source [file dirname [info script]]/top_net_names.tcl

# DATABASE AND NETLIST
write_backend_stage 6_final
write_def $pnr/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $pnr/6_final.v

# PARASITICS
# The extraction drops the router's patches from the database in memory, so it runs after the
# database and DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr/6_final.spef
