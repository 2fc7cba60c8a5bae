source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/repair.tcl
source flow/lib/end_hold.tcl
source flow/lib/flavour.tcl
source flow/lib/port_skew.tcl

# repair of the routed design with its extracted parasitics; only the nets that the repair changes are routed again
set ::clock_tree_built 1
# A second round starts from the first one's database: its delay cells were judged with their own short nets
# unextracted, and the extraction after routing read FF hold 3.9 ps short at an SRAM input (quadrant-route-4).
set eco_round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
set start [expr {$eco_round == 1 ? "5_2_route" : "5_3_eco"}]
puts "eco: round $eco_round from $start"
source flow/$design_level/eco.tcl

# extracted parasitics
# Extraction drops the router's patches, and the detailed route that follows then read over a million markers
# (quadrant-route-3 in two trials), so the routed database is extracted in a session of its own.
set spef [file join $out_dir 5_3_eco_routed.spef]
exec env EXTRACT_DB=[file join $out_dir $start.odb] EXTRACT_SPEF=$spef \
    openroad -threads [ord::thread_count] -exit -no_init flow/lib/extract.tcl >@ stdout 2>@ stderr

# shift paths by flavour
# The stages time functional operation only. In shift every tree runs on SCAN_CLK, whose mean arrival lies on
# CLK_Q's earlier tree, and a vault's scan output crossing the quadrant read -18.9 ps there while it had +181 ps in
# functional operation (quadrant-signoff-7). A session of the slow corner alone, as sign-off times shift, swaps
# such paths to the fastest flavour, which leaves wires and parasitics as they are.
if {[info exists eco_shift_sdc]} {
    exec env EXTRACT_SPEF=$spef ECO_START=$start ECO_SHIFT_SDC=$eco_shift_sdc ECO_SHIFT_MARGIN=$eco_shift_swap_margin \
        openroad -threads [ord::thread_count] -exit -no_init flow/lib/eco_shift.tcl >@ stdout 2>@ stderr
    set start 5_3_eco_shift
}

load_stage $start {SS FF}
rename_instance_nets
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
report_stage eco_routed

# a level's own readings of the routed database before anything changes
if {[info procs eco_before_repair] ne ""} { eco_before_repair }

# the mean arrival of a clock over every register that flat timing holds, at one corner: the level's own, and each
# hardened block's at its clock pin's arrival plus the mean latency of the block's registers on that clock, which
# flow/lib/clock_registers.tcl writes beside the block's views
proc flat_mean_clock_arrival {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    set count [dict size $pins]
    set sum [expr {$count * [sta::time_sta_ui [dict get $means $corner]]}]
    set block [ord::get_db_block]
    foreach level $::blocks {
        set file [file join $::env(FLOW_BUILD) $level ${level}_${corner}_clocks.tcl]
        if {![file exists $file]} { error "eco: $file missing; make $level-views writes it" }
        source $file
        if {![dict exists $block_clock_registers $clock]} continue
        set entry [dict get $block_clock_registers $clock]
        set instances 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $block_master} continue
            set pin [get_pins [$inst getName]/[dict get $entry port]]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $arrivals $clock $corner]} { error "eco: no $clock arrival at [get_full_name $pin]" }
            set time [expr {[sta::time_sta_ui [dict get $arrivals $clock $corner]] + [dict get $entry latency]}]
            set sum [expr {$sum + [dict get $entry registers] * $time}]
            incr count [dict get $entry registers]
            incr instances
        }
        if {!$instances} { error "eco: no instance of $block_master for the $level registers" }
    }
    return [expr {$sum / double($count)}]
}

# input port budgets as each timing counts them
# A port's input delay counts from the register clock pin nearest its clock's mean arrival. This session picked its
# pin before the parasitics were read, and holds the blocks as views, so its mean is over the level's own registers,
# as sign-off's is, one corner at a time; flat timing's mean is over every register, the blocks' too. On
# quadrant-route-5 this session's CLK_V pin lay 13.1 ps after the fast corner's mean, and hold from rst_v_n read
# +6.4 ps here and -6.1 ps at sign-off (quadrant-signoff-7). Flat timing counted the CLK_R inputs from a mean 105 ps
# ahead of the top's own at SS, and hold from rst_r_n into the CLK_R reset synchronizer read -6.2 to -9.0 ps there
# (quadrant-route-18). The endpoints of each port take the margin plus the largest lead of this session's pin for
# the port's clock on either mean, at either corner.
sta::worst_slack_cmd max
set port_offsets {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    set offset [expr {[dict exists $port_offsets $clock] ? [dict get $port_offsets $clock] : 0.0}]
    foreach corner {SS FF} {
        if {![dict exists $arrivals $clock $corner]} continue
        set pin_ps [sta::time_sta_ui [dict get $arrivals $clock $corner]]
        set own [mean_clock_arrival $clock $corner]
        set flat [flat_mean_clock_arrival $clock $corner]
        puts [format "eco: %s budgets count from %s at %s: %+.1f ps from the mean over the level's registers, %+.1f ps from\
            the mean over every register" $clock $label $corner [expr {$pin_ps - $own}] [expr {$pin_ps - $flat}]]
        set offset [expr {max($offset, $pin_ps - min($own, $flat))}]
    }
    dict set port_offsets $clock $offset
}

