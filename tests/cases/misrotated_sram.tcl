read_db $::env(SOURCE)

# Bank 2 of half 0 is turned to R0, which the floorplan check must reject.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" &&
      [regexp -nocase {half\D*0\D.*bank\D*2(\D|$)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
  }
}
write_db $::env(TARGET)
