set design_top mvc_quadrant
set design_level quadrant

set rtl_files [concat \
    [list rtl/common/mvc_pkg.sv] \
    [lsort [glob -nocomplain rtl/quadrant/*.sv]] \
    [lsort [glob -nocomplain rtl/vault/*.sv]] \
    [lsort [lsearch -all -inline -not [glob rtl/common/*.sv] */mvc_pkg.sv]]]

set sdc_file constraints/quadrant_func.sdc
set clock_period 1000

# threshold mix, as in the vault
set synth_vts {LVT RVT}
set repair_vts {LVT RVT SLVT}
set flop_vt LVT

# hierarchy above this many gate equivalents is kept
set keep_hierarchy_cost 20000

# The vault is read as its ports only and placed as the hardened block that its own run wrote.
set macros {fakeregfile_32x46 fakeregfile_128x64}
set black_boxes {mvc_vault}
set blocks {vault}

# outline
set core_margin 1.08
set top_routing_layer M7

# placement
# The packer's muxes beside the pool SRAMs overflowed global routing at 0.60 (quadrant-cts-1), and the top has room
set place_density 0.50

# scan, through each vault's four chains
set scan_block_chains 4
set scan_stripe 4.32
# Every segment starts on CLK_Q, which every share of the top holds, so all scan inputs have one clock.
set scan_tree_order {clk_q clk_r clk_v}

# flops named after the RTL's own registers, for the register-by-register proofs (the vault's netlist is kept as its
# hardened run built it)
set register_wire_names 1
