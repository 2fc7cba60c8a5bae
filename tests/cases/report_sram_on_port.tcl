# bad input for the SRAM clock lead: the quadrant's netlist with the header SRAM of column 0 clocked straight from
# the clk_q port, ahead of its whole tree, so that its write clock leads the registers that launch its inputs by
# far more than 50 ps
set file [open $::env(SOURCE_NETLIST)]
set text [read $file]
close $file

set start [string first {\u_column0.u_header_sram.u_macro } $text]
if {$start < 0} { error "$::env(SOURCE_NETLIST) has no u_column0.u_header_sram.u_macro" }
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.wclk\([^)]*\)} $instance {.wclk(clk_q)} moved]} { error "u_column0.u_header_sram.u_macro has no wclk" }
set text [string replace $text $start $end $moved]
set file [open $::env(BAD_NETLIST) w]
puts -nonewline $file $text
close $file
