# bad input for the clock and flat timing reports: the vault with every clock buffer that drives its rsp_flit
# registers swapped to the delay cell HB4xp67
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set slow [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

set swapped {}
# the database keeps the bracket of a register's bus bit escaped
foreach inst [$block getInsts] {
    if {![string match {u_formatter/rsp_flit\\\[*} [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    foreach driver [[$clock_pin getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set buffer [$driver getInst]
        if {[string match BUF* [[$buffer getMaster] getName]] && [$buffer getName] ni $swapped} {
            $buffer swapMaster $slow
            lappend swapped [$buffer getName]
        }
    }
}
if {![llength $swapped]} { error "no clock buffer drives an rsp_flit register" }
puts "swapped [llength $swapped] clock buffers: $swapped"
write_db $::env(BAD_DB)
