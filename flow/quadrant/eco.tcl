# routed hold repair
# The stages before routing judge hold with estimated clock wires, which left misses of 20 to 92 ps once extracted
# (quadrant-route-3). Here the extracted parasitics decide: every endpoint short of the margin takes delay cells at
# its pin while its setup slack stays above the floor, and no other cell moves.
set eco_endpoint_hold 1
# Setup paths still short of the margin take the fastest flavour before the delay cells go in: after routing,
# CLK_Q read -17.9 ps from the link port's request FLIT to the tag table (quadrant-route-4).
set eco_setup_swap_margin 5.0
# The endpoint repair compared slack in ps against margins in seconds up to quadrant-route-5, so it stopped at
# 0 ps whatever the margin, and the setup floor held nothing back. Sign-off then read every register endpoint at
# 0 ps or more (quadrant-signoff-7), so a real 5 ps covers the second extraction. On that database 4,014
# endpoints lay under 10 ps.
set eco_hold_margin 5.0
set eco_setup_floor 15.0
set eco_max_cells 12

# shift, timed at the slow corner in a session of its own
set eco_shift_sdc constraints/quadrant_shift.sdc
set eco_shift_swap_margin 10.0

# slew bounds at the slow corner
# The clock bound keeps the typical corner's 60 ps limit with a few ps for the routing of the new nets, and
# the data bound keeps 20 ps under the kit's 320.
set eco_clock_slew_ps 52.0
set eco_clock_sink_cell BUFx4_ASAP7_75t_L
set eco_clock_slew_rounds {1 2}
set eco_data_slew_ps 300.0

# ports, in the fourth round
# Port registers later than eco_port_skew_ps on their clock's mean take a faster leaf, 5 ps inside sign-off's 50.
# Flat timing counts the ring's input budgets from the mean CLK_R arrival over the vaults' registers too, 105.2 ps
# ahead of the top's own at SS, and read ring_in_valid to the ring node -5.5 ps short of hold there (flat report
# on quadrant-route-6). The ring inputs' endpoints take that offset on top of their margin.
set eco_port_skew_ps 45.0
set eco_port_hold_extra {{ring_in_*} 105.2}
set eco_port_skew_rounds {4}
# The own clock report bounds CLK_Q's insertion at 350 ps and CLK_V's at 600 ps at SS on sign-off's parasitics.
# This session's extraction reads the latest registers of quadrant-route-7 later, CLK_Q 415.8 ps against the
# report's 378.5 and CLK_V 689.1 against 646.7, so the bounds here stand at about 328 and 582 ps in the report's
# terms.
# In the sixth round the walk goes on through the clock gates, and a buffer qualifies when its registers all lie
# beyond an early bound. CLK_V's skew over the quadrant counts from the vaults' earliest registers (470.2 ps in the
# report on quadrant-route-8) to the top's latest, the scan lockup latches and registers on column 3's gated tree
# (578.1 ps): this session read those 615.3 ps in its own terms, so the bound of 590 ps takes about the top's
# latest twenty, and the early bound of 560 ps keeps every swapped register well after the earliest. CLK_Q's
# earliest registers lie at 277.6 ps in the report, about 305 ps here, under its early bound of 325 ps.
set eco_late_subtrees {
    4 {bounds {CLK_Q 360.0 CLK_V 620.0} gates 0}
    6 {bounds {CLK_Q 360.0 CLK_V 590.0} early {CLK_Q 325.0 CLK_V 560.0} gates 1}
}

