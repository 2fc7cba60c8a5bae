# port registers late on their tree, by flavour
# Port budgets count from a clock's mean arrival, so a port register far from it spends the budget's margin. The
# tree's balancing chains drive long wires to some leaves, and one leaf left two link response registers 50.7 ps
# after CLK_Q's mean at the fast corner, against 50 (quadrant-signoff-8). The leaf buffer of a port register
# beyond the bound takes the fastest flavour, which keeps the layout and the extracted wires, unless the swap
# takes setup below the floor. Hold is left to the repair that follows.
proc passes_through {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the clock pin of a flop or latch met on its data pin or output, which leaves out scan enables and clock gates
proc clock_pin {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} { return "" }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "D"} { return "" }
    return [get_pins [$inst getName]/CLK]
}

# registers that meet a port through buffers and inverters only
proc port_registers {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach pin [$clock sources] { dict set clock_ports [get_full_name $pin] 1 }
    }
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[dict exists $clock_ports [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst isBlock]} continue
                set inward [expr {[$bterm getIoType] eq "INPUT"}]
                if {$inward != [$iterm isInputSignal]} continue
                set pin [clock_pin $iterm]
                if {$pin ne ""} {
                    dict set found [get_full_name $pin] $pin
                } elseif {[passes_through $inst]} {
                    if {$inward} {
                        lappend nets [[$inst getFirstOutput] getNet]
                    } else {
                        foreach input [$inst getITerms] {
                            if {[$input isInputSignal]} { lappend nets [$input getNet] }
                        }
                    }
                }
            }
        }
    }
    return [dict values $found]
}

# {clock corner pin offset_ps} of every port register on a propagated clock
proc port_offsets {registers} {
    sta::worst_slack_cmd max
    set means {}
    set offsets {}
    foreach pin $registers {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
            dict for {corner time} $corners {
                if {![dict exists $means $clock,$corner]} { dict set means $clock,$corner [mean_clock_arrival $clock $corner] }
                lappend offsets [list $clock $corner $pin [expr {[sta::time_sta_ui $time] - [dict get $means $clock,$corner]}]]
            }
        }
    }
    return $offsets
}

proc report_offsets {offsets label} {
    set worst {}
    foreach entry $offsets {
        lassign $entry clock corner pin offset
        set key "$clock $corner"
        if {![dict exists $worst $key] || abs($offset) > abs([lindex [dict get $worst $key] 1])} {
            dict set worst $key [list [get_full_name $pin] $offset]
        }
    }
    foreach key [lsort [dict keys $worst]] {
        lassign [dict get $worst $key] name offset
        puts [format "port_skew: %s %s %s %+.1f ps at %s" $label {*}$key $offset $name]
    }
}

proc slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

proc swap_late_leaves {late_ps setup_floor_ps} {
    set registers [port_registers]
    puts "port_skew: [llength $registers] port registers"
    set offsets [port_offsets $registers]
    report_offsets $offsets before

    set leaves {}
    foreach entry $offsets {
        lassign $entry clock corner pin offset
        if {$offset <= $late_ps} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![passes_through [$driver getInst]]} continue
        dict set leaves [[$driver getInst] getName] [format "%s %s %s %+.1f ps" [get_full_name $pin] $clock $corner $offset]
    }

    set block [ord::get_db_block]
    set db [ord::get_db]
    set floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $setup_floor_ps)}]
    set swapped 0
    dict for {name reason} $leaves {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
            puts "port_skew: $name ([$master getName]) has no faster flavour, for $reason"
            continue
        }
        $inst swapMaster [$db findMaster ${stem}SL]
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$setup < $floor} {
            $inst swapMaster $master
            puts [format "port_skew: %s kept, its swap left setup at %.1f ps" $name $setup]
            continue
        }
        puts [format "port_skew: %s to %sSL for %s, hold %.1f ps, setup %.1f ps" $name $stem $reason \
            [sta::time_sta_ui [sta::worst_slack_cmd min]] $setup]
        incr swapped
    }
    puts "port_skew: $swapped of [dict size $leaves] leaf buffers to the fastest flavour"
    report_offsets [port_offsets $registers] after
}

