source scripts/report/timing.tcl

# Register names are the synthesized ones under the packer's instance, with the generate scopes flattened into them
# (g_candidate[3].u_candidate.head_valid). The select runs from the registered age matrix, eligibility, credit count
# and the state of a response in progress to the registered grant, the lane FLITs and what the grant advances in the
# candidate buffers and the error source.
set select_sources {
    older* g_candidate*.u_candidate.head_valid* g_candidate*.u_candidate.head_long*
    u_error_source.head_valid* u_error_source.head_long* credit[* remaining* active*
}
set select_targets {
    active* remaining* credit[* link_rsp_valid* link_rsp_flit* release_valid* release_tag* candidate_release*
    g_candidate*.u_candidate.head_valid* g_candidate*.u_candidate.send_position*
    g_candidate*.u_candidate.held_count* u_error_source.head_valid* u_error_source.head_kind* u_error_source.head_tag*
    u_error_source.active_tail*
}

proc packer_registers {scope patterns} {
    set cells {}
    foreach pattern $patterns {
        set found [get_cells -quiet $scope/$pattern]
        if {![llength $found]} { error "no register of $scope matches $pattern" }
        lappend cells {*}$found
    }
    return $cells
}

# Scan inputs are left to CLK_Q, since they carry nothing in functional operation.
proc data_pins {cells} {
    lmap cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/D]
        if {![llength $pin]} { error "[get_full_name $cell] has no D pin" }
        set pin
    }
}

run_report packer_select {
    set corner [report_corner]
    set scope [setting REPORT_PACKER u_packer]

    # the quadrant's netlist and parasitics, with the vault as its timing view
    suppress_msg 1212
    foreach lib [cell_libs $corner {LVT RVT SLVT}] {
        read_liberty [input_file $lib]
    }
    foreach lib [macro_libs {fakeregfile_32x46 fakeregfile_128x64}] {
        read_liberty [input_file $lib]
    }
    read_liberty [input_file [setting REPORT_VAULT_LIB [lindex [block_libs $corner vault] 0]]]
    read_verilog [level_netlist quadrant]
    if {![link_design mvc_quadrant]} { error "the quadrant netlist does not link" }
    check_black_boxes

    set spef [level_spef quadrant $corner]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [input_file [setting REPORT_SDC constraints/quadrant_func.sdc]]
    # the SDC's port loads reach the parasitic reduction only when the parasitics are read after them
    read_spef $spef
    check_annotation quadrant

    # packer groups, apart from the rest of CLK_Q
    # OpenSTA puts a path in every named group that it matches, so the groups are kept apart by their ends. The
    # packer group takes every other path into the packer's registers from a register.
    set sources [packer_registers $scope $select_sources]
    set targets [packer_registers $scope $select_targets]
    set matrix [packer_registers $scope {older*}]
    set select_names [lmap cell $sources { get_full_name $cell }]
    set kept [lmap cell [concat $targets $matrix] { get_full_name $cell }]
    set others {}
    set starts {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {$name ni $select_names} { lappend starts $cell }
        if {[string match $scope/* $name] && $name ni $kept} { lappend others $cell }
    }
    figure packer/$corner/registers "[llength $sources] select sources, [llength $targets] select targets,\
        [llength $matrix] matrix and [llength $others] other registers in $scope"
    group_path -name packer_select -from $sources -to [data_pins $targets]
    group_path -name packer_matrix -to [data_pins $matrix]
    group_path -name packer -to [data_pins $others]
    group_path -name packer -from $starts -to [data_pins $targets]

    # worst setup slack and failing endpoints of every group
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    set groups [concat {packer_select packer_matrix packer} [lsort $clocks] [lsort [lmap group [sta::path_group_names] {
        if {$group in $clocks || $group in {packer_select packer_matrix packer unconstrained}} continue
        set group
    }]]]
    foreach group $groups {
        set item packer/$corner/[string map {" " _} $group]
        set worst {}
        set failing {}
        set endpoints {}
        foreach path [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 \
                          -endpoint_path_count 1 -sort_by_slack] {
            set endpoint [get_full_name [$path pin]]
            if {[dict exists $endpoints $endpoint]} continue
            dict set endpoints $endpoint 1
            if {$worst eq ""} { set worst $path }
            if {[$path slack] < 0} { dict set failing $endpoint 1 }
        }
        if {$worst eq ""} {
            if {$group eq "packer_select"} { broken $item "no constrained path" }
            continue
        }
        set startpoint [get_full_name [get_property $worst startpoint]]
        set text "worst [format_ps [$worst slack]] ps, [dict size $failing] of [dict size $endpoints] endpoints failing"
        if {$group eq "packer_select"} {
            figure $item "$text, worst from $startpoint"
            verdict [expr {[$worst slack] >= 0}] $item "[format_ps [$worst slack]] ps" \
                "limit 0 ps, worst at [get_full_name [$worst pin]]"
        } else {
            figure $item "$text, worst at [get_full_name [$worst pin]]"
        }
    }
}
