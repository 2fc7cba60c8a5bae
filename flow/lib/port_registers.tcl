# registers behind the request, pool and response ports of a vault, as the quadrant's port budgets see them
proc vault_port_registers {} {
    set registers {}
    foreach port [get_ports {req_* pool_* rsp_*}] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            set inst [sta::sta_to_db_inst $cell]
            if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
            dict set registers $inst 1
        }
    }
    return [dict keys $registers]
}

proc clock_arrival_ps {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc mean_arrival_ps {registers} {
    set times [lmap inst $registers { clock_arrival_ps $inst }]
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}
