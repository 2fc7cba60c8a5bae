# port registers' clock arrival, midway between early and late as the port budgets count it, which the quadrant's
# tree adds to each vault pin's arrival
source flow/lib/port_registers.tcl
set registers [vault_port_registers]
set times [lmap inst $registers {
    set pin [get_pins [$inst getName]/CLK]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}]
set handle [open [file join $out_dir ${design_level}_${corner}_ports.tcl] w]
puts $handle [format "set vault_port_latency %.1f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
puts $handle [format "set vault_port_latency_spread {%.1f %.1f}" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
close $handle
puts [format "view: %d port registers, clock arrival %.1f to %.1f ps" [llength $registers] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
