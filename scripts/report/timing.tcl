# timing sessions of the physical reports, in sta, one mode and one corner each
source scripts/report/common.tcl
source flow/lib/platform.tcl

set physical_only {TAPCELL* FILLER* DECAP*}

# Signoff writes OUT/layout/final.v and OUT/parasitics/CORNER.spef under each level's --out folder. A level's
# netlist or SPEF of this session's corner may be named on its own instead (the flow's 6_final.v and 6_final.spef).
proc level_netlist {level} {
    set name REPORT_[string toupper $level]
    if {[info exists ::env(${name}_NETLIST)]} { return [input_file $::env(${name}_NETLIST)] }
    return [input_file [file join [setting ${name}_OUT] layout final.v]]
}

proc level_spef {level corner} {
    set name REPORT_[string toupper $level]
    if {[info exists ::env(${name}_SPEF)]} { return [input_file $::env(${name}_SPEF)] }
    return [input_file [file join [setting ${name}_OUT] parasitics $corner.spef]]
}

proc report_corner {} {
    set corner [setting REPORT_CORNER SS]
    if {$corner ni {SS TT FF}} { error "REPORT_CORNER is $corner, not SS, TT or FF" }
    return $corner
}

proc report_mode {} {
    set mode [setting REPORT_MODE func]
    if {$mode ni {func shift}} { error "REPORT_MODE is $mode, not func or shift" }
    return $mode
}

