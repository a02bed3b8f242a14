# Logic cells swapped to SLVT in the final database

set database $::env(PLANT_DB)
read_db $database
set db [ord::get_db]

# Swap every second R and L logic cell; taps, fill and macros keep their masters
set seen 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} {
    continue
  }
  incr seen
  if {$seen % 2} {
    continue
  }
  set slvt [$db findMaster ${base}_ASAP7_75t_SL]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
if {$swapped == 0} {
  error "swap_to_slvt: no cell swapped in $database"
}
puts "swap_to_slvt: $swapped of $seen R and L logic cells swapped to SLVT"
write_db $database