# vault pins, in the fourth round
# A vault's port registers must arrive within 15 ps of the top's own registers' mean (review R10). The tree aims
# each vault pin with estimated wires, so the routed pins still lie some picoseconds apart. Each vault pin's hang
# buffer takes the size and flavour that brings the vault's port registers nearest the mean on the extracted wires,
# within the clock slew bound.
set eco_clock_trim_rounds {4 6}
proc eco_clock_trim {} {
    if {$::eco_round == 6} {
        eco_clock_trim_weighed
        eco_sram_trim
        return
    }
    if {$::eco_round == 8} {
        eco_sram_retap
        return
    }
    if {$::eco_round == 9} {
        eco_late_latches
        eco_sram_trim
        return
    }
    if {$::eco_round == 10} {
        eco_sram_retap 0
        return
    }
    if {$::eco_round == 11} {
        eco_sram_delay_trim
        return
    }
    if {$::eco_round == 12} {
        eco_late_latches
        eco_sram_delay_remove
        return
    }
    source [file join $::env(FLOW_BUILD) vault vault_SS_ports.tcl]
    set mean [mean_clock_arrival CLK_V SS]
    set db [ord::get_db]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![regexp {^clkvault_hang(\d+)$} [$inst getName] -> index]} continue
        set pin [get_pins u_vault$index/clk_v]
        set vertex [lindex [$pin vertices] 0]
        set original [$inst getMaster]
        sta::worst_slack_cmd max
        set before [expr {[sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] CLK_V SS]] \
            + $vault_port_latency - $mean}]
        set best [list $original $before]
        foreach size {BUFx12f BUFx8 BUFx6f BUFx5 BUFx4 BUFx3} {
            foreach flavour {L R SL} {
                $inst swapMaster [$db findMaster ${size}_ASAP7_75t_$flavour]
                sta::worst_slack_cmd max
                set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] CLK_V SS]]
                if {[get_property $pin slew_max] > $::eco_clock_slew_ps} continue
                set error [expr {$arrival + $vault_port_latency - $mean}]
                if {abs($error) < abs([lindex $best 1])} { set best [list [$inst getMaster] $error] }
            }
        }
        $inst swapMaster [lindex $best 0]
        $inst setPlacementStatus PLACED
        puts [format "eco: u_vault%s port registers %+.1f ps from the mean of %.1f ps, %+.1f ps with %s" $index \
            $before $mean [lindex $best 1] [[lindex $best 0] getName]]
    }
}

# vault pins at both corners, in the sixth round
# The fourth round aimed each vault pin at the slow corner alone. Flat timing (the own report, sign-off's
# parasitics) then read the port registers of quadrant-route-8 these picoseconds from the top's mean, earliest and
# latest, where this session predicted them within 4 ps of it at SS; at FF vaults 0, 6 and 7 came 11 to 30 ps late.
# The view gives the vault's clock latency as one figure, whatever the edge at its pin, while the vault's first
# buffer in flat timing sees the edge that the top's hang buffer drives over its wire. Before anything changes, the
# difference between flat timing and this session's prediction is taken for each vault and corner, and its slope
# in the pin's slow-corner slew is fitted over the eight vaults; each hang buffer then takes the size and flavour
# whose port registers, so predicted, lie nearest the mean at the worse of the two corners. The figures hold for
# quadrant-route-8's database only, which the first five rounds rebuild.
set eco_flat_port_offsets {
    SS {0 {1.4 16.1} 1 {2.0 16.7} 2 {4.3 19.1} 3 {4.6 19.4} 4 {0.4 15.1} 5 {4.2 19.0} 6 {-0.3 14.5} 7 {5.0 19.8}}
    FF {0 {15.3 26.6} 1 {6.8 18.1} 2 {6.8 18.1} 3 {9.3 20.7} 4 {2.1 13.5} 5 {3.8 15.2} 6 {10.9 22.2} 7 {18.1 29.5}}
}
set eco_trim_corners {SS FF}
# CLK_V's skew over the quadrant runs from the vaults' earliest registers, 42.8 ps ahead of their earliest port
# registers in every vault, to the top's latest register, 64.5 ps after the top's mean (quadrant-route-8, own clock
# report on sign-off's parasitics). A vault pin may not come so early that this exceeds 99 ps.
set eco_vault_early_lead 42.8
set eco_flat_top_latest 64.5
set eco_skew_bound 99.0

proc vault_views {} {
    set views {}
    foreach corner $::eco_trim_corners {
        source [file join $::env(FLOW_BUILD) vault vault_${corner}_ports.tcl]
        dict set views $corner [list $vault_port_latency {*}$vault_port_latency_spread]
    }
    return $views
}

# predicted port registers of a vault, as {corner {earliest latest}} from the top's mean, without the fit
proc predicted_ports {index views means} {
    set pin [get_pins u_vault$index/clk_v]
    sta::worst_slack_cmd max
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] CLK_V]
    set found {}
    foreach corner $::eco_trim_corners {
        set arrival [sta::time_sta_ui [dict get $arrivals $corner]]
        lassign [dict get $views $corner] latency early late
        dict set found $corner [list [expr {$arrival + $early - [dict get $means $corner]}] \
            [expr {$arrival + $late - [dict get $means $corner]}]]
    }
    return $found
}

proc pin_slew_ps {index} {
    return [get_property [get_pins u_vault$index/clk_v] slew_max]
}

