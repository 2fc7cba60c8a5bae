# clock tree
# Clock wires are estimated on M5, whose resistance is far below the platform's mixed clock estimate, and the tree
# uses large buffers in the flops' flavour, which keeps the insertion delay inside the vault's 300 ps budget. The
# tree's nets take the default rule: the double-spaced roots of the 102 gated subtrees met in one column of the vault
# at ten times its vertical capacity in global routing.
set_wire_rc -clock -layer M5
set clock_buffer_suffix _ASAP7_75t_[vt_suffix $flop_vt]
clock_tree_synthesis \
    -root_buf BUFx12f$clock_buffer_suffix \
    -buf_list [list BUFx4$clock_buffer_suffix BUFx8$clock_buffer_suffix BUFx12f$clock_buffer_suffix] \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr none

# long leaf wires
# The tree builder put two CLK_R flops at the south edge on a leaf of the ring node's cluster 76 um away, which
# gave them an 81 ps clock slew at TT against sign-off's 60 ps (vault-signoff-3). Clock wires longer than 40 um are
# buffered.
repair_clock_nets -max_wire_length 40
