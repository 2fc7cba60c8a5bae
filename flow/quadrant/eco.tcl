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
# Every round holds the input ports' endpoints to the margin plus the lead of their budgets' pin on the mean arrival
# that flat timing counts from (flow/lib/eco.tcl), which for CLK_R lies about 105 ps ahead of the top's own at SS.
set eco_port_skew_ps 45.0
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
set eco_clock_trim_rounds {4 6 8 9 10 13 14 17 20 21 23 24}
proc eco_clock_trim {} {
    if {$::eco_round == 24} {
        eco_vault_feed_trim
        return
    }
    if {$::eco_round == 20} {
        eco_latest_leaves CLK_V $::eco_latest_window_ps
        eco_clock_trim_weighed
        set ::eco_sram_window $::eco_sram_window_15
        set ::eco_sram_tap_um $::eco_sram_tap_um_15
        set ::eco_sram_sizes 1
        set ::eco_sram_tap_bias_ps $::eco_sram_tap_bias_15
        eco_sram_retap
        return
    }
    if {$::eco_round == 21} {
        eco_sram_flavours
        return
    }
    if {$::eco_round == 23} {
        eco_latest_gates CLK_V $::eco_latest_window_ps
        eco_latest_leaves CLK_V $::eco_latest_window_ps
        set latest [expr {[top_latest_from_mean] + $::eco_top_latest_correction}]
        set ::eco_vault_early_ps [expr {$latest + $::eco_vault_early_lead_19 - $::eco_skew_aim_23}]
        puts [format "eco: the top's latest CLK_V register %.1f ps after its mean in flat terms; vault port registers no\
            earlier than %.1f ps at SS" $latest $::eco_vault_early_ps]
        eco_vault_flavour_trim
        return
    }
    if {$::eco_round == 13} {
        set ::eco_flat_sram_leads $::eco_flat_sram_leads_15
        set ::eco_sram_window $::eco_sram_window_15
        set ::eco_sram_tap_um $::eco_sram_tap_um_15
        set ::eco_sram_sizes 1
        set ::eco_sram_tap_bias_ps $::eco_sram_tap_bias_15
        eco_sram_retap
        return
    }
    if {$::eco_round == 14} {
        eco_sram_flavours
        return
    }
    if {$::eco_round == 17} {
        eco_vault_flavour_trim
        return
    }
    if {$::eco_round == 9} {
        eco_sram_retap
        return
    }
    if {$::eco_round == 10} {
        eco_sram_flavours
        return
    }
    if {$::eco_round == 8} {
        eco_latest_leaves CLK_V $::eco_latest_window_ps
        return
    }
    if {$::eco_round == 6} {
        eco_clock_trim_weighed
        eco_sram_trim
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
    if {$::eco_round == 20} {
        set ::eco_flat_port_offsets $::eco_flat_port_offsets_18
        set ::eco_vault_early_lead $::eco_vault_early_lead_18
        set ::eco_flat_top_latest $::eco_flat_top_latest_18
        eco_bounds_from_report
        eco_sram_offsets_before
        set ::eco_swap_group_given_up 1
        set ::eco_vault_series_cell BUFx4_ASAP7_75t_R
    } elseif {$::eco_round == 23} {
        set views [vault_views]
        set means {}
        foreach corner $::eco_trim_corners { dict set means $corner [mean_clock_arrival CLK_V $corner] }
        set ::eco_vault_offsets_before {}
        foreach index {0 1 2 3 4 5 6 7} {
            dict set ::eco_vault_offsets_before $index [vault_flat_offsets $index $views $means $::eco_flat_port_windows_19]
        }
        set seen [top_latest_from_mean]
        set ::eco_top_latest_correction [expr {$::eco_flat_top_latest_19 - $seen}]
        set ::eco_latest_mean_ps $::eco_latest_mean_23
        puts [format "eco: the top's latest CLK_V register %.1f ps after its mean here, %.1f ps in flat timing" $seen \
            $::eco_flat_top_latest_19]
        return
    } elseif {$::eco_round != 6} {
        return
    }
    set views [vault_views]
    set means {}
    foreach corner $::eco_trim_corners { dict set means $corner [mean_clock_arrival CLK_V $corner] }
    set seen [top_latest_from_mean]
    set ::eco_top_latest_correction [expr {$::eco_flat_top_latest - $seen}]
    puts [format "eco: the top's latest CLK_V register %.1f ps after its mean here, %.1f ps in flat timing" $seen \
        $::eco_flat_top_latest]
    set ::eco_trim_fit {}
    set ::eco_trim_base {}
    foreach corner $::eco_trim_corners {
        set xs {}
        set ys {}
        foreach index {0 1 2 3 4 5 6 7} {
            lassign [dict get [predicted_ports $index $views $means] $corner] early late
            lassign [dict get $::eco_flat_port_offsets $corner $index] flat_early flat_late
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
        set series 0
        while 1 {
            foreach size {BUFx24 BUFx16f BUFx12f BUFx8 BUFx6f BUFx5 BUFx4 BUFx3} {
                foreach flavour {L R SL} {
                    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_$flavour]
                    if {[pin_slew_ps $index] > $::eco_clock_slew_ps} continue
                    lassign [weighed_error $index $views $means] error text earliest
                    set key [choice_key $error $earliest $top_latest]
                    if {$key < [lindex $best 1]} { set best [list [$inst getMaster] $key $error $text $earliest] }
                }
            }
            # Where a round names a series cell and every choice leaves the vault's earliest register too early for
            # the skew bound, the hang buffer takes that cell ahead of it, beside it, and is chosen again.
            if {$series || ![info exists ::eco_vault_series_cell] || [lindex $best 1] < 1000.0} break
            $inst swapMaster [lindex $best 0]
            lassign [$inst getLocation] x y
            set microns [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $::eco_vault_series_cell -load_pins [get_pins clkvault_hang$index/A] \
                -buffer_name clkvault_series$index -net_name clkvault_series${index}_net \
                -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
            [[$inst findITerm A] getNet] setSigType CLOCK
            set series 1
            lassign [weighed_error $index $views $means] error text earliest
            set best [list [$inst getMaster] [choice_key $error $earliest $top_latest] $error $text $earliest]
            puts [format "eco: u_vault%d too early for the skew bound with every choice; %s ahead of its hang buffer: %s, skew %.1f ps" \
                $index $::eco_vault_series_cell $text [expr {$top_latest - $earliest}]]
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
        set before [expr {$launch - [ss_arrival $pin $clock]}]
        set best [list $original [expr {abs($before - $::eco_sram_lead_ps)}] $before]
        foreach master $masters {
            $inst swapMaster $master
            sta::worst_slack_cmd max
            if {[get_property $pin slew_max] > $::eco_clock_slew_ps} continue
            if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $floor} continue
            set lead [expr {$launch - [ss_arrival $pin $clock]}]
            if {abs($lead - $::eco_sram_lead_ps) < [lindex $best 1]} {
                set best [list $master [expr {abs($lead - $::eco_sram_lead_ps)}] $lead]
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

# the top's latest CLK_V sinks, in the eighth round
# CLK_V's skew over the quadrant read 102.2 ps against 100 on quadrant-route-10 (own clock report, sign-off's
# parasitics), from vault 0's earliest register at 456.7 ps to the top's latest at 558.8 ps. The top's latest sinks
# are scan lockup latches, timed on their clock's falling edge, which comes some picoseconds after the rising edge
# that times the registers on the same leaves: column 0's three at 558.6 to 558.8 ps, then 556.8, 556.0, 553.8 and
# 553.2 ps. Their leaf buffers and chain cells are BUFx12f_ASAP7_75t_L: the sixth round swaps only a buffer whose
# registers all lie beyond its early bound.
# The round changes masters alone, so the routed wires stay as they are and nothing is routed again. In each pass,
# every sink within eco_latest_window_ps of this session's latest has the lowest buffer between it and its clock
# gate that is not yet of the fastest flavour take that flavour. A group of swaps is kept only while setup stays
# above its floor, hold above the lower of its margin and its slack before the round, and the top's mean CLK_V
# arrival within eco_latest_mean_ps of where it was at each corner; a group that breaks one is halved, and single
# buffers are given up. The mean bounds R10 (review case): each vault's port registers lie that much later from
# the mean once it moves, and on quadrant-route-10 they reached 13.4 ps at SS and 14.6 ps at FF against 15.
# Clock gates keep their flavour, since a vault hangs behind each column gate, and the vaults' registers do not move.
# Trials on quadrant-route-10's routed database, in this session's terms: two passes without the bound on the mean
# took the latest sink from 596.0 to 588.4 ps and the top's mean from 552.7 to 551.0 ps at SS. Moving the seven
# latest latches one buffer up their trees, each within 25 um of its new driver, left 132 routing violations, and 290
# after a round that routed those nets again (runs/latest-sinks.rst).
set eco_latest_window_ps 6.0
set eco_latest_passes 4
set eco_latest_mean_ps {SS 0.8 FF 0.3}
set eco_swap_only_rounds {8 17 23 24}

proc latest_sinks {clock count} {
    set rows {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        lappend rows [list [sta::time_sta_ui [dict get $corners SS]] $pin]
    }
    return [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]]
}

# whether a buffer's subtree reaches a clock gate or a vault, through buffers
proc drives_gate_or_vault {inst} {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "mvc_vault" || [string match ICG* [$master getName]]} { return 1 }
        if {[passes_through [$iterm getInst]] && [drives_gate_or_vault [$iterm getInst]]} { return 1 }
    }
    return 0
}

# the lowest buffer between a clock pin and its clock gate or root that is not yet of the fastest flavour; a buffer
# whose subtree reaches a clock gate or a vault ends the search. An SRAM clock pin behind a swapped buffer comes
# earlier with its registers.
proc slow_buffer_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![passes_through $inst] || [drives_gate_or_vault $inst]} { return "" }
        if {[regexp {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc worst_hold_ps {} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return 1e9 }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# whether the swaps so far keep setup, hold and the top's mean within their bounds
proc latest_swaps_hold {clock} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup < $::latest_floor(setup)} { return 0 }
    if {[worst_hold_ps] < $::latest_floor(hold)} { return 0 }
    dict for {corner bound} $::eco_latest_mean_ps {
        if {abs([mean_clock_arrival $clock $corner] - $::latest_mean($corner)) > $bound} { return 0 }
    }
    return 1
}

proc swap_checked {group clock} {
    set db [ord::get_db]
    set changed {}
    foreach inst $group {
        set master [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
        $inst swapMaster [$db findMaster ${stem}SL]
        lappend changed [list $inst $master]
    }
    if {![llength $changed]} { return 0 }
    sta::worst_slack_cmd max
    if {[latest_swaps_hold $clock]} { return [llength $changed] }
    foreach entry $changed {
        lassign $entry inst master
        $inst swapMaster $master
    }
    sta::worst_slack_cmd max
    if {[llength $group] <= 1} { return 0 }
    set half [expr {[llength $group] / 2}]
    return [expr {[swap_checked [lrange $group 0 [expr {$half - 1}]] $clock] + [swap_checked [lrange $group $half end] $clock]}]
}

proc eco_latest_leaves {clock window_ps} {
    sta::worst_slack_cmd max
    set ::latest_floor(setup) [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $::eco_setup_floor)}]
    set ::latest_floor(hold) [expr {min([worst_hold_ps], $::eco_hold_margin)}]
    foreach corner {SS FF} { set ::latest_mean($corner) [mean_clock_arrival $clock $corner] }
    set first [lindex [latest_sinks $clock 1] 0 0]
    set latest $first
    set total 0
    for {set pass 1} {$pass <= $::eco_latest_passes} {incr pass} {
        set buffers {}
        set sinks 0
        foreach row [latest_sinks $clock 300] {
            lassign $row time pin
            if {$time < $latest - $window_ps} break
            incr sinks
            set buffer [slow_buffer_above [sta::sta_to_db_pin $pin]]
            set text "none left to swap"
            if {$buffer ne ""} {
                dict set buffers [$buffer getName] $buffer
                set text "[$buffer getName] ([[$buffer getMaster] getName])"
            }
            puts [format "eco: %s pass %d late sink %s at %.1f ps, buffer %s" $clock $pass [get_full_name $pin] $time $text]
        }
        set group [lsort -command compare_x [dict values $buffers]]
        set changed [swap_checked $group $clock]
        incr total $changed
        set now [lindex [latest_sinks $clock 1] 0]
        puts [format "eco: %s pass %d, %d sinks within %.1f ps of the latest at %.1f ps, %d of %d buffers to the fastest\
            flavour; latest now %s at %.1f ps" $clock $pass $sinks $window_ps $latest $changed [llength $group] \
            [get_full_name [lindex $now 1]] [lindex $now 0]]
        if {!$changed || [lindex $now 0] >= $latest - 0.05} break
        set latest [lindex $now 0]
    }
    puts [format "eco: %s latest sink %.1f ps, %.1f ps before; %d buffers swapped; setup %.1f ps, hold %.1f ps (floors %.1f\
        and %.1f); the top's mean %.1f ps at SS and %.1f ps at FF, %.1f and %.1f ps before" $clock \
        [lindex [latest_sinks $clock 1] 0 0] $first $total [sta::time_sta_ui [sta::worst_slack_cmd max]] [worst_hold_ps] \
        $::latest_floor(setup) $::latest_floor(hold) [mean_clock_arrival $clock SS] [mean_clock_arrival $clock FF] \
        $::latest_mean(SS) $::latest_mean(FF)]
}

# SRAM clock pins by tap, in the ninth round, and by flavour, in the tenth
# The own clock report on quadrant-route-14 (sign-off's parasitics) read the 56 SRAM clock pins -11.1 to 92.8 ps
# ahead of the mean of the registers that launch their inputs, 32 of them outside 30 to 50 ps. Flat hold at FF read
# -2.3 ps at the write data of column 4's second staging SRAM, whose write clock came 23.5 ps ahead at SS. Each pin
# hangs behind its own buffer (clksram_hang*), which stands where the tree's tap was; the nets of the delay chains and
# of the tree lie a few microns from it, one chain cell (20 to 35 ps) apart. The eighth round of quadrant-route-12
# moved such buffers to taps tens of microns away, and its wire model missed by up to 63 ps (runs/sram-taps.rst).
# Here the buffer stays where it is, so the wire to its pin stays as it is, and only its input is joined to another
# net of the same tree within eco_sram_tap_um of it, whose nearest pin gives the arrival. A pin whose lead lies
# outside eco_sram_window takes the tap and flavour of its buffer's size whose lead, predicted as the report's lead
# less the change in arrival at the buffer's input and the flavour's own change, comes nearest its aim: 40 ps, and
# 44 ps for a staging SRAM's write clock, whose inputs the vaults launch, to leave flat hold at FF some room. A
# choice stands only while the setup and hold slack of the SRAM's pins that the change moves keep the round's floor.
# The ninth round routes the changed nets and repairs nothing, since its new connections are unextracted; the tenth
# reads them extracted, trims each pin still outside the narrower eco_sram_trim_window by its buffer's flavour, which
# keeps the wires, and repairs hold.
# The report's leads count each vault register that launches an SRAM input at its flat arrival, which this session,
# holding the vault as its view, cannot read: the ninth round keeps each pin's difference between the report's lead
# and its own, and the tenth adds it to its own reading. The leads below hold for quadrant-route-14's database only,
# which rounds 1 to 8 rebuild; each is the pin's sram_lead/SS figure in that report (make report-clock-quadrant).
set eco_flat_sram_leads {
    u_column0.u_header_sram.u_macro/rclk 35.4 u_column0.u_header_sram.u_macro/wclk 16.7
    u_column0.u_staging_sram0.u_macro/rclk 13.7 u_column0.u_staging_sram0.u_macro/wclk 35.3
    u_column0.u_staging_sram1.u_macro/rclk 28.2 u_column0.u_staging_sram1.u_macro/wclk 27.1
    u_column1.u_header_sram.u_macro/rclk 37.1 u_column1.u_header_sram.u_macro/wclk 24.8
    u_column1.u_staging_sram0.u_macro/rclk 32.0 u_column1.u_staging_sram0.u_macro/wclk 41.8
    u_column1.u_staging_sram1.u_macro/rclk 92.8 u_column1.u_staging_sram1.u_macro/wclk 38.6
    u_column2.u_header_sram.u_macro/rclk 38.7 u_column2.u_header_sram.u_macro/wclk 27.0
    u_column2.u_staging_sram0.u_macro/rclk 68.2 u_column2.u_staging_sram0.u_macro/wclk 43.5
    u_column2.u_staging_sram1.u_macro/rclk 26.1 u_column2.u_staging_sram1.u_macro/wclk 48.0
    u_column3.u_header_sram.u_macro/rclk 40.0 u_column3.u_header_sram.u_macro/wclk 18.2
    u_column3.u_staging_sram0.u_macro/rclk 45.0 u_column3.u_staging_sram0.u_macro/wclk 58.4
    u_column3.u_staging_sram1.u_macro/rclk 38.7 u_column3.u_staging_sram1.u_macro/wclk 60.2
    u_column4.u_header_sram.u_macro/rclk 31.1 u_column4.u_header_sram.u_macro/wclk 8.2
    u_column4.u_staging_sram0.u_macro/rclk 31.2 u_column4.u_staging_sram0.u_macro/wclk 31.4
    u_column4.u_staging_sram1.u_macro/rclk 76.6 u_column4.u_staging_sram1.u_macro/wclk 23.5
    u_column5.u_header_sram.u_macro/rclk 39.8 u_column5.u_header_sram.u_macro/wclk 22.6
    u_column5.u_staging_sram0.u_macro/rclk 27.1 u_column5.u_staging_sram0.u_macro/wclk 36.9
    u_column5.u_staging_sram1.u_macro/rclk 29.6 u_column5.u_staging_sram1.u_macro/wclk 23.2
    u_column6.u_header_sram.u_macro/rclk 38.4 u_column6.u_header_sram.u_macro/wclk 5.2
    u_column6.u_staging_sram0.u_macro/rclk 19.4 u_column6.u_staging_sram0.u_macro/wclk 45.6
    u_column6.u_staging_sram1.u_macro/rclk 26.6 u_column6.u_staging_sram1.u_macro/wclk 42.5
    u_column7.u_header_sram.u_macro/rclk 38.2 u_column7.u_header_sram.u_macro/wclk 5.5
    u_column7.u_staging_sram0.u_macro/rclk 12.1 u_column7.u_staging_sram0.u_macro/wclk 56.1
    u_column7.u_staging_sram1.u_macro/rclk -11.1 u_column7.u_staging_sram1.u_macro/wclk 37.8
    u_pool.u_sram0.u_macro/rclk 2.0 u_pool.u_sram0.u_macro/wclk 28.3 u_pool.u_sram1.u_macro/rclk 24.9
    u_pool.u_sram1.u_macro/wclk 40.9 u_pool.u_sram2.u_macro/rclk 13.4 u_pool.u_sram2.u_macro/wclk 16.8
    u_pool.u_sram3.u_macro/rclk 24.6 u_pool.u_sram3.u_macro/wclk 38.4
}
# The thirteenth round takes the pins that quadrant-route-15's own report (sign-off's parasitics) read outside 30 to
# 50 ps, 17 of 56, the same way, with three changes from what the ninth round showed: a pin that it moved came 6 ps
# later than predicted in the median, as its new input loaded the tap, so a new tap's prediction takes 6 ps off the
# lead; three pins moved to taps 14 to 17 um away came later than before, so taps lie within 8 um; and the buffer
# may take another size as well as another flavour. The fourteenth round trims flavours and repairs hold, as the
# tenth does, and the fifteenth and sixteenth repair hold alone. The leads below hold for quadrant-route-15's
# database only, which rounds 1 to 12 rebuild; each is the pin's sram_lead/SS figure in that report.
set eco_sram_window_15 {30.0 50.0}
set eco_sram_tap_um_15 8.0
set eco_sram_tap_bias_15 6.0
set eco_flat_sram_leads_15 {
    u_column0.u_header_sram.u_macro/wclk 25.2
    u_column0.u_header_sram.u_macro/rclk 33.4
    u_column0.u_staging_sram0.u_macro/wclk 30.7
    u_column0.u_staging_sram0.u_macro/rclk 25.2
    u_column0.u_staging_sram1.u_macro/wclk 43.6
    u_column0.u_staging_sram1.u_macro/rclk 41.2
    u_column1.u_header_sram.u_macro/wclk 44.2
    u_column1.u_header_sram.u_macro/rclk 36.8
    u_column1.u_staging_sram0.u_macro/wclk 41.7
    u_column1.u_staging_sram0.u_macro/rclk 29.5
    u_column1.u_staging_sram1.u_macro/wclk 38.5
    u_column1.u_staging_sram1.u_macro/rclk 41.3
    u_column2.u_header_sram.u_macro/wclk 35.9
    u_column2.u_header_sram.u_macro/rclk 38.5
    u_column2.u_staging_sram0.u_macro/wclk 43.4
    u_column2.u_staging_sram0.u_macro/rclk 26.8
    u_column2.u_staging_sram1.u_macro/wclk 48.0
    u_column2.u_staging_sram1.u_macro/rclk 43.4
    u_column3.u_header_sram.u_macro/wclk 37.4
    u_column3.u_header_sram.u_macro/rclk 39.8
    u_column3.u_staging_sram0.u_macro/wclk 60.7
    u_column3.u_staging_sram0.u_macro/rclk 49.6
    u_column3.u_staging_sram1.u_macro/wclk 61.4
    u_column3.u_staging_sram1.u_macro/rclk 40.9
    u_column4.u_header_sram.u_macro/wclk 38.4
    u_column4.u_header_sram.u_macro/rclk 29.1
    u_column4.u_staging_sram0.u_macro/wclk 29.4
    u_column4.u_staging_sram0.u_macro/rclk 31.4
    u_column4.u_staging_sram1.u_macro/wclk 47.4
    u_column4.u_staging_sram1.u_macro/rclk 40.7
    u_column5.u_header_sram.u_macro/wclk 30.6
    u_column5.u_header_sram.u_macro/rclk 39.6
    u_column5.u_staging_sram0.u_macro/wclk 35.5
    u_column5.u_staging_sram0.u_macro/rclk 18.0
    u_column5.u_staging_sram1.u_macro/wclk 53.2
    u_column5.u_staging_sram1.u_macro/rclk 20.0
    u_column6.u_header_sram.u_macro/wclk 21.9
    u_column6.u_header_sram.u_macro/rclk 38.2
    u_column6.u_staging_sram0.u_macro/wclk 45.6
    u_column6.u_staging_sram0.u_macro/rclk 55.6
    u_column6.u_staging_sram1.u_macro/wclk 42.5
    u_column6.u_staging_sram1.u_macro/rclk 35.9
    u_column7.u_header_sram.u_macro/wclk 15.0
    u_column7.u_header_sram.u_macro/rclk 43.6
    u_column7.u_staging_sram0.u_macro/wclk 40.4
    u_column7.u_staging_sram0.u_macro/rclk 30.0
    u_column7.u_staging_sram1.u_macro/wclk 42.1
    u_column7.u_staging_sram1.u_macro/rclk 7.1
    u_pool.u_sram0.u_macro/wclk 29.3
    u_pool.u_sram0.u_macro/rclk 33.7
    u_pool.u_sram1.u_macro/wclk 38.9
    u_pool.u_sram1.u_macro/rclk 32.0
    u_pool.u_sram2.u_macro/wclk 32.9
    u_pool.u_sram2.u_macro/rclk 33.1
    u_pool.u_sram3.u_macro/wclk 36.4
    u_pool.u_sram3.u_macro/rclk 20.5
}
set eco_sram_aim_ps 40.0
set eco_sram_write_aim_ps 44.0
set eco_sram_window {32.0 48.0}
set eco_sram_trim_window {33.0 47.0}
set eco_sram_tap_um 20.0
set eco_sram_flat_hold_gap_ps 8.0
# a tap whose edge at the nearest pin is slower than this at SS is passed over: the clock slew limit is 60 ps at TT
set eco_sram_tap_slew_ps 40.0
set eco_route_only_rounds {9 13 20}

proc sram_aim {name} {
    if {[regexp {staging_sram\d\.u_macro/wclk$} $name]} { return $::eco_sram_write_aim_ps }
    return $::eco_sram_aim_ps
}

# the SRAM clock pin that a hang buffer drives, or ""
proc hang_sram_pin {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match fakeregfile* [[[$iterm getInst] getMaster] getName]]} { return $iterm }
    }
    return ""
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc sram_pin_clock {pin} {
    return [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
}

# the SRAM pins that a clock pin's edge times, as {inputs outputs}
proc sram_data_pins {sram_pin} {
    set name [[$sram_pin getInst] getName]
    if {[[$sram_pin getMTerm] getName] eq "wclk"} {
        set inputs {wen_in waddr_in* wdata_in* wmask_in*}
        set outputs {}
    } else {
        set inputs {ren_in raddr_in*}
        set outputs {rdata_out*}
    }
    set found {}
    foreach group [list $inputs $outputs] {
        set pins {}
        foreach pattern $group { lappend pins {*}[get_pins -quiet $name/$pattern] }
        lappend found $pins
    }
    return $found
}

# this session's lead of an SRAM clock pin at SS: the mean arrival of the registers that launch its inputs, a vault
# counted at its pin's arrival and its view's port latency, less the pin's arrival
proc session_sram_lead {sram_pin} {
    set pin [sta_pin $sram_pin]
    set clock [sram_pin_clock $pin]
    lassign [sram_data_pins $sram_pin] inputs
    set times {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        set db [sta::sta_to_db_pin $start]
        if {$db eq "NULL" || $db eq ""} continue
        set launcher [$db getInst]
        set master [[$launcher getMaster] getName]
        if {$master eq "mvc_vault"} {
            if {$clock ne "CLK_V"} continue
            set time [ss_arrival [get_pins [$launcher getName]/clk_v] CLK_V]
            if {$time ne ""} { dict set times [$launcher getName] [expr {$time + $::vault_port_latency}] }
        } elseif {[regexp {^(DFF|SDF)} $master]} {
            set time [ss_arrival [get_pins [$launcher getName]/CLK] $clock]
            if {$time ne ""} { dict set times [$launcher getName] $time }
        }
    }
    if {![dict size $times]} { error "eco: no register launches the inputs of [get_full_name $pin]" }
    return [expr {[tcl::mathop::+ {*}[dict values $times]] / double([dict size $times]) - [ss_arrival $pin $clock]}]
}

proc worst_pin_slack {pins kind} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $kind]
        if {$slack eq "INF" || $slack eq ""} continue
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# whether moving an SRAM clock pin's arrival by delta ps keeps the slack of the SRAM pins that it times: earlier
# takes setup from its inputs and hold from its outputs, later the other way round. Each slack must stay at the
# round's floor, or where it was if already under it. A staging SRAM's write inputs, which the vaults launch, keep
# eco_sram_flat_hold_gap_ps more hold: flat timing read hold there up to 5.7 ps worse than this session's terms,
# which time the vault by its view (quadrant-route-14: -2.3 ps flat at FF against +3.4 ps at sign-off).
proc sram_move_keeps_slack {sram_pin delta} {
    lassign [sram_data_pins $sram_pin] inputs outputs
    set checks [expr {$delta < 0 ? [list $inputs slack_max $outputs slack_min] : [list $inputs slack_min $outputs slack_max]}]
    set hold_floor $::eco_hold_margin
    if {[regexp {staging_sram\d\.u_macro$} [[$sram_pin getInst] getName]] && [[$sram_pin getMTerm] getName] eq "wclk"} {
        set hold_floor [expr {$hold_floor + $::eco_sram_flat_hold_gap_ps}]
    }
    foreach {pins kind} $checks {
        set floor [expr {$kind eq "slack_max" ? $::eco_setup_floor : $hold_floor}]
        set before [worst_pin_slack $pins $kind]
        if {$before >= 1e9} continue
        set after [expr {$before - abs($delta)}]
        if {$after < min($floor, $before)} { return 0 }
    }
    return 1
}

