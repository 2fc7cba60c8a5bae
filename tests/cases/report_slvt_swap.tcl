# bad input for the SLVT report: two of every five logic cells swapped to their SLVT twin
read_db $::env(SOURCE_DB)
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[incr index] % 5 >= 2} continue
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL twin]} continue
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL"} continue
    if {[$inst swapMaster $twin_master]} { incr swapped }
}
puts "swapped $swapped of $index cells to SLVT"
write_db $::env(BAD_DB)
