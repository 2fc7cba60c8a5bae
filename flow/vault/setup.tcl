set design_top mvc_vault
set design_level vault

set rtl_files [concat \
    [list rtl/common/mvc_pkg.sv] \
    [lsort [glob -nocomplain rtl/vault/*.sv]] \
    [lsort [lsearch -all -inline -not [glob rtl/common/*.sv] */mvc_pkg.sv]]]

set sdc_file constraints/vault_func.sdc
set clock_period 1250

# threshold mix
# Flops and clock buffers are LVT. Synthesis maps to LVT and RVT only, and repair may reach SLVT, which keeps SLVT
# well under 35% of the cells.
set synth_vts {LVT RVT}
set repair_vts {LVT RVT SLVT}
set flop_vt LVT

# hierarchy above this many gate equivalents is kept
set keep_hierarchy_cost 20000

set macros {}
set black_boxes {}

# outline
set core_utilization 0.58
set core_aspect 2.0
set core_margin 1.08
set top_routing_layer M6

# placement
set place_density 0.68

# scan
set scan_chains 4
set scan_stripe 4.32
# Chain 0 enters the ring node on CLK_R next to the west edge.
set scan_tree_order {clk_r clk_v}