# the input ports by the clock of the paths that they launch, read from the tag of a path's start; a port that launches
# no timed path is left out, and one whose clock cannot be read stops the round
proc input_ports_by_clock {} {
    set found {}
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    foreach port [all_inputs -no_clocks] {
        set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
        if {![llength $paths]} continue
        set start [[[lindex $paths 0] path] start_path]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$start tag] -> clock] || $clock ni $clocks} {
            error "eco: no clock in the tag '[$start tag]' of the path from [get_full_name $port]"
        }
        dict lappend found $clock [get_full_name $port]
    }
    return $found
}

# The hold repair takes one margin for every input port and extras by port pattern: the least clock's offset, and for
# each clock its ports, a bus as one pattern, with the rest of its offset.
set port_hold_margin [expr {$eco_hold_margin + [tcl::mathfunc::min {*}[dict values $port_offsets]]}]
set port_extra {}
dict for {clock ports} [input_ports_by_clock] {
    if {![dict exists $port_offsets $clock]} { error "eco: no budget pin for $clock, whose ports launch timed paths" }
    set extra [expr {$eco_hold_margin + [dict get $port_offsets $clock] - $port_hold_margin}]
    set patterns {}
    foreach name $ports { dict set patterns [regsub {\[\d+\]$} $name {[*]}] 1 }
    puts [format "eco: %d input ports on %s held to %.1f ps" [llength $ports] $clock [expr {$port_hold_margin + $extra}]]
    if {$extra <= 0.0} continue
    foreach pattern [dict keys $patterns] { lappend port_extra $pattern $extra }
}

# a level may take setup paths to the fastest flavour first
if {[info exists eco_setup_swap_margin]} {
    puts "eco: [swap_setup_paths $eco_setup_swap_margin SL] cells to the fastest flavour"
}

# drivers of slow data edges by flavour
# The extracted wires left two packer inputs at 322.6 ps against the kit's 320 at the slow corner, both on one
# OAI21x1 net of 63 um (quadrant-signoff-7). A driver of any input above the level's bound takes the fastest
# flavour, which keeps the layout.
if {[info exists eco_data_slew_ps]} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "INF" || $slew <= $eco_data_slew_ps} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] 1 }
        }
    }
    set swapped 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} $master]} continue
        set fast [$db findMaster ${stem}SL]
        if {$fast eq "NULL"} continue
        $inst swapMaster $fast
        incr swapped
    }
    puts "eco: [dict size $drivers] drivers of inputs over [format %.0f $eco_data_slew_ps] ps, $swapped to the fastest flavour"
}

# late port registers' leaves, ahead of the hold repair that then counts their earlier edges
if {[info exists eco_port_skew_ps] && $eco_round in $eco_port_skew_rounds} {
    swap_late_leaves $eco_port_skew_ps $eco_setup_floor
}

# subtrees beyond a clock's insertion bound, in the rounds that a level names, with or without their clock gates
if {[info exists eco_late_subtrees] && [dict exists $eco_late_subtrees $eco_round]} {
    set entry [dict get $eco_late_subtrees $eco_round]
    dict for {clock bound} [dict get $entry bounds] {
        set early ""
        if {[dict exists $entry early $clock]} { set early [dict get $entry early $clock] }
        swap_late_subtrees $clock $bound $eco_setup_floor [dict get $entry gates] $early
    }
}

# what each net connects, and where
proc net_connections {} {
    set connections {}
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}
set before [net_connections]
set placed_before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A level may repair hold alone, with delay cells at its short endpoints, and keep every other cell in place.
# Legalization moved thousands of routed cells in the first routed repair of the quadrant, and routing those nets
# again ran into 1.8 million markers.
set block [ord::get_db_block]
set locked {}
if {[info exists eco_endpoint_hold]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# A level may name rounds that change masters alone: they keep every wire, repair nothing that would add a cell, and
# route nothing again.
set swap_only [expr {[info exists eco_swap_only_rounds] && $eco_round in $eco_swap_only_rounds}]
if {!$swap_only} { global_route -start_incremental }

# clock sinks at the end of long leaf wires
# One synchronizer's clock pin hung 92 um from its leaf buffer and read 65.4 ps at the typical corner, against a
# clock slew limit of 60 (quadrant-signoff-7). A register clock pin above the level's bound at the slow corner
# takes a clock buffer beside it, ahead of the hold repair, which then counts the later edge. Clock gates and
# macros keep their pins, since the tree balances them on purpose. The new buffer's nets are unextracted when the
# hold repair reads them, so a level leaves its last round to hold alone: seven buffers of the second round read
# 44 ps each once routed, and three scan hops behind them missed hold by up to 18.7 ps at FF (quadrant-route-6).
if {[info exists eco_clock_slew_ps] && $eco_round in $eco_clock_slew_rounds} {
    set sink_buffers 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "INF" || $slew <= $eco_clock_slew_ps} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        set microns [$block getDbUnitsPerMicron]
        set name clocksink_$sink_buffers
        insert_buffer -buffer_cell $eco_clock_sink_cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
            -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
        # insert_buffer numbers the names that it is given, so the new net is found from the sink
        set net [$iterm getNet]
        $net setSigType CLOCK
        puts "eco: [get_full_name $pin] at [format %.1f $slew] ps takes a buffer on [$net getName]"
        incr sink_buffers
    }
    puts "eco: $sink_buffers clock sinks buffered"
}

