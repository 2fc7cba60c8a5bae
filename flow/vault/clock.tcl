# clock tree
# Clock wires are estimated on M5, whose resistance is far below the platform's mixed clock estimate, and the tree
# uses large buffers in the flops' flavour, which keeps the insertion delay inside the vault's 300 ps budget. The
# tree's nets take the default rule: the double-spaced roots of the 102 gated subtrees met in one column of the vault
# at ten times its vertical capacity in global routing.
set_wire_rc -clock -layer M5
set clock_buffer_suffix _ASAP7_75t_[vt_suffix $flop_vt]
clock_tree_synthesis \
    -root_buf BUFx12f$clock_buffer_suffix \
    -buf_list [list BUFx4$clock_buffer_suffix BUFx8$clock_buffer_suffix BUFx12f$clock_buffer_suffix] \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr none

# long leaf wires
# The tree builder put two CLK_R flops at the south edge on a leaf of the ring node's cluster 76 um away, which
# gave them an 81 ps clock slew at TT against sign-off's 60 ps (vault-signoff-3). Clock wires longer than 40 um are
# buffered.
repair_clock_nets -max_wire_length 40

# port registers
# The quadrant times the request, pool and response ports from one mean clock arrival, and each vault's port
# registers must lie within 15 ps of it (review R10). The tree clocks most of them late, behind the write path's
# gates, and some leaves up to 40 ps earlier. The registers of each early leaf get a delay cell in front of their
# clock pins, in the size that brings them nearest the target, and keep it only where it brings them nearer.
source flow/lib/port_registers.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_registers [vault_port_registers]
set port_times [lsort -real [lmap inst $port_registers { clock_arrival_ps $inst }]]
set port_target [lindex $port_times [expr {[llength $port_times] * 3 / 4}]]
puts [format "clock: %d port registers at %.1f to %.1f ps, aimed at %.1f ps" [llength $port_registers] \
    [lindex $port_times 0] [lindex $port_times end] $port_target]

proc early_port_groups {registers target} {
    set groups {}
    foreach inst $registers {
        if {[clock_arrival_ps $inst] >= $target - 3.0} continue
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    return $groups
}

proc port_error {registers} {
    return [expr {abs([mean_arrival_ps $registers] - $::port_target)}]
}

proc remove_delay_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set port_delay_masters [lmap size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx12f} {
    [ord::get_db] findMaster $size$clock_buffer_suffix
}]
set port_delays 0
set port_settled {}
foreach round {1 2 3} {
    set inserted {}
    dict for {net registers} [early_port_groups $port_registers $port_target] {
        if {[lsearch -exact $port_settled [lindex $registers 0]] >= 0} continue
        set before [port_error $registers]
        set pins [lmap inst $registers { get_pins [$inst getName]/CLK }]
        set sum_x 0
        set sum_y 0
        foreach inst $registers {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {$sum_x / [llength $registers] / 1000.0}] [expr {$sum_y / [llength $registers] / 1000.0}]]
        set name clkport_delay_[incr port_delays]
        insert_buffer -buffer_cell [[lindex $port_delay_masters 0] getName] -net [get_nets [$net getName]] \
            -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
        set cell [[[[lindex $registers 0] findITerm CLK] getNet] getFirstOutput]
        [$cell getNet] setSigType CLOCK
        lappend inserted [list [$cell getInst] $registers $before]
    }
    if {![llength $inserted]} break
    estimate_parasitics -placement
    foreach entry $inserted {
        lassign $entry cell registers before
        set best [list "" $before]
        foreach master $port_delay_masters {
            $cell swapMaster $master
            set error [port_error $registers]
            if {$error < [lindex $best 1]} { set best [list $master $error] }
        }
        if {[lindex $best 0] eq ""} {
            remove_delay_cell $cell
            lappend port_settled [lindex $registers 0]
        } else {
            $cell swapMaster [lindex $best 0]
        }
    }
    estimate_parasitics -placement
}
set port_times [lsort -real [lmap inst $port_registers { clock_arrival_ps $inst }]]
puts [format "clock: %d port delay cells tried, port registers at %.1f to %.1f ps" $port_delays \
    [lindex $port_times 0] [lindex $port_times end]]
