source flow/lib/load.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
# after the routed repair, where the level has one
load_stage [expr {[file exists flow/$design_level/eco.tcl] ? "5_3_eco" : "5_2_route"}] {SS FF}

# fill every row, in each flavour, since a filler takes its neighbours' implant
set fillers {}
foreach vt $repair_vts {
    lappend fillers FILLER_ASAP7_75t_[vt_suffix $vt] FILLERxp5_ASAP7_75t_[vt_suffix $vt]
}
filler_placement $fillers
global_connect
check_placement

# nets named after a port that they don't reach
# Synthesis ties several constant outputs to one net named after the first of them. Once a scan chain takes that
# port, the net keeps its name while it drives the others, and the netlist writer would join it to the port. Such a
# net takes the name of a port that it does drive. A net that the repair split ahead of a port's output buffer
# keeps the port's name and drives no port (dfi4_command[0] on the quadrant's first layout of the frozen RTL), and
# takes a name of its own.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set namesake [$block findBTerm [$net getName]]
    if {$namesake eq "NULL" || [$namesake getNet] eq $net} continue
    set ports [$net getBTerms]
    if {![llength $ports]} {
        set name [regsub -all {[][]} [$net getName] _]internal
        while {[$block findNet $name] ne "NULL" || [$block findBTerm $name] ne "NULL"} {
            append name _
        }
        puts "final: net [$net getName] drives no port, renamed $name"
        $net rename $name
        continue
    }
    if {[$block findNet [[lindex $ports 0] getName]] ne "NULL"} {
        error "final: net [$net getName] shadows a port and has no free port name to take"
    }
    puts "final: net [$net getName] renamed [[lindex $ports 0] getName]"
    $net rename [[lindex $ports 0] getName]
}

rename_instance_nets

# the database and DEF go out before extraction, which drops the router's patches
write_stage 6_final
write_def [file join $out_dir 6_final.def]
write_verilog -remove_cells [list TAPCELL* FILLER*] [file join $out_dir 6_final.v]

# extracted parasitics and the final timing at both corners
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $out_dir 6_final.spef]
write_spef $spef
# The report reads the extracted parasitics back at each corner, as sign-off does. Without them the timer kept its
# estimates, and the final report read +146 to +161 ps of setup slack where sign-off found -18 (quadrant-route-2).
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
report_stage final
# worst hold slack of each clock over both corners, beside the stage report's setup figures
set handle [open [file join $out_dir final_report.txt] a]
foreach clock [all_clocks] {
    set paths [find_timing_paths -path_group [get_name $clock] -path_delay min -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    puts "hold_wns_[get_name $clock]_ps $slack"
    puts $handle "hold_wns_[get_name $clock]_ps $slack"
}
close $handle
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> [file join $out_dir final_timing.txt]
