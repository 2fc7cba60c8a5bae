# bad input for the hold-buffer report: the level repaired for hold with an 80 ps margin, far more buffers than
# the real corner needs
source flow/lib/platform.tcl
suppress_message STA 1212
read_db $::env(SOURCE_DB)
foreach lib [cell_libs SS {LVT RVT SLVT}] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SOURCE_SDC)
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}
repair_timing -hold -hold_margin 80 -max_buffer_percent 60 -skip_pin_swap
write_db $::env(BAD_DB)
