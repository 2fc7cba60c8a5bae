source flow/lib/load.tcl

# abstract of the block
# Every layer that the block uses is covered whole, so that the top routes over it on M7 only.
read_platform
read_db [file join $out_dir $::env(FLOW_VIEW_STAGE).odb]
write_abstract_lef -bloat_occupied_layers [file join $out_dir $design_level.lef]
