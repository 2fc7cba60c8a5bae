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

    # SRAM clock pins against the registers that launch their inputs (30 to 50 ps ahead), at the mean of those
    # registers' arrivals as the quadrant's tree aims them, with the earliest and latest launching register beside it
    if {$level eq "quadrant"} {
        set pins_of_clock {wclk {wen_in waddr_in* wdata_in* wmask_in*} rclk {ren_in raddr_in*}}
        set srams [lsort [lmap cell [get_cells -hierarchical -filter "is_memory == 1" *] { get_full_name $cell }]]
        if {[llength $srams] != 28} { error "the quadrant has [llength $srams] SRAMs, not 28" }
        set outside 0
        set leads {}
        foreach sram $srams {
            dict for {clock_pin inputs} $pins_of_clock {
                set pin [get_pins $sram/$clock_pin]
                set at [vertex_latencies [lindex [$pin vertices] 0] rise]
                if {[dict size $at] != 1} { error "$sram/$clock_pin has [dict size $at] propagated clocks" }
                lassign $at clock time
                set input_pins [concat {*}[lmap input $inputs { get_pins -quiet $sram/$input }]]
                if {![llength $input_pins]} { error "$sram has none of the inputs $inputs" }
                set launches {}
                foreach start [get_fanin -to $input_pins -flat -startpoints_only] {
                    set name [get_full_name [$start instance]]
                    if {[dict exists $latencies $clock $name]} { dict set launches $name [dict get $latencies $clock $name] }
                }
                if {![dict size $launches]} { error "no $clock register launches the inputs of $sram/$clock_pin" }
                set launch [dict values $launches]
                set lead [expr {[mean $launch] - $time}]
                lappend leads $lead
                set ok [expr {$lead * 1e12 >= 30.0 && $lead * 1e12 <= 50.0}]
                if {!$ok} { incr outside }
                verdict $ok sram_lead/$corner/$sram/$clock_pin "[format_ps $lead] ps" [format \
                    "30 to 50 ps, on %s at %s ps, %d launching registers at %s to %s ps" $clock [format_ps $time] \
                    [dict size $launches] [format_ps [tcl::mathfunc::min {*}$launch]] [format_ps [tcl::mathfunc::max {*}$launch]]]
            }
        }
        figure sram_lead/$corner [format "%d clock pins %s to %s ps ahead of their launching registers, %d outside 30 to 50" \
            [llength $leads] [format_ps [tcl::mathfunc::min {*}$leads]] [format_ps [tcl::mathfunc::max {*}$leads]] $outside]
    }
}
