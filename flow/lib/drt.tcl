source flow/lib/load.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
if {![file exists flow/$design_level/pre_route.tcl]} {
    load_stage 5_1_grt
} else {
    # after a level's own edits: global routing again, hold repaired at FF, and the moved cells rerouted
    load_stage 5_1_pre_route {SS FF}
    source flow/lib/repair.tcl
    source flow/lib/end_hold.tcl
    set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
    if {[info exists routing_layer_adjustments]} {
        foreach {layers adjustment} $routing_layer_adjustments {
            set_global_routing_layer_adjustment $layers $adjustment
        }
    }
    level_end_hold
    global_route -congestion_iterations 50 -verbose
    estimate_parasitics -global_routing
    level_repair_hold
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    global_connect
    check_placement
    estimate_parasitics -global_routing
    report_stage pre_route
}

detailed_route \
    -output_drc [file join $out_dir 5_2_route_drc.rpt] \
    -save_guide_updates \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "drt: $violations violations"

write_stage 5_2_route