# the top's latest CLK_V register at SS from the top's mean, in this session's terms
proc top_latest_from_mean {} {
    sta::worst_slack_cmd max
    set latest ""
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] CLK_V] {
        set time [sta::time_sta_ui [dict get $corners SS]]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    return [expr {$latest - [mean_clock_arrival CLK_V SS]}]
}

proc eco_before_repair {} {
    if {![dict exists $::eco_flat_port_offsets_by_round $::eco_round]} return
    set flat_offsets [dict get $::eco_flat_port_offsets_by_round $::eco_round]
    set views [vault_views]
    set means {}
    foreach corner $::eco_trim_corners { dict set means $corner [mean_clock_arrival CLK_V $corner] }
    if {$::eco_round == 6} {
        set seen [top_latest_from_mean]
        set ::eco_top_latest_correction [expr {$::eco_flat_top_latest - $seen}]
        puts [format "eco: the top's latest CLK_V register %.1f ps after its mean here, %.1f ps in flat timing" $seen \
            $::eco_flat_top_latest]
    }
    set ::eco_trim_fit {}
    set ::eco_trim_base {}
    foreach corner $::eco_trim_corners {
        set xs {}
        set ys {}
        foreach index {0 1 2 3 4 5 6 7} {
            lassign [dict get [predicted_ports $index $views $means] $corner] early late
            lassign [dict get $flat_offsets $corner $index] flat_early flat_late
            lappend xs [pin_slew_ps $index]
            lappend ys [expr {($flat_early + $flat_late - $early - $late) / 2}]
            dict set ::eco_trim_base $corner $index [list [lindex $ys end] [lindex $xs end]]
        }
        set n [llength $xs]
        set mx [expr {[tcl::mathop::+ {*}$xs] / double($n)}]
        set my [expr {[tcl::mathop::+ {*}$ys] / double($n)}]
        set sxx 0.0
        set sxy 0.0
        foreach x $xs y $ys {
            set sxx [expr {$sxx + ($x - $mx) ** 2}]
            set sxy [expr {$sxy + ($x - $mx) * ($y - $my)}]
        }
        # the slope is held within what a buffer's delay can take from its input edge
        set slope [expr {$sxx > 0 ? min(1.0, max(0.0, $sxy / $sxx)) : 0.0}]
        set intercept [expr {$my - $slope * $mx}]
        dict set ::eco_trim_fit $corner [list $intercept $slope]
        set residuals [lmap x $xs y $ys { format %+.1f [expr {$y - $intercept - $slope * $x}] }]
        puts [format "eco: %s flat offset %.1f ps %+.3f ps per ps of pin slew (slews %s ps), residuals %s ps" $corner \
            $intercept $slope [lmap x $xs { format %.1f $x }] $residuals]
    }
}

# the worse corner's farthest port register from the mean, as predicted with each vault's own offset and the
# fitted slope
proc weighed_error {index views means} {
    set slew [pin_slew_ps $index]
    set worst 0.0
    set parts {}
    dict for {corner range} [predicted_ports $index $views $means] {
        lassign [dict get $::eco_trim_fit $corner] intercept slope
        lassign [dict get $::eco_trim_base $corner $index] base base_slew
        set offset [expr {$base + $slope * ($slew - $base_slew)}]
        lassign $range early late
        set early [expr {$early + $offset}]
        set late [expr {$late + $offset}]
        set worst [expr {max($worst, abs($early), abs($late))}]
        lappend parts [format "%s %+.1f..%+.1f" $corner $early $late]
        if {$corner eq "SS"} { set earliest [expr {$early - $::eco_vault_early_lead}] }
    }
    return [list $worst [join $parts ", "] $earliest]
}

