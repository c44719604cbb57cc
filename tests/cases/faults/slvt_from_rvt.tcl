# deliberate test bug for the SLVT share: every RVT cell of the final database
# takes its SLVT twin
read_db build/asrc/8_final.odb
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "$swapped cells from RVT to SLVT"

# replace the file, so that a linked database is left alone
file delete build/asrc/8_final.odb
write_db build/asrc/8_final.odb