# arrival changes at the pin for each flavour of its buffer's size, measured on the buffer's present tap, within
# the clock slew bound, as {master delta}
proc flavour_deltas {inst pin clock} {
    set db [ord::get_db]
    set original [$inst getMaster]
    sta::worst_slack_cmd max
    set base [ss_arrival $pin $clock]
    set deltas [list $original 0.0]
    if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$original getName] -> stem]} {
        foreach flavour {L R SL} {
            set master [$db findMaster $stem$flavour]
            if {$master eq "NULL" || $master eq $original} continue
            $inst swapMaster $master
            sta::worst_slack_cmd max
            if {[get_property $pin slew_max] <= $::eco_clock_slew_ps} {
                lappend deltas $master [expr {[ss_arrival $pin $clock] - $base}]
            }
        }
        $inst swapMaster $original
        sta::worst_slack_cmd max
    }
    return $deltas
}

# as flavour_deltas, over the sizes of eco_sram_sizes_list as well, where a round allows other sizes
set eco_sram_sizes 0
set eco_sram_tap_bias_ps 0.0
set eco_sram_sizes_list {BUFx24 BUFx16f BUFx12f BUFx8 BUFx6f BUFx4 BUFx3}
proc master_deltas {inst pin clock} {
    if {!$::eco_sram_sizes} { return [flavour_deltas $inst $pin $clock] }
    set db [ord::get_db]
    set original [$inst getMaster]
    sta::worst_slack_cmd max
    set base [ss_arrival $pin $clock]
    set deltas [list $original 0.0]
    foreach size $::eco_sram_sizes_list {
        foreach flavour {L R SL} {
            set master [$db findMaster ${size}_ASAP7_75t_$flavour]
            if {$master eq "NULL" || $master eq $original} continue
            $inst swapMaster $master
            sta::worst_slack_cmd max
            if {[get_property $pin slew_max] <= $::eco_clock_slew_ps} {
                lappend deltas $master [expr {[ss_arrival $pin $clock] - $base}]
            }
        }
    }
    $inst swapMaster $original
    sta::worst_slack_cmd max
    return $deltas
}