proc eco_clock_trim_weighed {} {
    set views [vault_views]
    set means {}
    foreach corner $::eco_trim_corners { dict set means $corner [mean_clock_arrival CLK_V $corner] }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set top_latest [expr {[top_latest_from_mean] + $::eco_top_latest_correction}]
    puts [format "eco: the top's latest CLK_V register now %.1f ps after its mean in flat terms" $top_latest]
    # a choice within the skew bound goes first, then the nearest port registers; with none within it, the least skew
    proc choice_key {error earliest top_latest} {
        set skew [expr {$top_latest - $earliest}]
        return [expr {$skew <= $::eco_skew_bound ? $error : 1000.0 + $skew}]
    }
    foreach index {0 1 2 3 4 5 6 7} {
        set inst [$block findInst clkvault_hang$index]
        set original [$inst getMaster]
        lassign [weighed_error $index $views $means] before before_text before_earliest
        set best [list $original [choice_key $before $before_earliest $top_latest] $before $before_text $before_earliest]
        foreach size {BUFx24 BUFx16f BUFx12f BUFx8 BUFx6f BUFx5 BUFx4 BUFx3} {
            foreach flavour {L R SL} {
                $inst swapMaster [$db findMaster ${size}_ASAP7_75t_$flavour]
                if {[pin_slew_ps $index] > $::eco_clock_slew_ps} continue
                lassign [weighed_error $index $views $means] error text earliest
                set key [choice_key $error $earliest $top_latest]
                if {$key < [lindex $best 1]} { set best [list [$inst getMaster] $key $error $text $earliest] }
            }
        }
        $inst swapMaster [lindex $best 0]
        $inst setPlacementStatus PLACED
        puts [format "eco: u_vault%d port registers within %.1f ps (%s), skew %.1f ps, with %s; %.1f ps (%s), skew %.1f ps, with %s" \
            $index [lindex $best 2] [lindex $best 3] [expr {$top_latest - [lindex $best 4]}] [[lindex $best 0] getName] \
            $before $before_text [expr {$top_latest - $before_earliest}] [$original getName]]
    }
}

# SRAM clock pins, in the sixth round
# The tree aims each SRAM clock pin 40 ps ahead of the mean arrival of the registers that launch its inputs, on
# estimated wires. The own clock report read quadrant-route-8's 56 pins -10.3 to 89.8 ps ahead on sign-off's
# parasitics, 29 of them outside 30 to 50. Each SRAM's hang buffer takes the size and flavour that brings its lead
# nearest 40 ps on the extracted wires at SS, so long as setup stays above the floor and the clock slew within its
# bound. A vault that launches counts with its pin's arrival, the view's port latency and the flat offset read
# before the round.
set eco_sram_lead_ps 40.0

proc ss_arrival {pin clock} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock SS]} { return "" }
    return [sta::time_sta_ui [dict get $arrivals $clock SS]]
}

proc sram_launch_mean {sram_pin clock views} {
    set inst [$sram_pin getInst]
    set inputs [expr {[[$sram_pin getMTerm] getName] eq "wclk" ? {wen_in waddr_in* wdata_in* wmask_in*} : {ren_in raddr_in*}}]
    set pins {}
    foreach input $inputs { lappend pins {*}[get_pins -quiet [$inst getName]/$input] }
    set times {}
    foreach start [get_fanin -to $pins -flat -startpoints_only] {
        set db [sta::sta_to_db_pin $start]
        if {$db eq "NULL" || $db eq ""} continue
        set launcher [$db getInst]
        if {[[$launcher getMaster] getName] eq "mvc_vault"} {
            if {$clock ne "CLK_V"} continue
            regexp {(\d+)$} [$launcher getName] -> index
            set time [ss_arrival [get_pins [$launcher getName]/clk_v] CLK_V]
            set offset [lindex [dict get $::eco_trim_base SS $index] 0]
            dict set times [$launcher getName] [expr {$time + [lindex [dict get $views SS] 0] + $offset}]
        } elseif {[regexp {^(DFF|SDF)} [[$launcher getMaster] getName]]} {
            set time [ss_arrival [get_pins [$launcher getName]/CLK] $clock]
            if {$time ne ""} { dict set times [$launcher getName] $time }
        }
    }
    if {![dict size $times]} { return "" }
    return [expr {[tcl::mathop::+ {*}[dict values $times]] / double([dict size $times])}]
}

