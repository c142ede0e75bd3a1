# Deliberate bad input: placed partition with two of every five cells swapped to SLVT

read_db $::env(SLVT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap cells in turn while an SLVT master of the same cell exists
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavor]} {
    continue
  }
  if {[incr index] % 5 >= 2} {
    continue
  }
  set master [$db findMaster ${stem}SL]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "Swapped $swapped of $index cells to SLVT"

write_db $::env(CASE_OUT)