proc buffer_like {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# nets of the tree that a hang buffer's tap belongs to: up through buffers to a clock gate or the root, and down
# through buffers; other hang buffers' and sink buffers' outputs are no taps
proc sram_tap_nets {inst} {
    set net [[$inst findITerm A] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(clksram_hang|clkvault_hang|clocksink_)} [[$driver getInst] getName]]} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![buffer_like [$iterm getInst]]} continue
            set out [[[$iterm getInst] findITerm Y] getNet]
            if {$out ne "NULL"} { lappend queue $out }
        }
    }
    return $nets
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}

# taps within reach of a hang buffer, as {net delta distance}: delta is the arrival at the net's pin nearest the
# buffer less the arrival at the buffer's input
proc sram_taps {inst clock} {
    set current [[$inst findITerm A] getNet]
    set here [ss_arrival [get_pins [$inst getName]/A] $clock]
    lassign [inst_centre $inst] x y
    set taps [list [list $current 0.0 0.0]]
    foreach net [sram_tap_nets $inst] {
        if {$net eq $current} continue
        set nearest ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isBlock]} continue
            lassign [inst_centre [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $iterm $distance] }
        }
        if {$nearest eq "" || [lindex $nearest 1] > $::eco_sram_tap_um} continue
        set pin [sta_pin [lindex $nearest 0]]
        set slew [get_property $pin slew_max]
        if {$slew eq "INF" || $slew > $::eco_sram_tap_slew_ps} continue
        set time [ss_arrival $pin $clock]
        if {$time eq ""} continue
        lappend taps [list $net [expr {$time - $here}] [lindex $nearest 1]]
    }
    return $taps
}

