source flow/lib/load.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
load_stage 5_1_grt

detailed_route \
    -output_drc [file join $out_dir 5_2_route_drc.rpt] \
    -save_guide_updates \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "drt: $violations violations"

write_stage 5_2_route
