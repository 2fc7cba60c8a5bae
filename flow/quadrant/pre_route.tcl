# late clock for gates whose enable misses setup
# The link port's gates take their enables from the distributor's accept decision, and the tree puts them ahead
# of their registers even when split. An enable that still misses after repair first takes the fastest flavour.
# A gate that still misses then gets delay cells ahead of its clock pin, one for each 15 ps plus 5 ps of margin,
# which moves its registers later by as much. Their input paths have over 150 ps of setup slack, and hold is
# repaired after.
set delay_cell BUFx2_ASAP7_75t_[vt_suffix $flop_vt]

# enables that miss take the fastest flavour first, so that fewer gates need to be late
source flow/lib/flavour.tcl
set late_enables {}
foreach gate [get_cells -filter "ref_name =~ ICGx*"] {
    set pin [get_pins [get_full_name $gate]/ENA]
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 0.0} { lappend late_enables $pin }
}
if {[llength $late_enables]} {
    puts "pre-route: [swap_setup_paths 5.0 SL 8 $late_enables] cells on late enables to the fastest flavour"
}

set block [ord::get_db_block]
set late_gates 0
foreach gate [get_cells -filter "ref_name =~ ICGx*"] {
    set name [get_full_name $gate]
    set slack [get_property [get_pins $name/ENA] slack_max]
    if {$slack eq "INF" || $slack >= 0.0} continue
    set count [expr {int(ceil((5.0 - $slack) / 15.0))}]
    set location [[$block findInst $name] getLocation]
    # cells made in the database, since insert_buffer stops in its legalizer in this session
    set clock_pin [[$block findInst $name] findITerm CLK]
    for {set index 0} {$index < $count} {incr index} {
        set source_net [$clock_pin getNet]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] gatedelay_${late_gates}_$index]
        set net [odb::dbNet_create $block gatedelay_${late_gates}_$index]
        $net setSigType CLOCK
        $clock_pin disconnect
        [$delay findITerm A] connect $source_net
        [$delay findITerm Y] connect $net
        $clock_pin connect $net
        $delay setLocation [lindex $location 0] [lindex $location 1]
        $delay setPlacementStatus PLACED
    }
    puts [format "pre-route: %s enable at %.1f ps, %d delay cells ahead of its clock" $name $slack $count]
    incr late_gates
}
puts "pre-route: $late_gates clock gates delayed"
