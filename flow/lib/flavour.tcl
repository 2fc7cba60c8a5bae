# setup by flavour
# Each cell on a data path that misses setup by the margin takes the fastest flavour of its kind. The flavours
# share one layout, so nothing moves and no net is routed again, and the extracted parasitics stay valid. Clock
# cells, registers and delay cells keep theirs, so hold and the tree are left as they are.
proc swap_setup_paths {margin_ps fast_suffix {rounds 8} {endpoints {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set to [expr {[llength $endpoints] ? [list -to $endpoints] : {}}]
        set paths [find_timing_paths {*}$to -path_delay max -slack_max $margin_ps -group_path_count 2000 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} break
        set worst [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        set changed 0
        foreach path $paths {
            foreach pin [[$path path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || $iterm eq ""} continue
                if {[$iterm getIoType] ne "OUTPUT"} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
                set inst [$iterm getInst]
                if {[$inst isBlock] || [regexp {(^|/)(hold|endhold_|ecohold_)[0-9]+$} [$inst getName]]} continue
                if {[[$inst getMaster] isSequential]} continue
                set master [[$inst getMaster] getName]
                # scan flops (SDFH), clock gates and latches, which a name test alone let through on quadrant-route-4
                if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} $master]} continue
                if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
                set fast [$db findMaster $stem$fast_suffix]
                if {$fast eq "NULL"} continue
                $inst swapMaster $fast
                incr changed
            }
        }
        puts "flavour: round $round, [llength $paths] endpoints within [format %.1f $margin_ps] ps, worst $worst ps,\
            $changed cells to $fast_suffix"
        incr swapped $changed
        if {!$changed} break
    }
    return $swapped
}