proc sram_offsets_file {} {
    return [file join $::out_dir eco_sram_offsets.tcl]
}

proc eco_sram_retap {} {
    uplevel #0 [list source [file join $::env(FLOW_BUILD) vault vault_SS_ports.tcl]]
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    lassign $::eco_sram_window low high
    set offsets {}
    set retapped 0
    set swapped 0
    set predicted {}
    foreach inst [lsort -command compare_names [$block getInsts]] {
        if {![string match clksram_hang* [$inst getName]]} continue
        set sram_pin [hang_sram_pin $inst]
        if {$sram_pin eq ""} continue
        set pin [sta_pin $sram_pin]
        set name [get_full_name $pin]
        if {[info exists ::eco_sram_offsets_before]} {
            # the report's lead before the round, moved as this session sees the pin move since
            if {![dict exists $::eco_sram_offsets_before $name]} { error "eco: no lead from the report for $name" }
            set lead [expr {[session_sram_lead $sram_pin] + [dict get $::eco_sram_offsets_before $name]}]
        } else {
            if {![dict exists $::eco_flat_sram_leads $name]} { error "eco: no lead from the report for $name" }
            set lead [dict get $::eco_flat_sram_leads $name]
        }
        dict set offsets $name [expr {$lead - [session_sram_lead $sram_pin]}]
        if {$lead >= $low && $lead <= $high} {
            lappend predicted $lead
            continue
        }
        set clock [sram_pin_clock $pin]
        set aim [sram_aim $name]
        set flavours [master_deltas $inst $pin $clock]
        set best [list [expr {abs($lead - $aim)}] [[$inst findITerm A] getNet] [$inst getMaster] 0.0 0.0 $lead]
        foreach tap [sram_taps $inst $clock] {
            lassign $tap net tap_delta distance
            # a new input loads the tap's net, which then comes later
            set bias [expr {$net eq [[$inst findITerm A] getNet] ? 0.0 : $::eco_sram_tap_bias_ps}]
            foreach {master flavour_delta} $flavours {
                set delta [expr {$tap_delta + $flavour_delta + $bias}]
                set new_lead [expr {$lead - $delta}]
                # a new tap costs a routed net, so it must do better by 2 ps
                set score [expr {abs($new_lead - $aim) + ($net eq [[$inst findITerm A] getNet] ? 0.0 : 2.0)}]
                if {$score >= [lindex $best 0]} continue
                if {![sram_move_keeps_slack $sram_pin $delta]} continue
                set best [list $score $net $master $delta $distance $new_lead]
            }
        }
        lassign $best score net master delta distance new_lead
        set old_net [[$inst findITerm A] getNet]
        set old_master [$inst getMaster]
        if {$net ne $old_net} {
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $net
            incr retapped
        }
        if {$master ne $old_master} {
            set resized [expr {[$master getWidth] != [$old_master getWidth]}]
            $inst swapMaster $master
            if {$resized} { $inst setPlacementStatus PLACED }
            incr swapped
        }
        lappend predicted $new_lead
        puts [format "eco: %s on %s %.1f ps ahead (aim %.1f), predicted %.1f ps: tap %s (%.1f um), %s; was %s, %s" \
            $name $clock $lead $aim $new_lead [$net getName] $distance [$master getName] [$old_net getName] \
            [$old_master getName]]
    }
    set handle [open [sram_offsets_file] w]
    puts $handle "# written by routed round $::eco_round of flow/quadrant/eco.tcl: the own report's SRAM clock lead less this session's"
    puts $handle [list set eco_sram_offsets $offsets]
    close $handle
    set outside [llength [lmap value $predicted { if {$value >= 30.0 && $value <= 50.0} continue; set value }]]
    puts [format "eco: %d SRAM hang buffers on other taps, %d of other flavour; predicted leads %.1f to %.1f ps, %d outside 30 to 50" \
        $retapped $swapped [tcl::mathfunc::min {*}$predicted] [tcl::mathfunc::max {*}$predicted] $outside]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# the tenth round: each pin outside the trim window, in the report's terms, takes the flavour that brings it nearest
# its aim
proc eco_sram_flavours {} {
    uplevel #0 [list source [file join $::env(FLOW_BUILD) vault vault_SS_ports.tcl]]
    if {![file exists [sram_offsets_file]]} { error "eco: [sram_offsets_file] missing; the ninth round writes it" }
    source [sram_offsets_file]
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    lassign $::eco_sram_trim_window low high
    set leads {}
    set swapped 0
    foreach inst [lsort -command compare_names [$block getInsts]] {
        if {![string match clksram_hang* [$inst getName]]} continue
        set sram_pin [hang_sram_pin $inst]
        if {$sram_pin eq ""} continue
        set pin [sta_pin $sram_pin]
        set name [get_full_name $pin]
        set lead [expr {[session_sram_lead $sram_pin] + [dict get $eco_sram_offsets $name]}]
        if {$lead >= $low && $lead <= $high} {
            lappend leads $lead
            puts [format "eco: %s %.1f ps ahead" $name $lead]
            continue
        }
        set clock [sram_pin_clock $pin]
        set aim [sram_aim $name]
        set original [$inst getMaster]
        set best [list [expr {abs($lead - $aim)}] $original $lead]
        foreach {master delta} [flavour_deltas $inst $pin $clock] {
            set new_lead [expr {$lead - $delta}]
            if {abs($new_lead - $aim) >= [lindex $best 0]} continue
            if {![sram_move_keeps_slack $sram_pin $delta]} continue
            set best [list [expr {abs($new_lead - $aim)}] $master $new_lead]
        }
        lassign $best score master new_lead
        if {$master ne $original} {
            $inst swapMaster $master
            sta::worst_slack_cmd max
            incr swapped
        }
        lappend leads $new_lead
        puts [format "eco: %s %.1f ps ahead (aim %.1f), %.1f ps with %s, was %s" $name $lead $aim $new_lead \
            [$master getName] [$original getName]]
    }
    set outside [llength [lmap value $leads { if {$value >= 30.0 && $value <= 50.0} continue; set value }]]
    puts [format "eco: %d SRAM hang buffers of other flavour; leads %.1f to %.1f ps, %d outside 30 to 50" $swapped \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $outside]
}

# vault pins by flavour, in the seventeenth round
# Own flat report on rounds 13 to 16 (the flow's extraction): the SRAM rounds moved the top's mean CLK_V arrival at
# FF 0.2 ps earlier, and vault 1's latest port register came 15.1 ps after it there, against 14.9 before. The
# seventeenth round changes masters alone: a vault pin whose farthest port register lies over 14.5 ps from the mean
# at SS or FF, as predicted from this session's arrival, the view's latency and each vault's difference between the
# flat report below and this session before the change, takes the flavour of its hang buffer's size that brings
# that figure lowest, while its earliest port register at SS stays within eco_vault_early_ps of the mean (CLK_V's
# skew over the quadrant counts from the vaults' earliest registers, 42.8 ps ahead of their port registers: 97.8 ps
# against 100 on the release before). The wires stay. A vault pin earlier at FF takes hold from the vault's writes
# into its column's staging SRAMs, 2.1 ps in flat timing at FF for vault 1, and flat timing read hold there up to
# 5.7 ps worse than this session does (quadrant-route-14), so the eighteenth and nineteenth rounds hold those
# inputs to 6 ps more than the margin. The windows below hold for the sixteenth round's database only, which
# rounds 1 to 16 rebuild; they are the port_spread figures of the own flat report on it (make report-flat).
set eco_flat_port_windows_16 {
    SS {0 {-9.5 5.3} 1 {-5.1 9.6} 2 {-5.3 9.5} 3 {-4.2 10.6} 4 {-2.0 12.8} 5 {-9.2 5.6} 6 {-0.8 13.9} 7 {-6.7 8.1}}
    FF {0 {9.4 20.8} 1 {3.7 15.1} 2 {1.0 12.4} 3 {5.3 16.7} 4 {1.1 12.5} 5 {-1.4 10.0} 6 {8.3 19.7} 7 {13.4 24.8}}
}
set eco_vault_trim_bound_ps 14.5
set eco_vault_early_ps -11.0
set eco_pin_hold_extra {u_column*.u_staging_sram*.u_macro/wdata_in* 6.0 u_column*.u_staging_sram*.u_macro/wmask_in* 6.0}
set eco_pin_hold_extra_rounds {18 19 21 22}

proc window_worst {windows} {
    set worst 0.0
    dict for {corner range} $windows {
        foreach value $range { set worst [expr {max($worst, abs($value))}] }
    }
    return $worst
}

proc format_window_list {windows} {
    return [join [lmap {corner range} $windows { format "%s %+.1f..%+.1f" $corner {*}$range }] ", "]
}

# a vault's port registers from the mean at each corner, this session's prediction plus the vault's offsets
proc predicted_windows {index views means offsets} {
    set found {}
    dict for {corner range} [predicted_ports $index $views $means] {
        dict set found $corner [lmap value $range { expr {$value + [dict get $offsets $corner]} }]
    }
    return $found
}

# each corner's difference between a table of flat port windows and this session's prediction, for one vault
proc vault_flat_offsets {index views means table} {
    set offsets {}
    dict for {corner range} [predicted_ports $index $views $means] {
        lassign $range early late
        lassign [dict get $table $corner $index] flat_early flat_late
        dict set offsets $corner [expr {($flat_early + $flat_late - $early - $late) / 2.0}]
    }
    return $offsets
}

proc eco_vault_flavour_trim {} {
    set views [vault_views]
    set means {}
    foreach corner $::eco_trim_corners { dict set means $corner [mean_clock_arrival CLK_V $corner] }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set hold_floor ""
    if {[info exists ::eco_vault_offsets_before]} {
        set hold_floor [expr {min([worst_hold_ps], $::eco_hold_margin)}]
    }
    foreach index {0 1 2 3 4 5 6 7} {
        if {[info exists ::eco_vault_offsets_before]} {
            set offsets [dict get $::eco_vault_offsets_before $index]
        } else {
            set offsets [vault_flat_offsets $index $views $means $::eco_flat_port_windows_16]
        }
        set inst [$block findInst clkvault_hang$index]
        set original [$inst getMaster]
        set before [predicted_windows $index $views $means $offsets]
        set worst_before [window_worst $before]
        if {$worst_before <= $::eco_vault_trim_bound_ps} continue
        set best [list $worst_before $original $before]
        if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$original getName] -> stem]} {
            foreach flavour {L R SL} {
                set master [$db findMaster $stem$flavour]
                if {$master eq "NULL" || $master eq $original} continue
                $inst swapMaster $master
                if {[pin_slew_ps $index] > $::eco_clock_slew_ps} continue
                set windows [predicted_windows $index $views $means $offsets]
                if {[lindex [dict get $windows SS] 0] < $::eco_vault_early_ps} continue
                if {$hold_floor ne "" && [worst_hold_ps] < $hold_floor} continue
                set worst [window_worst $windows]
                if {$worst < [lindex $best 0] - 0.5} { set best [list $worst $master $windows] }
            }
        }
        $inst swapMaster [lindex $best 1]
        puts [format "eco: u_vault%d port registers %s with %s; %s with %s" $index [format_window_list [lindex $best 2]] \
            [[lindex $best 1] getName] [format_window_list $before] [$original getName]]
    }
    sta::worst_slack_cmd max
}

