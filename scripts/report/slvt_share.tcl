source scripts/report/common.tcl

run_report slvt_share {
    set level [report_level]
    set block [read_level_db $level]

    # flavour by the master's suffix: _L, _R, _SL or _SRAM
    set counts {L 0 R 0 SL 0 SRAM 0}
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_level_cell $master]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        } else {
            lappend unknown [$master getName]
        }
    }
    if {[llength $unknown]} {
        broken slvt_share/$level/flavour "[llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 3]"
    }
    set cells [tcl::mathop::+ {*}[dict values $counts] [llength $unknown]]
    if {!$cells} { error "no standard cells in [setting REPORT_DB]" }

    figure slvt_share/$level "$cells cells: [join [lmap {flavour count} $counts {string cat $flavour " " $count}] {, }]"
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    verdict [expr {$share <= 35.0}] slvt_share/$level [format %.1f%% $share] "limit 35% of cells"
}
