source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/repair.tcl

load_stage 3_place {SS FF}
estimate_parasitics -placement

source flow/$design_level/clock.tcl
set_propagated_clock [all_clocks]
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -include_internal_latency > [file join $out_dir cts_latency.txt]
report_clock_skew > [file join $out_dir cts_skew.txt]

# setup repair with the real clocks, then hold at both corners
# The hold margin covers the few picoseconds by which a block's hold reads worse at the top than alone.
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

report_stage cts
write_stage 4_cts