# the repaired vault's layout, in rounds 20 to 22
# quadrant-route-18 (rounds 1 to 5 on vault-route-7's views) read CLK_V skew 115.2 ps over the quadrant against 100,
# CLK_Q insertion 361.8 ps against 350, R10 met by 1, 4 and 2 vaults of 8 at SS, TT and FF, and 16 of 56 SRAM clock
# pins outside 30 to 50 ps ahead of their launching registers (own clock and flat reports, sign-off's parasitics).
# Rounds 6 to 19 closed these on the layouts before the vault's repair from tables measured there; rounds 20 to 22
# take the same steps with tables measured on quadrant-route-18, which rounds 1 to 5 rebuild with their input port
# endpoints held as flat timing counts them.
# The twentieth round reads, before it changes anything, the difference between each table and this session: the
# vaults' port registers and the SRAM leads as the rounds of the sixth and thirteenth do, and the latest register of
# each clock. It then takes the late subtrees of CLK_Q and CLK_V through their clock gates to the fastest flavour,
# with bounds given in the report's terms, the top's latest CLK_V sinks as the eighth round does, each vault pin's
# hang buffer to the size and flavour that brings its port registers nearest the top's mean at SS and FF within the
# skew bound, as the sixth does, and the SRAM pins outside 30 to 50 ps to other taps, sizes and flavours, as the
# thirteenth does. It routes what changed and repairs nothing. A trial on quadrant-route-18's database that also took
# the top's early CLK_V subtrees to the slowest flavour moved the top's mean 1.4 ps later, but slowed the delay line
# of the CLK_V reset synchronizer's second stage by about 26 ps, and flat timing then read setup from it into vault 6
# at -18.4 ps at SS, where this session, holding the vault as its view, read +28.2 ps; that step is not taken. The twenty-first reads that extracted, trims the SRAM
# pins still outside 33 to 47 ps by flavour and repairs hold, and the twenty-second repairs hold alone; both hold a
# staging SRAM's write data 6 ps above the margin, as rounds 18 and 19 did.
# Port registers of each vault from the top's mean CLK_V arrival, earliest and latest (port_spread in the own flat
# report on quadrant-route-18):
set eco_flat_port_offsets_18 {
    SS {0 {-15.3 -0.6} 1 {3.8 18.5} 2 {2.9 17.6} 3 {2.0 16.7} 4 {1.1 15.8} 5 {-0.3 14.4} 6 {1.5 16.2} 7 {2.9 17.6}}
    FF {0 {-1.9 8.5} 1 {6.1 16.5} 2 {6.4 16.8} 3 {5.6 15.9} 4 {3.4 13.7} 5 {6.6 16.9} 6 {13.5 23.8} 7 {18.5 28.8}}
}
# In the own clock report on quadrant-route-18 each vault's earliest register lies 41.0 ps ahead of its earliest port
# register, and the top's latest CLK_V register 58.9 ps after the top's mean (578.5 against 519.6 ps).
set eco_vault_early_lead_18 41.0
set eco_flat_top_latest_18 58.9
# each clock's latest register in that report, and the late and early bounds of its subtrees in the same terms:
# CLK_Q's insertion is bounded at 350 ps, and CLK_V's skew runs to the top's latest register. CLK_V's subtrees qualify
# only where all their registers lie beyond the late bound: a trial on quadrant-route-18 with an early bound of 525 ps
# swapped 72 buffers, took the top's latest register 21 ps earlier and its mean 13 ps earlier, and three vault pins
# could then not come early enough for R10 within the skew bound. The swaps keep setup above its floor one buffer at a
# time, where the fourth round gives up groups of eight: there the trial swapped 12 of CLK_Q's 94 candidates.
set eco_flat_latest_18 {CLK_Q 361.8 CLK_V 578.5}
set eco_subtree_bounds_18 {CLK_Q {340.0 300.0} CLK_V {565.0 565.0}}
# each SRAM clock pin's lead ahead of the mean of its launching registers (sram_lead/SS in the own clock report on
# quadrant-route-18, taken by script from its log)
set eco_flat_sram_leads_18 {
    u_column0.u_header_sram.u_macro/wclk 38.0
    u_column0.u_header_sram.u_macro/rclk 39.0
    u_column0.u_staging_sram0.u_macro/wclk 37.6
    u_column0.u_staging_sram0.u_macro/rclk 42.8
    u_column0.u_staging_sram1.u_macro/wclk 34.6
    u_column0.u_staging_sram1.u_macro/rclk 57.4
    u_column1.u_header_sram.u_macro/wclk 41.8
    u_column1.u_header_sram.u_macro/rclk 38.9
    u_column1.u_staging_sram0.u_macro/wclk 51.7
    u_column1.u_staging_sram0.u_macro/rclk 96.7
    u_column1.u_staging_sram1.u_macro/wclk 49.1
    u_column1.u_staging_sram1.u_macro/rclk 31.9
    u_column2.u_header_sram.u_macro/wclk 50.4
    u_column2.u_header_sram.u_macro/rclk 35.2
    u_column2.u_staging_sram0.u_macro/wclk 43.2
    u_column2.u_staging_sram0.u_macro/rclk 92.7
    u_column2.u_staging_sram1.u_macro/wclk 46.3
    u_column2.u_staging_sram1.u_macro/rclk 37.7
    u_column3.u_header_sram.u_macro/wclk 43.1
    u_column3.u_header_sram.u_macro/rclk 34.4
    u_column3.u_staging_sram0.u_macro/wclk 27.1
    u_column3.u_staging_sram0.u_macro/rclk 44.2
    u_column3.u_staging_sram1.u_macro/wclk 27.8
    u_column3.u_staging_sram1.u_macro/rclk 32.8
    u_column4.u_header_sram.u_macro/wclk 41.9
    u_column4.u_header_sram.u_macro/rclk 45.2
    u_column4.u_staging_sram0.u_macro/wclk 40.5
    u_column4.u_staging_sram0.u_macro/rclk 54.8
    u_column4.u_staging_sram1.u_macro/wclk 34.3
    u_column4.u_staging_sram1.u_macro/rclk 53.2
    u_column5.u_header_sram.u_macro/wclk 39.4
    u_column5.u_header_sram.u_macro/rclk 39.2
    u_column5.u_staging_sram0.u_macro/wclk 44.8
    u_column5.u_staging_sram0.u_macro/rclk 33.9
    u_column5.u_staging_sram1.u_macro/wclk 45.0
    u_column5.u_staging_sram1.u_macro/rclk 42.9
    u_column6.u_header_sram.u_macro/wclk 46.9
    u_column6.u_header_sram.u_macro/rclk 33.6
    u_column6.u_staging_sram0.u_macro/wclk 34.9
    u_column6.u_staging_sram0.u_macro/rclk 38.1
    u_column6.u_staging_sram1.u_macro/wclk 38.4
    u_column6.u_staging_sram1.u_macro/rclk 36.1
    u_column7.u_header_sram.u_macro/wclk 23.8
    u_column7.u_header_sram.u_macro/rclk 43.7
    u_column7.u_staging_sram0.u_macro/wclk 47.7
    u_column7.u_staging_sram0.u_macro/rclk 6.9
    u_column7.u_staging_sram1.u_macro/wclk 46.5
    u_column7.u_staging_sram1.u_macro/rclk -6.7
    u_pool.u_sram0.u_macro/wclk 66.1
    u_pool.u_sram0.u_macro/rclk 54.2
    u_pool.u_sram1.u_macro/wclk 56.4
    u_pool.u_sram1.u_macro/rclk 33.7
    u_pool.u_sram2.u_macro/wclk 57.1
    u_pool.u_sram2.u_macro/rclk 39.0
    u_pool.u_sram3.u_macro/wclk 38.5
    u_pool.u_sram3.u_macro/rclk 35.7
}

