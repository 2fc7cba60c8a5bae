source scripts/report/timing.tcl

run_report clock_tree {
    set level [report_level]
    set corner [report_corner]
    load_timing $level func $corner 0
    set latencies [register_latencies]

    # insertion from the level's clock pin to the latest register, skew between the earliest and the latest
    set limits [dict get {
        vault {CLK_V {350 80}}
        quadrant {CLK_V {600 100} CLK_Q {350 80}}
    } $level]
    foreach clock [lsort [dict keys $latencies]] {
        set times [dict values [dict get $latencies $clock]]
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        figure clock/$clock/$level/$corner [format "%d registers, latency %s to %s ps, mean %s ps" \
            [llength $times] [format_ps $early] [format_ps $late] [format_ps [mean $times]]]
    }
    dict for {clock limit} $limits {
        if {![dict exists $latencies $clock]} {
            broken clock/$clock/$level/$corner "reaches no register with a propagated clock"
            continue
        }
        lassign $limit insertion_ps skew_ps
        set times [dict values [dict get $latencies $clock]]
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        verdict [expr {$late * 1e12 <= $insertion_ps}] clock/$clock/$level/$corner/insertion "[format_ps $late] ps" \
            "limit $insertion_ps ps"
        verdict [expr {($late - $early) * 1e12 <= $skew_ps}] clock/$clock/$level/$corner/skew \
            "[format_ps [expr {$late - $early}]] ps" "limit $skew_ps ps"
    }

    # mean CLK_V arrival inside each vault, against the top's own registers
    if {$level eq "quadrant" && [dict exists $latencies CLK_V]} {
        set groups {}
        dict for {register time} [dict get $latencies CLK_V] {
            set group top
            regexp {^(u_vault\d)/} $register -> group
            dict lappend groups $group $time
        }
        foreach group [lsort [dict keys $groups]] {
            set times [dict get $groups $group]
            figure clock/CLK_V/$group/$corner [format "%d registers, latency %s to %s ps, mean %s ps" [llength $times] \
                [format_ps [tcl::mathfunc::min {*}$times]] [format_ps [tcl::mathfunc::max {*}$times]] [format_ps [mean $times]]]
        }
    }
}
