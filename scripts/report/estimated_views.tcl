# netlist and placement-estimated parasitics of a level's database, laid out as the sign-off output, so that the
# timing reports can run before sign-off
source scripts/report/common.tcl
source flow/lib/platform.tcl
suppress_message STA 1212

set level [report_level]
read_level_db $level
foreach lib [cell_libs SS {LVT RVT SLVT}] {
    read_liberty $lib
}
if {$level eq "quadrant"} {
    foreach lib [macro_libs {fakeregfile_32x46 fakeregfile_128x64}] {
        read_liberty $lib
    }
}

# wire estimates as the flow sets them, clock nets on M5
source [file join $platform_dir setRC.tcl]
set top_layer [dict get {vault M6 quadrant M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_wire_rc -clock -layer M5

set out [setting VIEW_OUT]
file mkdir [file join $out layout] [file join $out parasitics]
write_verilog -remove_cells {TAPCELL* FILLER*} [file join $out layout final.v]
estimate_parasitics -placement -spef_file [file join $out parasitics SS.spef]

# one set of wire parasitics serves every corner of the kit
foreach corner {TT FF} {
    file copy -force [file join $out parasitics SS.spef] [file join $out parasitics $corner.spef]
}
