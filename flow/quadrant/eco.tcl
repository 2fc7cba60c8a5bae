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
set eco_insertion_bounds {CLK_Q 360.0 CLK_V 620.0}

# vault pins, in the fourth round
# A vault's port registers must arrive within 15 ps of the top's own registers' mean (review R10). The tree aims
# each vault pin with estimated wires, so the routed pins still lie some picoseconds apart. Each vault pin's hang
# buffer takes the size and flavour that brings the vault's port registers nearest the mean on the extracted wires,
# within the clock slew bound.
set eco_clock_trim_rounds {4}
proc eco_clock_trim {} {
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