# a level's own trim of its clock tree on the extracted wires, ahead of the hold repair that then counts it
if {[info exists eco_clock_trim_rounds] && $eco_round in $eco_clock_trim_rounds} {
    eco_clock_trim
}

# A level may name rounds that change connections and repair nothing: their new nets are unextracted, so the next
# round repairs hold on their extraction.
set route_only [expr {[info exists eco_route_only_rounds] && $eco_round in $eco_route_only_rounds}]
if {$swap_only} {
    puts "eco: round $eco_round changes masters alone: no repair and no routing"
} elseif {$route_only} {
    puts "eco: round $eco_round repairs nothing: its changed nets are routed, and the next round repairs hold on their extraction"
} elseif {[info exists eco_endpoint_hold]} {
    # some endpoints may ask for more than the margin in the rounds that a level names
    set pin_extra {}
    if {[info exists eco_pin_hold_extra] && $eco_round in $eco_pin_hold_extra_rounds} {
        set pin_extra $eco_pin_hold_extra
    }
    repair_end_hold $eco_hold_margin $eco_setup_floor $eco_max_cells extracted $port_hold_margin $port_extra $pin_extra
} else {
    repair_design
    repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
    set hold_margin $eco_hold_margin
    repair_hold
}
if {!$swap_only} { detailed_placement }
foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
}
if {$swap_only} { check_placement }

if {!$swap_only} {
    # nets whose pins changed or moved lose their wires
    set changed 0
    set block [ord::get_db_block]
    dict for {name pins} [net_connections] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    puts "eco: $changed nets to route again"

    # neighbours of new and moved cells
    # A delay cell placed against a register can leave that register's other pins without an access point, and the
    # router then stops (DRT-1231) on a net that the repair did not touch: the scan enable and scan input of packer
    # registers on quadrant-route-8. Every signal net of a cell that stands within a micron of a new or moved cell, in
    # its row, loses its wires as well.
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set margin [$block getDbUnitsPerMicron]
    set neighbour_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set entry [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $entry} continue
        set box [$inst getBBox]
        foreach y [list [$box yMin]] {
            if {![dict exists $rows $y]} continue
            foreach other [dict get $rows $y] {
                lassign $other x0 x1 neighbour
                if {$x1 < [$box xMin] - $margin || $x0 > [$box xMax] + $margin} continue
                foreach iterm [$neighbour getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
                    dict set neighbour_nets [$net getName] $net
                }
            }
        }
    }
    set ripped 0
    dict for {name net} $neighbour_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr ripped
    }
    puts "eco: $ripped more nets beside new and moved cells to route again"

    # nets that the last round's routing left with violations
    # The sixth round's detailed routing ended with 164 markers, mostly between the new hold cells' nets in the packer
    # and the power rails, which its later iterations never reduced (quadrant-route-10). The signal nets that the
    # round before named in its report lose their wires, so that the router takes them up again from the guides.
    set drc_report [file join $out_dir 5_3_eco_drc.rpt]
    if {$eco_round > 1 && [file exists $drc_report]} {
        set handle [open $drc_report]
        set names {}
        foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] { dict set names $name 1 }
        close $handle
        set marked 0
        foreach name [dict keys $names] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            odb::dbWire_destroy $wire
            incr marked
        }
        puts "eco: $marked nets with violations in the last round's routing to route again"
    }
    global_route -end_incremental
    global_connect
    check_placement

    # The router can stop on a pin without an access point (DRT-1231), on a net that the repair did not touch
    # (quadrant-route-8, the scan enable of a packer register). That net loses its wires too, and routing runs again.
    foreach attempt {1 2 3 4 5 6} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc [file join $out_dir 5_3_eco_drc.rpt] \
                -save_guide_updates \
                -verbose 1
        } message]
        set route_log [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$attempt == 6 || ![llength $pins]} { error $message }
        foreach {line pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name term
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
            if {$inst eq "NULL"} { error "eco: no instance $inst_name for the pin without access" }
            set iterm [$inst findITerm $term]
            set net [$iterm getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "eco: $pin has no access point, [$net getName] is routed again"
        }
    }
    puts "eco: [detailed_route_num_drvs] violations"
}

write_stage 5_3_eco
file delete $spef
file delete -force [file join $out_dir 5_3_eco_shift.odb]