# the subtree bounds of the twentieth round in this session's terms: each clock's latest register here less its
# latest in the report moves the report's bounds
proc eco_bounds_from_report {} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set bounds {}
    set early {}
    dict for {clock pair} $::eco_subtree_bounds_18 {
        set latest 0.0
        dict for {pin corners} [dict get $latencies $clock] {
            set latest [expr {max($latest, [sta::time_sta_ui [dict get $corners SS]])}]
        }
        set shift [expr {$latest - [dict get $::eco_flat_latest_18 $clock]}]
        lassign $pair late low
        dict set bounds $clock [expr {$late + $shift}]
        dict set early $clock [expr {$low + $shift}]
        puts [format "eco: %s latest register %.1f ps here, %.1f ps in the report; subtree bounds %.1f and %.1f ps here" \
            $clock $latest [dict get $::eco_flat_latest_18 $clock] [dict get $bounds $clock] [dict get $early $clock]]
    }
    dict set ::eco_late_subtrees 20 [list bounds $bounds early $early gates 1]
}

# each SRAM clock pin's report lead less this session's, before the round changes anything
proc eco_sram_offsets_before {} {
    uplevel #0 [list source [file join $::env(FLOW_BUILD) vault vault_SS_ports.tcl]]
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set offsets {}
    foreach inst [lsort -command compare_names [$block getInsts]] {
        if {![string match clksram_hang* [$inst getName]]} continue
        set sram_pin [hang_sram_pin $inst]
        if {$sram_pin eq ""} continue
        set name [get_full_name [sta_pin $sram_pin]]
        if {![dict exists $::eco_flat_sram_leads_18 $name]} { error "eco: no lead from the report for $name" }
        dict set offsets $name [expr {[dict get $::eco_flat_sram_leads_18 $name] - [session_sram_lead $sram_pin]}]
    }
    if {[dict size $offsets] != [dict size $::eco_flat_sram_leads_18]} {
        error "eco: [dict size $offsets] SRAM hang buffers against [dict size $::eco_flat_sram_leads_18] pins in the report"
    }
    set values [dict values $offsets]
    puts [format "eco: SRAM leads in the report %.1f to %+.1f ps from this session's" [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values]]
    set ::eco_sram_offsets_before $offsets
}