# The quadrant is linked flat: its netlist instantiates mvc_vault, which the vault's netlist defines. Its parasitics
# are one SPEF, the top's with the vault's under each instance. OpenSTA reads a block's SPEF under an instance path
# too, but after one reading it times a net across the boundary as the top's part lumped, without its resistance
# or the vault's part.
proc load_timing {level mode corner {clock_port_drivers 1}} {
    suppress_msg 1212
    foreach lib [cell_libs $corner {LVT RVT SLVT}] {
        read_liberty [input_file $lib]
    }
    if {$level eq "quadrant"} {
        foreach lib [macro_libs {fakeregfile_32x46 fakeregfile_128x64}] {
            read_liberty [input_file $lib]
        }
    }

    read_verilog [level_netlist vault]
    if {$level eq "quadrant"} {
        read_verilog [level_netlist quadrant]
    }
    if {![link_design [dict get $::level_tops $level]]} { error "the $level netlist does not link" }
    check_black_boxes

    set ::vault_instances {}
    if {$level eq "quadrant"} {
        set ::vault_instances [lsort [lmap inst [get_cells -quiet -filter "ref_name == mvc_vault" *] { get_full_name $inst }]]
        if {$::vault_instances ne {u_vault0 u_vault1 u_vault2 u_vault3 u_vault4 u_vault5 u_vault6 u_vault7}} {
            error "the quadrant's vaults are [list $::vault_instances], not u_vault0 to u_vault7"
        }
        # the join takes every slash in the vault's SPEF as part of a flat name
        set nested [get_cells -quiet -filter "is_hierarchical == 1" u_vault0/*]
        if {[llength $nested]} { error "the vault netlist is hierarchical, such as [get_full_name [lindex $nested 0]]" }
    }
    set spef [level_spef $level $corner]
    if {$level eq "quadrant"} {
        set work [setting REPORT_WORK build/report]
        file mkdir $work
        set spef [file join $work flat_${mode}_${corner}_[pid].spef]
        exec python3 scripts/report/stitch_spef.py [level_spef quadrant $corner] [level_spef vault $corner] $spef \
            {*}$::vault_instances
    }
    read_spef $spef

    set ::clock_tree_built 1
    set sdc [input_file [setting REPORT_SDC constraints/${level}_$mode.sdc]]
    if {$clock_port_drivers} {
        read_sdc $sdc
    } else {
        read_sdc_without_clock_drivers $sdc
    }

    # the SDC's port loads reach the parasitic reduction only when the parasitics are read after them
    read_spef $spef
    if {$level eq "quadrant"} { file delete $spef }
    check_annotation $level
}

# Insertion delay counts from the clock pins, so the SDC's driving cell, which stands for the tree outside, is
# kept off the clock ports.
proc read_sdc_without_clock_drivers {sdc} {
    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {
        set sources {}
        foreach clock [all_clocks] {
            foreach pin [$clock sources] { lappend sources [get_full_name $pin] }
        }
        set ports [lmap port [lindex $args end] {
            if {[get_full_name $port] in $sources} continue
            set port
        }]
        if {[llength $ports]} { sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports }
    }
    set failed [catch {read_sdc $sdc} message]
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell
    if {$failed} { error $message }
}

# every leaf instance has its Liberty cell, physical-only cells aside
proc check_black_boxes {} {
    set missing {}
    foreach inst [sta::network_leaf_instances] {
        if {[get_property $inst liberty_cell] ne "NULL"} continue
        set reference [get_property $inst ref_name]
        set physical 0
        foreach pattern $::physical_only {
            if {[string match $pattern $reference]} { set physical 1 }
        }
        if {!$physical} { lappend missing "[get_full_name $inst] ($reference)" }
    }
    if {[llength $missing]} { error "[llength $missing] instances have no timing model, such as [lrange $missing 0 2]" }
}

# A driver without parasitics is timed with no wire at all, so one on a net with loads fails the report, as does a
# net annotated in part. Unused outputs and dummy clock loads have no net in the SPEF, and tie cells drive no timed
# path, so both are left out.
proc check_annotation {level} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set bare {}
    set partial {}
    set section ""
    foreach line [split [string trimright $text] \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
            set section bare
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partly]} {
            set section partial
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
            set driver [get_pins -quiet $name]
            if {[llength $driver]} {
                if {[string match TIE* [get_property [[lindex $driver 0] instance] ref_name]]} continue
            } else {
                set driver [get_ports -quiet $name]
                if {![llength $driver]} { error "unread line of the parasitic annotation report: $line" }
            }
            if {$section eq "partial" || [has_loads $driver]} { lappend $section $name }
        } elseif {$section ne "partial" || ![regexp {^  \S+$} $line]} {
            error "unread line of the parasitic annotation report: $line"
        }
    }
    if {![info exists unannotated] || ![info exists partly]} { error "the parasitic annotation report has no counts" }
    figure annotation/$level "$unannotated drivers without parasitics, [llength $bare] of them with loads;\
        $partly annotated in part, [llength $partial] of them timed"
    set missing [concat $bare $partial]
    verdict [expr {![llength $missing]}] annotation/$level "[llength $missing] timed nets without full parasitics" \
        "limit 0[expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]"
}

proc has_loads {driver} {
    set name [get_full_name $driver]
    foreach pin [get_fanout -from $driver -pin_levels 1] {
        if {[get_full_name $pin] ne $name} { return 1 }
    }
    return 0
}

# clock arrival at the registers
# {clock {register latency}}: the latency of each register's active edge, in seconds, midway between the early and
# the late arrival, so without the derates. SRAMs are no sinks of the tree, since their clocks are aimed ahead on
# purpose. A path's clock and source edge are read from its tag, the only place where the Tcl interface shows them.
proc register_latencies {} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_memory]} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [active_edge $vertex]
        if {$edge eq ""} continue
        dict for {clock latency} [vertex_latencies $vertex $edge] {
            dict set found $clock [get_full_name $inst] $latency
        }
    }
    return $found
}

# a clock pin's latency on each propagated clock that reaches it, midway between its earliest and latest arrival
proc vertex_latencies {vertex edge} {
    set early {}
    set late {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
            if {$side eq "min"} {
                dict lappend early $clock $latency
            } else {
                dict lappend late $clock $latency
            }
        }
        $paths finish
    }
    set found {}
    dict for {clock times} $early {
        if {![dict exists $late $clock]} continue
        set latest [tcl::mathfunc::max {*}[dict get $late $clock]]
        dict set found $clock [expr {([tcl::mathfunc::min {*}$times] + $latest) / 2}]
    }
    return $found
}

# rise or fall, from the register's clock-to-output or enable-to-output arc
proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
    }
    $edges finish
    return $active
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers of one vault that launch or capture its column ports
proc port_registers {vault sinks} {
    set registers {}
    foreach pattern {req_* pool_* rsp_*} {
        set pins [get_pins -quiet $vault/$pattern]
        if {![llength $pins]} { error "no $pattern pins on $vault" }
        foreach pin $pins {
            if {[get_property $pin direction] eq "input"} {
                set cells [get_fanout -from $pin -endpoints_only -only_cells]
            } else {
                set cells [get_fanin -to $pin -startpoints_only -only_cells]
            }
            foreach cell $cells {
                set name [get_full_name $cell]
                if {[dict exists $sinks $name]} { dict set registers $name 1 }
            }
        }
    }
    return [dict keys $registers]
}