proc eco_sram_trim {} {
    set views [vault_views]
    set db [ord::get_db]
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $::eco_setup_floor)}]
    set masters {}
    foreach size {BUFx24 BUFx16f BUFx12f BUFx8 BUFx6f BUFx5 BUFx4 BUFx3 BUFx2} {
        foreach flavour {L R SL} { lappend masters [$db findMaster ${size}_ASAP7_75t_$flavour] }
    }
    set leads {}
    foreach inst [$block getInsts] {
        if {![string match clksram_hang* [$inst getName]]} continue
        set sram_pin ""
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match fakeregfile* [[[$iterm getInst] getMaster] getName]]} { set sram_pin $iterm }
        }
        if {$sram_pin eq ""} continue
        set pin [get_pins [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]]
        set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
        set launch [sram_launch_mean $sram_pin $clock $views]
        if {$launch eq ""} continue
        set original [$inst getMaster]
        set aim [sram_aim $sram_pin]
        set before [expr {$launch - [ss_arrival $pin $clock]}]
        set best [list $original [expr {abs($before - $aim)}] $before]
        foreach master $masters {
            $inst swapMaster $master
            sta::worst_slack_cmd max
            if {[get_property $pin slew_max] > $::eco_clock_slew_ps} continue
            if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $floor} continue
            set lead [expr {$launch - [ss_arrival $pin $clock]}]
            if {abs($lead - $aim) < [lindex $best 1]} {
                set best [list $master [expr {abs($lead - $aim)}] $lead]
            }
        }
        $inst swapMaster [lindex $best 0]
        $inst setPlacementStatus PLACED
        lappend leads [lindex $best 2]
        puts [format "eco: %s on %s %.1f ps ahead of its launching registers with %s, %.1f ps with %s" \
            [get_full_name $pin] $clock [lindex $best 2] [[lindex $best 0] getName] $before [$original getName]]
    }
    sta::worst_slack_cmd max
    puts [format "eco: %d SRAM clock pins %.1f to %.1f ps ahead, setup %.1f ps" [llength $leads] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# SRAM clock taps, in the eighth round, and their trim, in the ninth
# The sixth round's swaps left quadrant-route-10's 56 SRAM clock pins -11.1 to 92.8 ps ahead of their launching
# registers, 32 of them outside 30 to 50 (own clock report on sign-off's parasitics): a swap moves a pin by a few
# picoseconds, and some pins hang 25 to 50 ps from their aim, behind the tap that the tree chose on estimated wires.
# Flat timing at FF read hold -2.3 ps at column 4's second staging SRAM, whose write clock came 23.7 ps ahead at SS.
# In the eighth round a pin more than 7 ps from its aim has its hang buffer moved to another tap of its own tree
# within 60 um, through buffers alone so that no clock gate is passed or left, where the tap's arrival with the
# buffer and the wire to the pin comes within 7 ps of the aim by the tree's wire model. Otherwise a pin that comes
# too late has its buffer moved beside it, so that the long wire, 46 to 81 um for some pins, carries the buffer's
# input instead of the SRAM's clock pin, and a pin that comes too early takes delay cells in front of its buffer.
# A staging SRAM's write clock, whose inputs the vaults launch, aims 44 ps ahead, so that flat hold at FF gains
# some picoseconds over the other pins' aim of 40. In the ninth round the sixth round's swaps take each pin to its
# aim on the extracted wires, and in the tenth a pin still more than 7 ps too early takes delay cells, with no
# other move. Vaults that launch count with the flat offsets of quadrant-route-10 (own flat reports on sign-off's
# parasitics).
set eco_flat_port_offsets_by_round [dict create 6 $eco_flat_port_offsets]
foreach round {8 9 10 11 12} {
    dict set eco_flat_port_offsets_by_round $round {
        SS {0 {-10.5 4.2} 1 {-6.2 8.6} 2 {-5.9 8.9} 3 {-4.8 10.0} 4 {-2.6 12.1} 5 {-9.7 5.0} 6 {-1.4 13.4} 7 {-7.3 7.5}}
        FF {0 {8.8 20.2} 1 {3.2 14.6} 2 {0.9 12.3} 3 {5.2 16.6} 4 {0.9 12.3} 5 {-1.5 9.9} 6 {8.2 19.6} 7 {13.3 24.7}}
    }
}
lappend eco_clock_trim_rounds 8 9 10 11 12
set eco_sram_vault_write_lead_ps 44.0
set eco_sram_tap_tolerance_ps 7.0
set eco_sram_delay_cell BUFx2_ASAP7_75t_L
set eco_sram_delay_step_ps 17.0
set eco_sram_near_um 8.0

# a pin's aim; the sixth round aimed every pin at eco_sram_lead_ps
proc sram_aim {sram_pin} {
    if {$::eco_round == 6} { return $::eco_sram_lead_ps }
    if {[[$sram_pin getMTerm] getName] eq "wclk" && [string match u_column*.u_staging_sram* [[$sram_pin getInst] getName]]} {
        return $::eco_sram_vault_write_lead_ps
    }
    return $::eco_sram_lead_ps
}

proc sram_hang_pin {inst} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match fakeregfile* [[[$iterm getInst] getMaster] getName]]} { return $iterm }
    }
    return ""
}