# the twenty-third round, on quadrant-route-19
# The own reports on quadrant-route-19 (rounds 1 to 22) read CLK_V skew 102.1 ps, from vault 1's earliest register
# (473.0 ps) to the top's latest, the chain-end lockup latch of scan chain 2 at 575.1 ps, and R10 met by 8, 7 and 3
# vaults at SS, TT and FF, vault 0 at 15.0 ps at FF. The latest five sinks hang behind the delay line
# clkdelay_CLK_V_10, whose leaf buffers have the fastest flavour already; round 20 had joined column 3's two staging
# SRAM hang buffers, resized to BUFx24, to that line after its own reading of the latest sinks, and their edge came
# later than that reading by some picoseconds. The twenty-third round changes masters alone: the
# clock gate of each sink within the window of the latest takes the fastest flavour, with the vault behind it, then
# the latest sinks' buffers as in round 20, each kept while setup, hold and the top's mean stay within their bounds;
# then each vault pin whose port registers lie more than 14.5 ps from the mean at SS or FF, as predicted from this
# session and the own flat report on quadrant-route-19, takes the flavour of its hang buffer's size that brings that
# nearest, while its earliest port register at SS leaves CLK_V's skew within eco_skew_aim_23 and hold keeps its floor.
# The tables hold for quadrant-route-19's database only, which rounds 1 to 22 rebuild.
set eco_flat_port_windows_19 {
    SS {0 {-5.1 9.5} 1 {-5.5 9.2} 2 {-0.9 13.7} 3 {-0.3 14.3} 4 {-4.3 10.3} 5 {-3.7 11.0} 6 {-5.4 9.3} 7 {-4.9 9.8}}
    FF {0 {4.7 15.0} 1 {2.4 12.7} 2 {5.4 15.7} 3 {4.1 14.4} 4 {-0.2 10.1} 5 {5.3 15.6} 6 {8.9 19.2} 7 {15.5 25.8}}
}
# own clock report on quadrant-route-19: the top's latest CLK_V register 55.6 ps after its mean (575.1 against
# 519.5 ps), each vault's earliest register 41.0 ps ahead of its earliest port register
set eco_flat_top_latest_19 55.6
set eco_vault_early_lead_19 41.0
set eco_skew_aim_23 99.0
set eco_latest_mean_23 {SS 0.4 FF 0.3}

# the clock gate above a clock pin, through buffers, or ""
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        if {![passes_through $inst]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc eco_latest_gates {clock window_ps} {
    sta::worst_slack_cmd max
    set ::latest_floor(setup) [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $::eco_setup_floor)}]
    set ::latest_floor(hold) [expr {min([worst_hold_ps], $::eco_hold_margin)}]
    foreach corner {SS FF} { set ::latest_mean($corner) [mean_clock_arrival $clock $corner] }
    set first [lindex [latest_sinks $clock 1] 0 0]
    set gates {}
    foreach row [latest_sinks $clock 300] {
        lassign $row time pin
        if {$time < $first - $window_ps} break
        set gate [gate_above [sta::sta_to_db_pin $pin]]
        if {$gate eq "" || ![regexp {_ASAP7_75t_(R|L)$} [[$gate getMaster] getName]]} continue
        dict set gates [$gate getName] $gate
    }
    set changed [swap_checked [lsort -command compare_names [dict values $gates]] $clock]
    puts [format "eco: %s clock gates of the sinks within %.1f ps of the latest: %d of %d to the fastest flavour (%s);\
        latest %.1f ps, %.1f before; the top's mean %.1f ps at SS and %.1f ps at FF, %.1f and %.1f before" $clock \
        $window_ps $changed [dict size $gates] [join [dict keys $gates] " "] [lindex [latest_sinks $clock 1] 0 0] $first \
        [mean_clock_arrival $clock SS] [mean_clock_arrival $clock FF] $::latest_mean(SS) $::latest_mean(FF)]
}

# the twenty-fourth round, on quadrant-route-20
# The own flat report on quadrant-route-20 (rounds 1 to 23, sign-off's parasitics) met R10 with 8, 7 and 3 vaults at
# SS, TT and FF, one short of quadrant-route-17's 4 at FF, with vaults 0, 2 and 5 at 15.2, 15.8 and 15.7 ps. Speeding a
# vault's clock feed by a flavour moves its pin about 3.5 times as far at SS as at FF, and each vault's earliest
# register must stay within CLK_V's skew of the top's latest, so a pin may come earlier by only a few picoseconds at
# SS. The hang buffers of vaults 2 and 5 have the fastest flavour already; the cells above them drive the column's
# SRAM clocks and vault-side registers too, and speeding those moves the top's mean earlier, which takes vault 3's
# port registers beyond 15 ps at SS (14.7 ps there now). The round changes masters alone: for each vault whose port
# registers lie beyond eco_vault_feed_bound_ps at SS or FF, predicted from the tables below and this session's
# changes, each cell of its feed up to and including the column's clock gate, and the first buffer of each branch
# that leaves that feed, is tried in each other flavour, one at a time; combinations of up to three such swaps are
# predicted by adding their changes, and the best is applied and kept once timed, where best is the vault's
# farthest port register at SS, TT and FF (TT estimated as midway), while the vault's earliest register at SS keeps
# CLK_V's skew within eco_skew_aim_24 of the top's latest, no other vault's port registers go beyond
# eco_vault_feed_bound_ps or their present figure, the pin's slew stays within the clock bound, setup and hold
# keep their floors, and the top's mean stays within eco_latest_mean_24 of where the round found it.
# Port registers of each vault from the top's mean CLK_V arrival, earliest and latest (port_spread in the own flat
# report on quadrant-route-20):
set eco_flat_port_windows_20 {
    SS {0 {-4.8 9.9} 1 {-5.2 9.5} 2 {-0.6 14.1} 3 {0.0 14.7} 4 {-4.0 10.7} 5 {-3.3 11.3} 6 {-5.0 9.7} 7 {-4.5 10.1}}
    TT {0 {0.6 12.3} 1 {-0.8 10.9} 2 {1.8 13.5} 3 {1.3 13.0} 4 {-2.8 8.9} 5 {1.1 12.9} 6 {2.6 14.3} 7 {6.8 18.6}}
    FF {0 {4.8 15.2} 1 {2.5 12.8} 2 {5.5 15.8} 3 {4.2 14.6} 4 {-0.1 10.2} 5 {5.4 15.7} 6 {9.0 19.4} 7 {15.6 25.9}}
}
# own clock report on quadrant-route-20: the top's latest CLK_V register 50.3 ps after its mean (569.4 against
# 519.1 ps), each vault's earliest register 40.9 to 41.1 ps ahead of its earliest port register
set eco_flat_top_latest_20 50.3
set eco_vault_early_lead_20 41.1
set eco_skew_aim_24 99.0
set eco_vault_feed_bound_ps 14.8
set eco_latest_mean_24 {SS 0.3 FF 0.2}
set eco_vault_feed_combination 3

# the cells that carry a vault's clock from its column's clock gate to its pin, the hang buffer first, and the first
# cell of each branch that leaves them
proc vault_feed {index} {
    set block [ord::get_db_block]
    set feed {}
    set branches {}
    set below [[$block findInst u_vault$index] findITerm clk_v]
    set net [$below getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set gate [string match ICG* [[$inst getMaster] getName]]
        if {!$gate && ![passes_through $inst]} break
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || $iterm eq $below} continue
            if {[passes_through [$iterm getInst]]} { lappend branches [$iterm getInst] }
        }
        lappend feed $inst
        if {$gate} break
        set below [$inst findITerm A]
        set net [$below getNet]
    }
    return [list $feed $branches]
}

