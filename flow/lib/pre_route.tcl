source flow/lib/load.tcl

# a level's own edits after global routing, in a session of their own, since the parasitics estimate cannot be
# renewed in a session that has edited the database outside the resizer
set ::clock_tree_built 1
load_stage 5_1_grt
estimate_parasitics -global_routing
source flow/$design_level/pre_route.tcl
detailed_placement
global_connect
check_placement
write_stage 5_1_pre_route