proc tap_location {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getInst] isBlock]} { set box [$iterm getBBox] }
    set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]]
}

# the clock tree's wire model behind a tap buffer, fitted at SS over 30 to 290 um (the quadrant's clock step)
proc tap_wire_ps {from to} {
    lassign [tap_location $from] x0 y0
    lassign [tap_location $to] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    return [list [expr {0.65 * $length + 0.0018 * $length ** 2}] $length]
}

proc is_clock_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# the nets of a pin's tree that reach it through buffers alone, leaving out the nets of the hang buffers
proc buffer_domain {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set nets {}
    set open [list $net]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match clk*_hang* [[$driver getInst] getName]]} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_clock_buffer $inst]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend open $output }
        }
    }
    return $nets
}

proc eco_sram_retap {{moves 1}} {
    set views [vault_views]
    set block [ord::get_db_block]
    set moved 0
    set beside 0
    set delayed 0
    foreach inst [$block getInsts] {
        if {![string match clksram_hang* [$inst getName]]} continue
        set sram_pin [sram_hang_pin $inst]
        if {$sram_pin eq ""} continue
        set pin [get_pins [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]]
        sta::worst_slack_cmd max
        set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
        set launch [sram_launch_mean $sram_pin $clock $views]
        if {$launch eq ""} continue
        set aim [sram_aim $sram_pin]
        set arrival [ss_arrival $pin $clock]
        set lead [expr {$launch - $arrival}]
        set name [get_full_name $pin]
        if {abs($lead - $aim) <= $::eco_sram_tap_tolerance_ps} {
            puts [format "eco: %s on %s %.1f ps ahead, aim %.1f ps, kept" $name $clock $lead $aim]
            continue
        }
        set tap [[$inst findITerm A] getNet]
        set driver [$tap getFirstOutput]
        set driver_time [ss_arrival [get_pins [$driver getName]] $clock]
        if {$driver_time eq ""} continue
        set offset [expr {$arrival - $driver_time - [lindex [tap_wire_ps $driver $sram_pin] 0]}]
        # the nearest tap within 60 um, as the wire model is rough beyond that, taken only where it brings the pin
        # within the tolerance
        set goal [expr {$launch - $aim}]
        set best [list $tap [expr {abs($lead - $aim)}] $arrival [lindex [tap_wire_ps $driver $sram_pin] 1]]
        foreach net [buffer_domain $tap] {
            set candidate [$net getFirstOutput]
            if {$candidate eq "NULL"} continue
            set time [ss_arrival [get_pins [$candidate getName]] $clock]
            if {$time eq ""} continue
            lassign [tap_wire_ps $candidate $sram_pin] wire length
            if {$length > 60.0} continue
            set predicted [expr {$time + $offset + $wire}]
            set error [expr {abs($predicted - $goal)}]
            if {$error < [lindex $best 1]} { set best [list $net $error $predicted $length] }
        }
        lassign $best net error predicted length
        if {$net ne $tap && (!$moves || $error > $::eco_sram_tap_tolerance_ps)} {
            set net $tap
            set predicted $arrival
            set length [lindex [tap_wire_ps $driver $sram_pin] 1]
        }
        if {$net ne $tap} {
            set input [$inst findITerm A]
            $input disconnect
            $input connect $net
            lassign [tap_location [$net getFirstOutput]] x y
            set microns [$block getDbUnitsPerMicron]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
            incr moved
        }
        set new_lead [expr {$launch - $predicted}]
        # A pin still late by the model takes its buffer beside it, so that the long wire carries the buffer's input
        # instead of the SRAM's clock pin.
        set near ""
        if {$moves && $aim - $new_lead > $::eco_sram_tap_tolerance_ps} {
            set box [$sram_pin getBBox]
            set microns [$block getDbUnitsPerMicron]
            set x [expr {[$box xMin] - round($::eco_sram_near_um * $microns)}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            $inst setPlacementStatus PLACED
            $inst setLocation $x $y
            set near [format ", buffer moved %.1f um west of the pin" $::eco_sram_near_um]
            incr beside
        }
        set cells 0
        if {$new_lead - $aim > $::eco_sram_tap_tolerance_ps} {
            set cells [expr {int(round(($new_lead - $aim) / $::eco_sram_delay_step_ps))}]
            # A later read clock delays the read data, into the packer for a staging SRAM, so the cells stop where the
            # worst setup slack of the paths that the pin launches would fall below the floor.
            if {[[$sram_pin getMTerm] getName] eq "rclk"} {
                set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1 -sort_by_slack]
                if {[llength $paths]} {
                    set room [expr {[sta::time_sta_ui [[lindex $paths 0] slack]] - $::eco_setup_floor}]
                    set cells [expr {min($cells, max(0, int(floor($room / $::eco_sram_delay_step_ps))))}]
                }
            }
            lassign [tap_location [$net getFirstOutput]] x y
            set pins [list [get_pins [$inst getName]/A]]
            for {set step 0} {$step < $cells} {incr step} {
                set cell_name [$inst getName]_delay$step
                insert_buffer -buffer_cell $::eco_sram_delay_cell -load_pins $pins -location [list $x $y] \
                    -buffer_name $cell_name -net_name ${cell_name}_net
                set buffer [[[$inst findITerm A] getNet] getFirstOutput]
                [[[$buffer getInst] findITerm Y] getNet] setSigType CLOCK
                set pins [list [get_pins [[$buffer getInst] getName]/A]]
            }
            set new_lead [expr {$new_lead - $cells * $::eco_sram_delay_step_ps}]
            incr delayed $cells
        }
        puts [format "eco: %s on %s %.1f ps ahead, aim %.1f ps: tap %s at %.0f um, %d delay cells, %.1f ps ahead by the model%s" \
            $name $clock $lead $aim [$net getName] $length $cells $new_lead $near]
    }
    puts "eco: $moved SRAM hang buffers on other taps, $beside beside their pins, $delayed delay cells"
}