# late subtrees by flavour
# The tree builder reaches some leaves at the die's ends 30 to 40 ps after the rest, and their registers then set
# the clock's insertion delay. Every clock buffer whose registers all lie beyond the bound takes the fastest flavour,
# which keeps the layout and the extracted wires, unless the swap takes setup below the floor. On quadrant-route-7
# one round took CLK_Q's latest register from 415.8 to 393.4 ps in this session's terms, and a second gained
# nothing. Where the level asks, the walk goes on through clock gates, which take the fastest flavour as well: on
# quadrant-route-8 CLK_Q's latest registers, the link port's skid FLIT, hung behind a copy of its ICGx1 gate in the
# slow flavour, whose buffers below had already been swapped. A level may also name an early bound below the
# late one: a buffer then qualifies when its registers all lie beyond the early bound, which leaves a leaf that
# also drives a few registers short of the late bound no longer out, while no register comes near the clock's
# earliest.
proc clock_registers_below {inst} {
    set found {}
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[passes_through $load] || [string match ICG* $master]} {
            lappend found {*}[clock_registers_below $load]
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend found $iterm
        }
    }
    return $found
}

proc compare_x {a b} {
    return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

# A group whose swap takes setup below the floor is halved, and groups of up to eight buffers are given up, or of
# fewer where a level names a smaller size.
proc swap_group {group floor} {
    set db [ord::get_db]
    set changed {}
    foreach inst $group {
        set master [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
        $inst swapMaster [$db findMaster ${stem}SL]
        lappend changed [list $inst $master]
    }
    if {![llength $changed] || [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $floor} { return [llength $changed] }
    foreach entry $changed {
        lassign $entry inst master
        $inst swapMaster $master
    }
    set smallest [expr {[info exists ::eco_swap_group_given_up] ? $::eco_swap_group_given_up : 8}]
    if {[llength $group] <= $smallest} { return 0 }
    set half [expr {[llength $group] / 2}]
    return [expr {[swap_group [lrange $group 0 [expr {$half - 1}]] $floor] + [swap_group [lrange $group $half end] $floor]}]
}

proc swap_late_subtrees {clock bound_ps setup_floor_ps {through_gates 0} {early_ps ""}} {
    if {$early_ps eq ""} { set early_ps $bound_ps }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $setup_floor_ps)}]
    set swapped 0
    foreach round {1 2} {
        set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
        set late {}
        set above {}
        set latest 0.0
        dict for {pin corners} $latencies {
            set time [sta::time_sta_ui [dict get $corners SS]]
            set latest [expr {max($latest, $time)}]
            if {$time > $bound_ps} { dict set late [sta::sta_to_db_pin $pin] 1 }
            if {$time > $early_ps} { dict set above [sta::sta_to_db_pin $pin] 1 }
        }
        puts [format "late_subtrees: %s round %d, latest register at %.1f ps, %d beyond %.1f ps" $clock $round \
            $latest [dict size $late] $bound_ps]
        set checked {}
        set candidates {}
        foreach iterm [dict keys $late] {
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set inst [$driver getInst]
                set gate [expr {$through_gates && [string match ICG* [[$inst getMaster] getName]]}]
                if {!$gate && ![passes_through $inst]} break
                if {[dict exists $checked [$inst getName]]} break
                set below [clock_registers_below $inst]
                set all_late [expr {[llength $below] > 0}]
                foreach register $below {
                    if {![dict exists $above $register]} { set all_late 0; break }
                }
                dict set checked [$inst getName] 1
                if {!$all_late} break
                lappend candidates $inst
                set net [[$inst findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
            }
        }
        set candidates [lsort -command compare_x $candidates]
        set changed [swap_group $candidates $floor]
        puts [format "late_subtrees: %s round %d, %d of %d buffers to the fastest flavour, setup %.1f ps" $clock \
            $round $changed [llength $candidates] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        incr swapped $changed
        if {!$changed} break
    }
    return $swapped
}
