source flow/lib/load.tcl

# one corner in this session
set corner $::env(FLOW_CORNER)
read_platform $corner
read_db [file join $out_dir 6_final.odb]

# The clock ports keep an ideal edge. write_timing_model would otherwise count the SDC's driving cell into every
# clocked arc, which the top's own tree already drives.
set clock_ports {clk_v clk_q clk_r}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] in $::clock_ports} continue
        set port
    }]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

read_spef [file join $out_dir 6_final.spef]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top [file join $out_dir ${design_level}_$corner.lib]

# a level's own figures beside the view
set view_figures [file join flow $design_level timing_view.tcl]
if {[file exists $view_figures]} { source $view_figures }
