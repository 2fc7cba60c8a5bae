# bus taps
# The write pool's data bus reaches four vaults on each side, and the Steiner trunk of each bit ran along the
# vaults' south edges where their pins are, which overflowed global routing there (quadrant-route-1). Each vault
# pin of a net that reaches several vaults gets a buffer just below its column's SRAM row, so that the trunk runs
# in the bus band and the vault takes a vertical stub through the gaps of its SRAM row.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# the column SRAMs are the ones whose tops align highest
set sram_top 0
foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} { set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}] }
}
set sram_bottom $sram_top
foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box yMax] > $sram_top - $microns} { set sram_bottom [expr {min($sram_bottom, [$box yMin])}] }
}
# Each net's taps share one height, and the nets are spread over the top 30 um of the bus band at the M4 pitch
# times ten, so that their trunks don't all take one row of GCells.
set tap_top [expr {$sram_bottom / double($microns) - 4.0}]
set tap_rows 60
set tap_step 0.48

set vault_loads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mvc_vault"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend vault_loads [$net getName] $iterm
    }
}

set tap_cell BUFx4_ASAP7_75t_[vt_suffix $flop_vt]
set taps 0
set nets 0
dict for {net_name iterms} $vault_loads {
    if {[llength $iterms] < 2} continue
    set tap_y [expr {$tap_top - ($nets % $tap_rows) * $tap_step}]
    incr nets
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
        insert_buffer -buffer_cell $tap_cell -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
            -location [list $x $tap_y] -buffer_name bustap_$taps -net_name bustap_$taps
        incr taps
    }
}
puts [format "bus taps: %d buffers on %d nets, %.1f to %.1f um high" $taps $nets [expr {$tap_top - ($tap_rows - 1) * $tap_step}] $tap_top]
global_connect
detailed_placement
