# deliberate test bug for the stage margins: the final database loses its
# threshold swaps, with every LVT and SLVT cell back in RVT
read_db build/asrc/8_final.odb
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  # the spares are dont_touch and stay as placed
  if {[$inst isDoNotTouch]} continue
  if {[regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_R twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "$swapped cells from LVT or SLVT to RVT"

# replace the file, so that a linked database is left alone
file delete build/asrc/8_final.odb
write_db build/asrc/8_final.odb