# this session's figures that the round predicts from: each vault pin's arrival and the top's mean at SS and FF, the
# top's latest CLK_V register at SS, and the worst setup and hold
proc feed_state {} {
    sta::worst_slack_cmd max
    set state {}
    foreach index {0 1 2 3 4 5 6 7} {
        set arrivals [dict get [::clock_arrival::at_vertex [lindex [[get_pins u_vault$index/clk_v] vertices] 0] rise 1] CLK_V]
        foreach corner {SS FF} { dict set state pin$index $corner [sta::time_sta_ui [dict get $arrivals $corner]] }
    }
    foreach corner {SS FF} { dict set state mean $corner [mean_clock_arrival CLK_V $corner] }
    set latest ""
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] CLK_V] {
        if {[regexp {^u_vault\d/} [get_full_name $pin]]} continue
        set time [sta::time_sta_ui [dict get $corners SS]]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    dict set state latest $latest
    dict set state setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    dict set state hold [worst_hold_ps]
    return $state
}

# the change from one state to another, as {pin0 {SS d FF d} ... mean {SS d FF d} latest d}
proc feed_change {before after} {
    set change {}
    foreach key [concat [lmap index {0 1 2 3 4 5 6 7} { set _ pin$index }] mean] {
        foreach corner {SS FF} {
            dict set change $key $corner [expr {[dict get $after $key $corner] - [dict get $before $key $corner]}]
        }
    }
    dict set change latest [expr {[dict get $after latest] - [dict get $before latest]}]
    return $change
}

proc add_changes {changes} {
    set sum {}
    foreach key [concat [lmap index {0 1 2 3 4 5 6 7} { set _ pin$index }] mean] {
        foreach corner {SS FF} { dict set sum $key $corner 0.0 }
    }
    dict set sum latest 0.0
    foreach change $changes {
        dict for {key value} $change {
            if {$key eq "latest"} {
                dict set sum latest [expr {[dict get $sum latest] + $value}]
                continue
            }
            foreach corner {SS FF} {
                dict set sum $key $corner [expr {[dict get $sum $key $corner] + [dict get $value $corner]}]
            }
        }
    }
    return $sum
}

# every vault's port registers from the mean at SS, TT and FF after a change, TT taken midway between SS and FF
proc feed_windows {windows change} {
    set found {}
    foreach index {0 1 2 3 4 5 6 7} {
        foreach corner {SS FF} {
            set shift($corner) [expr {[dict get $change pin$index $corner] - [dict get $change mean $corner]}]
        }
        set shift(TT) [expr {($shift(SS) + $shift(FF)) / 2.0}]
        foreach corner {SS TT FF} {
            dict set found $index $corner [lmap value [dict get $windows $corner $index] { expr {$value + $shift($corner)} }]
        }
    }
    return $found
}

proc feed_worst {windows index} {
    set worst 0.0
    foreach corner {SS TT FF} {
        foreach value [dict get $windows $index $corner] { set worst [expr {max($worst, abs($value))}] }
    }
    return $worst
}

# CLK_V's skew over the quadrant after a change: the top's latest register less the vaults' earliest
proc feed_skew {windows change} {
    set earliest ""
    foreach index {0 1 2 3 4 5 6 7} {
        set low [expr {[lindex [dict get $windows SS $index] 0] + [dict get $change pin$index SS] - $::eco_vault_early_lead_20}]
        if {$earliest eq "" || $low < $earliest} { set earliest $low }
    }
    return [expr {$::eco_flat_top_latest_20 + [dict get $change latest] - $earliest}]
}

# whether a change keeps every other vault within the bound or its present figure, and CLK_V's skew within the aim
proc feed_allowed {windows change index} {
    if {[feed_skew $windows $change] > $::eco_skew_aim_24} { return 0 }
    set before [feed_windows $windows [add_changes {}]]
    set after [feed_windows $windows $change]
    foreach other {0 1 2 3 4 5 6 7} {
        if {$other == $index} continue
        foreach corner {SS TT FF} {
            set old [tcl::mathfunc::max {*}[lmap value [dict get $before $other $corner] { expr {abs($value)} }]]
            set new [tcl::mathfunc::max {*}[lmap value [dict get $after $other $corner] { expr {abs($value)} }]]
            if {$new > max($old, $::eco_vault_feed_bound_ps)} { return 0 }
        }
    }
    dict for {corner bound} $::eco_latest_mean_24 {
        if {abs([dict get $change mean $corner]) > $bound} { return 0 }
    }
    return 1
}

proc format_feed_windows {windows index} {
    return [join [lmap corner {SS TT FF} { format "%s %+.1f..%+.1f" $corner {*}[dict get $windows $index $corner] }] ", "]
}

# combinations of up to count entries of a list of {inst master change}, at most one master for each cell
proc feed_combinations {singles count} {
    if {$count == 0 || ![llength $singles]} { return [list {}] }
    set first [lindex $singles 0]
    set rest [lrange $singles 1 end]
    set found [feed_combinations $rest $count]
    foreach combination [feed_combinations $rest [expr {$count - 1}]] {
        if {[lsearch -exact -index 0 $combination [lindex $first 0]] >= 0} continue
        lappend found [linsert $combination 0 $first]
    }
    return $found
}

proc eco_vault_feed_trim {} {
    set db [ord::get_db]
    set start [feed_state]
    set setup_floor [expr {min([dict get $start setup], $::eco_setup_floor)}]
    set hold_floor [expr {min([dict get $start hold], $::eco_hold_margin)}]
    set windows $::eco_flat_port_windows_20
    set current $start
    puts [format "eco: CLK_V skew %.1f ps over the quadrant predicted from the tables; setup %.1f ps, hold %.1f ps" \
        [feed_skew $windows [add_changes {}]] [dict get $start setup] [dict get $start hold]]
    foreach index {0 1 2 3 4 5 6 7} {
        set now [feed_windows $windows [feed_change $start $current]]
        set worst_before [feed_worst $now $index]
        if {$worst_before <= $::eco_vault_feed_bound_ps} continue
        lassign [vault_feed $index] feed branches
        # each single swap, timed
        set singles {}
        foreach inst [concat $feed $branches] {
            set original [$inst getMaster]
            if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$original getName] -> stem]} continue
            foreach flavour {L R SL} {
                set master [$db findMaster $stem$flavour]
                if {$master eq "NULL" || $master eq $original} continue
                $inst swapMaster $master
                set slew [pin_slew_ps $index]
                set change [feed_change $current [feed_state]]
                $inst swapMaster $original
                if {$slew > $::eco_clock_slew_ps} continue
                lappend singles [list $inst $master $change]
            }
        }
        sta::worst_slack_cmd max
        # combinations by prediction, best first
        set base [feed_change $start $current]
        set ranked {}
        foreach combination [feed_combinations $singles $::eco_vault_feed_combination] {
            if {![llength $combination]} continue
            set change [add_changes [concat [list $base] [lmap entry $combination { lindex $entry 2 }]]]
            if {![feed_allowed $windows $change $index]} continue
            set worst [feed_worst [feed_windows $windows $change] $index]
            if {$worst > $worst_before - 0.3} continue
            lappend ranked [list $worst [llength $combination] $combination]
        }
        set ranked [lsort -real -index 0 [lsort -integer -index 1 $ranked]]
        set kept ""
        foreach entry [lrange $ranked 0 9] {
            lassign $entry predicted cells combination
            set originals [lmap item $combination { list [lindex $item 0] [[lindex $item 0] getMaster] }]
            foreach item $combination { [lindex $item 0] swapMaster [lindex $item 1] }
            set after [feed_state]
            set change [feed_change $start $after]
            set timed [feed_worst [feed_windows $windows $change] $index]
            if {[pin_slew_ps $index] <= $::eco_clock_slew_ps && [feed_allowed $windows $change $index] \
                    && $timed <= $worst_before - 0.3 && [dict get $after setup] >= $setup_floor \
                    && [dict get $after hold] >= $hold_floor} {
                set kept $combination
                set current $after
                break
            }
            foreach pair $originals { [lindex $pair 0] swapMaster [lindex $pair 1] }
        }
        set after [feed_windows $windows [feed_change $start $current]]
        set names [lmap item $kept { format "%s to %s" [[lindex $item 0] getName] [[lindex $item 1] getName] }]
        puts [format "eco: u_vault%d port registers %s, %s before; %d singles, %d combinations within the bounds; %s" \
            $index [format_feed_windows $after $index] [format_feed_windows $now $index] [llength $singles] \
            [llength $ranked] [expr {[llength $kept] ? [join $names ", "] : "nothing kept"}]]
    }
    sta::worst_slack_cmd max
    set change [feed_change $start $current]
    puts [format "eco: CLK_V skew %.1f ps predicted; the top's mean %+.1f ps at SS and %+.1f ps at FF; setup %.1f ps,\
        hold %.1f ps (floors %.1f and %.1f)" [feed_skew $windows $change] [dict get $change mean SS] \
        [dict get $change mean FF] [dict get $current setup] [dict get $current hold] $setup_floor $hold_floor]
}