# late lockup latches, in the ninth round
# CLK_V's skew over the quadrant read 102.2 ps at SS on quadrant-route-10, from vault 0's earliest register
# (456.7 ps) to the top's latest ones, which are all scan lockup latches: three on column 0's gated tree at 558.6
# to 558.8 ps, then two at 556.0 and 556.8 ps, and every latch from 551 ps up (one-off query of the own clock
# report's latencies on sign-off's parasitics). The sixth round had already taken their subtrees to the fastest
# flavour. A lockup latch of CLK_V within eco_latch_window_ps of the top's latest CLK_V register here moves its
# clock pin one buffer up its tree, to the net that drives its leaf buffer, behind the same clock gate. Its edge
# then comes one buffer earlier, far from the vaults' earliest registers, and the hold repair of the round that
# follows judges its hops on the extracted wires. The delay cells of the tenth and eleventh rounds load the chains
# that clock the columns' own registers, and the flow's extraction of the eleventh round's layout read three
# lockup latches on column 5's gated tree 568.8 to 571.8 ps and CLK_V's skew 114.0 ps (own clock report), so the
# twelfth round moves the latches within 16 ps of the latest, about the eight latest in the report.
set eco_latch_window_ps {9 8.0 12 16.0}

proc eco_late_latches {} {
    sta::worst_slack_cmd max
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] CLK_V]
    set latest ""
    set found {}
    dict for {pin corners} $latencies {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
        set time [sta::time_sta_ui [dict get $corners SS]]
        if {$latest eq "" || $time > $latest} { set latest $time }
        lappend found [list $iterm $time $master]
    }
    set moved 0
    foreach entry [lsort -real -decreasing -index 1 $found] {
        lassign $entry iterm time master
        if {$time < $latest - [dict get $::eco_latch_window_ps $::eco_round]} break
        set name [[$iterm getInst] getName]
        if {![string match DLL* $master]} {
            puts [format "eco: %s at %.1f ps is no lockup latch, kept" $name $time]
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
            puts [format "eco: %s at %.1f ps hangs on no buffer, kept" $name $time]
            continue
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        $iterm disconnect
        $iterm connect $parent
        incr moved
        puts [format "eco: %s at %.1f ps moves from %s to %s" $name $time [[$driver getInst] getName] [$parent getName]]
    }
    puts [format "eco: the top's latest CLK_V register at %.1f ps, %d lockup latches one buffer earlier" $latest $moved]
}

# SRAM delay cells, in the eleventh round
# The tenth round's delay cells stand at their tap and drive the wire to a hang buffer that the eighth round moved
# beside its SRAM, so a cell took 22 ps at FF where the session had counted its unrouted net, and the flow's final
# extraction of the tenth round's layout read CLK_V hold -4.7 ps at FF at column 5's second staging SRAM's write
# data. Each delay cell takes the size and flavour that brings its pin nearest the aim while the hold slack of the
# SRAM's inputs at FF stays at least eco_sram_hold_ps and setup above the floor, or the one with the most hold
# slack where none does.
set eco_sram_hold_ps 8.0

