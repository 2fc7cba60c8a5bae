# clocks
# The tester drives SCAN_CLK on every clock root of the vault.
create_clock -name SCAN_CLK -period 10000 [get_ports {clk_v clk_r}]
set_clock_uncertainty -setup 50 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 10 [get_clocks SCAN_CLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# scan_en is high for the whole shift, so every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# functional data inputs of the scan flops
# In shift every scan flop takes SI, since scan_en holds SE high, and its D input is not captured. The kit's SDFH
# also states a hold check on D that no condition on SE qualifies, so the functional paths between the clock trees
# would read as hold misses that shift never has. Paths from the ports keep their hold check.
set scan_data_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]
set_false_path -hold -from [all_registers -clock_pins] -to $scan_data_pins

# port drive and load
# 5 fF is the first spine repeater of the vault's column with its stub, since the quadrant buffers every vault port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival SCAN_CLK]

# ports, SCAN_CLK
# Every port is held to the ring's 4 ns, which the slow shift clock allows. The vault's ports meet the quadrant's
# registers in shift as in functional operation, so each keeps its functional minimum.
set dfi_inputs [get_ports {dfi_rddata_valid dfi_rddata[*]}]
set dfi_outputs [get_ports {dfi_command[*] dfi_bank[*] dfi_address[*] dfi_wrdata_en dfi_wrdata[*] dfi_rddata_en}]
set column_inputs [get_ports {req_valid req_header[*] pool_req_ready pool_data_valid pool_data[*] ctl_sleep_request rst_v_n}]
set column_outputs [get_ports {req_ready pool_req_valid pool_req_index[*] rsp_valid rsp_flit[*] ctl_asleep ctl_empty}]
set slow_inputs [get_ports {ring_in_valid ring_in_data[*] rst_r_n scan_in[*]}]
set slow_outputs [get_ports {ring_out_valid ring_out_data[*] ctl_clock_request scan_out[*]}]
set_input_delay {*}$scan_clock -max 4000 [concat $dfi_inputs $column_inputs $slow_inputs]
set_input_delay {*}$scan_clock -min 60 $dfi_inputs
set_input_delay {*}$scan_clock -min 15 $column_inputs
set_input_delay {*}$scan_clock -min 0 $slow_inputs
set_output_delay {*}$scan_clock -max 4000 [concat $dfi_outputs $column_outputs $slow_outputs]
set_output_delay {*}$scan_clock -min 60 $dfi_outputs
set_output_delay {*}$scan_clock -min -25 $column_outputs
set_output_delay {*}$scan_clock -min 0 $slow_outputs
