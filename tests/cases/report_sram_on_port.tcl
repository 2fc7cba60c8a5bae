# bad input for the SRAM clock lead: the quadrant's netlist with the read clock of column 0's header SRAM taken
# straight from the clk_v port, ahead of its whole tree, so that it leads the registers that launch its read address
# by far more than 50 ps. On quadrant-route-8 and -10 that pin reads 36.6 and 40.0 ps.
set file [open $::env(SOURCE_NETLIST)]
set text [read $file]
close $file

set start [string first {\u_column0.u_header_sram.u_macro } $text]
if {$start < 0} { error "$::env(SOURCE_NETLIST) has no u_column0.u_header_sram.u_macro" }
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.rclk\([^)]*\)} $instance {.rclk(clk_v)} moved]} { error "u_column0.u_header_sram.u_macro has no rclk" }
set text [string replace $text $start $end $moved]
set file [open $::env(BAD_NETLIST) w]
puts -nonewline $file $text
close $file
