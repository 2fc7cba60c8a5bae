source flow/lib/load.tcl
source flow/lib/flavour.tcl

# shift timing of the routed design at the slow corner, with the budgets chosen on extracted parasitics
read_platform SS
read_db [file join $out_dir $::env(ECO_START).odb]
rename_instance_nets
read_spef $::env(EXTRACT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_dont_use $repair_dont_use
report_worst_slack -max -digits 1
puts "eco shift: [swap_setup_paths $::env(ECO_SHIFT_MARGIN) SL] cells to the fastest flavour"
report_worst_slack -max -digits 1
write_db [file join $out_dir 5_3_eco_shift.odb]
