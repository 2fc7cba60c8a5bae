# hold at the endpoints that the timing repair leaves short
# After the quadrant's tree the repair left scan hops 100 ps short, where neighbouring registers of a chain hang on
# distant leaves, and the ring's input registers 30 ps short, making no progress over thousands of iterations
# (quadrant-route-3). Such endpoints have most of a period of setup slack, so delay cells go straight in front of
# the pin, one at a time, until its hold slack reaches the margin. A pin takes a cell only while its setup slack
# stays above the floor, so no setup path is made to fail.
proc repair_end_hold {margin_ps setup_floor_ps {max_cells 12} {parasitics placement} {port_margin_ps {}} {port_extra {}} {pin_extra {}}} {
    # Slack is read after every cell. With global-route parasitics each read took seconds (twenty endpoints had not
    # finished in six minutes at the quadrant's global routing), so the cells are chosen with placement parasitics,
    # and the caller estimates again. On a routed design the extracted parasitics stay, and the new cells' short
    # nets go unannotated.
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    }
    # pin properties read in the user's units (ps), like the margins
    set margin $margin_ps
    set floor $setup_floor_ps
    set cell [get_name [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]]
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    # The registers' data and scan inputs. SRAM inputs are left to the timing repair, which weighs their setup:
    # at quadrant-route-3's global routing, cells at an SRAM's write enable read 229 ps of setup lost once
    # legalized and routed, which the setup repair of that stage took back.
    set candidates [all_registers -data_pins]
    # endpoints that match a pattern may ask for more than the margin, as {pattern ps}
    set reach $margin_ps
    dict for {pattern extra} $pin_extra { set reach [expr {max($reach, $margin_ps + $extra)}] }
    if {$parasitics eq "extracted"} {
        # every short endpoint on an instance, SRAM and vault inputs too, once the setup of each is known
        set candidates [lmap path [find_timing_paths -path_delay min -slack_max $reach -group_path_count 100000 \
            -endpoint_path_count 1] {
            set pin [$path pin]
            if {[sta::sta_to_db_pin $pin] eq "NULL"} continue
            set pin
        }]
    }
    # endpoints of paths from the input ports may ask for a margin of their own
    set pin_margin {}
    if {$port_margin_ps ne ""} {
        foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $port_margin_ps \
            -group_path_count 100000 -endpoint_path_count 1] {
            set pin [$path pin]
            if {[sta::sta_to_db_pin $pin] eq "NULL"} continue
            dict set pin_margin [get_full_name $pin] $port_margin_ps
            lappend candidates $pin
        }
        # some ports add to that margin, as {pattern ps}
        dict for {pattern extra} $port_extra {
            set need [expr {$port_margin_ps + $extra}]
            foreach path [find_timing_paths -from [get_ports $pattern] -path_delay min -slack_max $need \
                -group_path_count 100000 -endpoint_path_count 1] {
                set pin [$path pin]
                if {[sta::sta_to_db_pin $pin] eq "NULL"} continue
                set name [get_full_name $pin]
                if {![dict exists $pin_margin $name] || [dict get $pin_margin $name] < $need} { dict set pin_margin $name $need }
                lappend candidates $pin
            }
        }
    }
    set port_count [dict size $pin_margin]
    foreach pin $candidates {
        set name [get_full_name $pin]
        dict for {pattern extra} $pin_extra {
            if {![string match $pattern $name]} continue
            set need [expr {$margin_ps + $extra}]
            if {![dict exists $pin_margin $name] || [dict get $pin_margin $name] < $need} { dict set pin_margin $name $need }
        }
    }
    set short {}
    foreach pin $candidates {
        set name [get_full_name $pin]
        set slack [get_property $pin slack_min]
        set need [expr {[dict exists $pin_margin $name] ? [dict get $pin_margin $name] : $margin}]
        if {$slack eq "INF" || $slack >= $need} continue
        lappend short $name
    }
    set short [lsort -unique $short]
    puts "end hold: [llength $short] endpoints short of [format %.1f $margin_ps] ps, with $port_count\
        endpoints of input ports held to [expr {$port_margin_ps eq "" ? "the same" : [format "%.1f ps" $port_margin_ps]}]"
    if {[dict size $pin_extra]} {
        puts "end hold: [expr {[dict size $pin_margin] - $port_count}] endpoints named by pattern held to more"
    }
    set inserted 0
    set left 0
    set setup_bound 0
    foreach name $short {
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        # a macro's cells go at its pin
        if {[$inst isBlock]} {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
        set need [expr {[dict exists $pin_margin $name] ? [dict get $pin_margin $name] : $margin}]
        for {set count 0} {$count < $max_cells && [get_property $pin slack_min] < $need} {incr count} {
            set setup [get_property $pin slack_max]
            if {$setup ne "INF" && $setup < $floor} {
                incr setup_bound
                break
            }
            set buffer [expr {$parasitics eq "extracted" ? "ecohold" : "endhold"}]_$inserted
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net -location $location
            incr inserted
        }
        if {[get_property $pin slack_min] < $need} { incr left }
    }
    puts "end hold: $inserted delay cells, $left endpoints still short, $setup_bound of them held back by setup"
    return $inserted
}

# A level with its own flow/LEVEL/end_hold.tcl puts delay cells at the endpoints before the stage's global route,
# and legalizes them, so that the route takes their nets; the timing repair crashed in the router's net
# bookkeeping (GlobalRouter::addDirtyNet) on nets made after a route and outside an incremental one.
proc level_end_hold {} {
    set level_file flow/$::design_level/end_hold.tcl
    if {![file exists $level_file]} return
    source $level_file
    repair_end_hold $::hold_margin $::end_hold_setup_floor_ps
    detailed_placement
}

# hold repair of a stage after its global route: the timing repair, and for such a level the endpoints that it
# left, legalized inside an incremental route as the stages' other edits are. Such a level's timing repair reads
# placement parasitics: with global-route ones it had not finished 4,576 endpoints in ten minutes, nor 5,706 in an
# hour, at the quadrant's global routing, where with placement ones it took minutes.
proc level_repair_hold {} {
    set level_file flow/$::design_level/end_hold.tcl
    if {![file exists $level_file]} {
        repair_hold
        return
    }
    source $level_file
    # The incremental route starts ahead of the repair, so that the router knows every net that the repair makes:
    # with placement parasitics the repair does not tell it, and legalization then crashed in the router
    # (GlobalRouter::addDirtyNet from dbInst::setLocation).
    global_route -start_incremental
    estimate_parasitics -placement
    repair_hold
    repair_end_hold $::hold_margin $::end_hold_setup_floor_ps
    # Stacked delay cells, spread by legalization, left six pins over the slew limit at sign-off (quadrant-signoff-3).
    if {[info exists ::repair_slew_margin]} {
        repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_slew_margin
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
