# NET NAMES
# The tree's trunk, port and SRAM buffers were inserted with nets of their own names. A SPEF or
# netlist reader takes a net and a cell of one name as a clash and drops the net's inner nodes,
# so each such net is renamed before parasitics or a netlist are written.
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
