source flow/lib/load.tcl
source flow/lib/scan.tcl

load_stage 2_floorplan

# a buffer at every switching port, so that no port meets logic directly
# They are inserted ahead of the placer, which then counts them in its density and routability estimates. Added after
# placement, they piled up at the vault's pin edge with its port registers (81% of the south-west corner's area).
buffer_ports -inputs -outputs

# global placement, timing-driven at SS with the real clocks
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# scan chains, stitched by location
# The database is written here and read afresh by the next stage, since the timer doesn't follow every edit.
set lockup_master DLLx1_ASAP7_75t_[vt_suffix $flop_vt]
if {[llength $blocks]} {
    scan_stitch_top $scan_block_chains $scan_stripe
} else {
    scan_stitch_block $scan_chains $scan_stripe
}
write_stage 3_1_global
