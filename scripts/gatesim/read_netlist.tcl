# kit views and the netlists of one level, linked flat
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
    read_lef [file join $lef_dir $macro.lef]
}
foreach netlist $::env(GATESIM_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(GATESIM_TOP)
