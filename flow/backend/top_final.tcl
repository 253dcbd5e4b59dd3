source [file dirname [info script]]/top_load.tcl
read_db $pnr/5_3_fill.odb
global_connect

# NET NAMES
# The tree's trunk, port and SRAM buffers were inserted with nets of their own names. A netlist
# reader takes a net and a cell of one name as a clash, so each such net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && [$block findNet ${name}_net] eq "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "renamed $renamed nets that shared a cell's name"

# DATABASE AND NETLIST
write_top_stage 6_final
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
