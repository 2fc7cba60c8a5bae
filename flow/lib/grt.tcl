source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/repair.tcl
source flow/lib/end_hold.tcl

set ::clock_tree_built 1
load_stage 4_cts {SS FF}

# a level's own edits ahead of routing
if {[file exists flow/$design_level/bus_taps.tcl]} {
    source flow/$design_level/bus_taps.tcl
}

# delay cells at the endpoints, where the level asks for them
level_end_hold

# global routing
# A quarter of each layer's tracks is kept back for the detailed router's pin access and vias.
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
# a level may keep more back on the crowded lower layers
if {[info exists routing_layer_adjustments]} {
    foreach {layers adjustment} $routing_layer_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}
global_route -congestion_iterations 50 \
    -congestion_report_file [file join $out_dir 5_1_congestion.rpt] \
    -verbose
estimate_parasitics -global_routing
report_stage grt_before_repair

# repair with global-route parasitics, then legalize and reroute what moved
# A level may repair slew and capacitance with a margin (percent of the limit), where extraction reads long nets
# slower than the global-route estimate.
if {[info exists repair_slew_margin]} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
} else {
    repair_design
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
level_repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement
estimate_parasitics -global_routing

report_stage grt
write_stage 5_1_grt
