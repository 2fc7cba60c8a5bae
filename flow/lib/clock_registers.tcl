# each clock's registers of a hardened level at one corner: how many, and their mean latency from the level's clock pin
# A top holds such a level as a view, whose registers its own sessions cannot count. Flat timing counts the top's
# port budgets from the mean arrival over every register, the level's too, so the top's hold repair adds these
# figures to each instance's clock pin arrival to find that mean (flow/lib/eco.tcl).
source flow/lib/load.tcl

set corner $::env(FLOW_CORNER)
read_platform $corner
read_db [file join $out_dir 6_final.odb]
set ::clock_tree_built 1
read_constraints
read_spef [file join $out_dir 6_final.spef]
set_clock_latency -source 0 [all_clocks]

set found {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} continue
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} { error "clock_registers: $clock has [llength $sources] sources, not one port" }
    set port [get_full_name [lindex $sources 0]]
    set latency [sta::time_sta_ui [lindex [dict values $means] 0]]
    dict set found $clock [list port $port registers [dict size $pins] latency [format %.1f $latency]]
    puts [format "clock registers: %s from %s, %d registers, mean latency %.1f ps at %s" $clock $port [dict size $pins] \
        $latency $corner]
}
if {![dict size $found]} { error "clock_registers: no clock reaches a register" }
set handle [open [file join $out_dir ${design_level}_${corner}_clocks.tcl] w]
puts $handle "# written by flow/lib/clock_registers.tcl: each clock's registers of the level at $corner, with their mean latency in ps"
puts $handle [list set block_master $design_top]
puts $handle [list set block_clock_registers $found]
close $handle