proc sram_input_hold {sram_inst} {
    set pins {}
    foreach pattern {wen_in waddr_in* wdata_in* wmask_in* ren_in raddr_in*} {
        lappend pins {*}[get_pins -quiet [$sram_inst getName]/$pattern]
    }
    set paths [find_timing_paths -to $pins -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return 1e9 }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc eco_sram_delay_trim {} {
    set views [vault_views]
    set db [ord::get_db]
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $::eco_setup_floor)}]
    set masters {}
    foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx12f} {
        foreach flavour {L R SL} { lappend masters [$db findMaster ${size}_ASAP7_75t_$flavour] }
    }
    foreach inst [$block getInsts] {
        if {![regexp {^(clksram_hang\d+)_delay\d+$} [$inst getName]]} continue
        # the hang buffer at the end of the cell's chain, and its SRAM pin
        set hang $inst
        while {[string match clksram_hang*_delay* [$hang getName]]} {
            set load ""
            foreach iterm [[[$hang findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} { set load [$iterm getInst] }
            }
            if {$load eq ""} break
            set hang $load
        }
        set sram_pin [sram_hang_pin $hang]
        if {$sram_pin eq ""} continue
        set sram [$sram_pin getInst]
        set pin [get_pins [$sram getName]/[[$sram_pin getMTerm] getName]]
        sta::worst_slack_cmd max
        set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
        set launch [sram_launch_mean $sram_pin $clock $views]
        if {$launch eq ""} continue
        set aim [sram_aim $sram_pin]
        set original [$inst getMaster]
        set before_lead [expr {$launch - [ss_arrival $pin $clock]}]
        set before_hold [sram_input_hold $sram]
        set best ""
        set most ""
        foreach master $masters {
            $inst swapMaster $master
            sta::worst_slack_cmd max
            set lead [expr {$launch - [ss_arrival $pin $clock]}]
            set hold [sram_input_hold $sram]
            set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
            if {$most eq "" || $hold > [lindex $most 2]} { set most [list $master $lead $hold] }
            if {$hold < $::eco_sram_hold_ps || $setup < $floor} continue
            if {$best eq "" || abs($lead - $aim) < abs([lindex $best 1] - $aim)} { set best [list $master $lead $hold] }
        }
        if {$best eq ""} { set best $most }
        $inst swapMaster [lindex $best 0]
        $inst setPlacementStatus PLACED
        puts [format "eco: %s for %s: %.1f ps ahead, hold %.1f ps with %s; %.1f ps ahead, hold %.1f ps with %s" \
            [$inst getName] [get_full_name $pin] [lindex $best 1] [lindex $best 2] [[lindex $best 0] getName] \
            $before_lead $before_hold [$original getName]]
    }
}

# SRAM delay cells short of hold, in the twelfth round
# With the eleventh round's sizes, column 5's second staging SRAM's write inputs held 7.4 ps at FF in the session's
# own terms, the most that any size gave, where flat timing on the flow's extraction read -0.3 ps at its
# wdata_in[61]; flat timing read quadrant-route-10's staging SRAM inputs some 7 ps below the session. A delay
# cell that leaves its SRAM's inputs under eco_sram_hold_ps at FF is taken out, so that the pin comes earlier by
# the cell, and its lead is left to lie where it falls.
proc eco_sram_delay_remove {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^clksram_hang\d+_delay\d+$} [$inst getName]]} continue
        set hang $inst
        while {[string match clksram_hang*_delay* [$hang getName]]} {
            set load ""
            foreach iterm [[[$hang findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} { set load [$iterm getInst] }
            }
            if {$load eq ""} break
            set hang $load
        }
        set sram_pin [sram_hang_pin $hang]
        if {$sram_pin eq ""} continue
        sta::worst_slack_cmd max
        set hold [sram_input_hold [$sram_pin getInst]]
        if {$hold >= $::eco_sram_hold_ps} continue
        set name [$inst getName]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        puts [format "eco: %s taken out, the inputs of %s held %.1f ps at FF" $name [[$sram_pin getInst] getName] $hold]
    }
    puts "eco: $removed SRAM delay cells taken out"
}
