source scripts/report/timing.tcl

run_report flat_timing {
    set mode [report_mode]
    set corner [report_corner]
    load_timing quadrant $mode $corner

    # worst slack of every path group, clocks first; each clock must have paths of both checks
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    set groups [concat [lsort $clocks] [lsort [lmap group [sta::path_group_names] {
        if {$group in $clocks || $group eq "unconstrained"} continue
        set group
    }]]]
    foreach group $groups {
        set item [string map {" " _} $group]
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                if {$group in $clocks} { broken $check/$mode/$corner/$item "no constrained path" }
                continue
            }
            set path [lindex $paths 0]
            verdict [expr {[$path slack] >= 0}] $check/$mode/$corner/$item "[format_ps [$path slack]] ps" \
                "limit 0 ps, worst at [get_full_name [$path pin]]"
        }
    }

    # port registers of every vault against the quadrant's mean CLK_V arrival, which is the mean over the top's own
    # registers, as the quadrant's port budgets count from it
    if {$mode eq "func"} {
        set latencies [register_latencies]
        if {![dict exists $latencies CLK_V]} { error "CLK_V reaches no register with a propagated clock" }
        set sinks [dict get $latencies CLK_V]
        set top {}
        dict for {register time} $sinks {
            if {![regexp {^u_vault\d/} $register]} { lappend top $time }
        }
        if {![llength $top]} { error "CLK_V reaches no register of the top" }
        set reference [mean $top]
        figure port_spread/$corner/mean [format "%s ps over %d registers of the top, %s ps over all %d" \
            [format_ps $reference] [llength $top] [format_ps [mean [dict values $sinks]]] [dict size $sinks]]
        foreach vault $::vault_instances {
            set registers [port_registers $vault $sinks]
            if {![llength $registers]} {
                broken port_spread/$corner/$vault "no CLK_V register on the req_, pool_ or rsp_ ports"
                continue
            }
            set offsets [lmap register $registers { expr {[dict get $sinks $register] - $reference} }]
            set low [tcl::mathfunc::min {*}$offsets]
            set high [tcl::mathfunc::max {*}$offsets]
            set spread [expr {max(abs($low), abs($high))}]
            verdict [expr {$spread * 1e12 <= 15.0}] port_spread/$corner/$vault "[format_ps $spread] ps" \
                "limit 15 ps, [llength $registers] registers at [format_ps $low] to [format_ps $high] ps from the mean"
        }
    }
}
