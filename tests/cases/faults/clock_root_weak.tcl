# deliberate test bug for the clock report: the root buffer of clk becomes an
# RVT BUFx2 in the final database
read_db build/asrc/8_final.odb
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set swapped 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    puts "[$inst getName]: [[$inst getMaster] getName] to [$weak getName]"
    $inst swapMaster $weak
    incr swapped
  }
}
if {!$swapped} {
  error "no buffer on the clk port"
}

# replace the file, so that a linked database is left alone
file delete build/asrc/8_final.odb
write_db build/asrc/8_final.odb
