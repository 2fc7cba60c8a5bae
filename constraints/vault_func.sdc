# clocks
create_clock -name CLK_V -period 1250 [get_ports clk_v]
set_clock_uncertainty -setup 38 [get_clocks CLK_V]
set_clock_uncertainty -hold 10 [get_clocks CLK_V]

create_clock -name CLK_R -period 10000 [get_ports clk_r]
set_clock_uncertainty -setup 50 [get_clocks CLK_R]
set_clock_uncertainty -hold 10 [get_clocks CLK_R]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # scan_en is low in functional operation, so only the functional inputs of the scan muxes and clock gates are timed
    set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
# 5 fF is the first spine repeater of the vault's column with its stub, since the quadrant buffers every vault port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clock_v [at_mean_arrival CLK_V]
set clock_r [at_mean_arrival CLK_R]

# dfi, CLK_V
# The quadrant leaves 600 ps out and 650 ps in outside its pins. The spine takes up to 200 ps and 50 ps is held
# between the levels, so 850 ps out and 900 ps in lie outside the vault, which leaves it 400 ps and 350 ps of the cycle.
set dfi_outputs [get_ports {dfi_command[*] dfi_bank[*] dfi_address[*] dfi_wrdata_en dfi_wrdata[*] dfi_rddata_en}]
set dfi_inputs [get_ports {dfi_rddata_valid dfi_rddata[*]}]
set_output_delay {*}$clock_v -max 850 $dfi_outputs
set_output_delay {*}$clock_v -min 60 $dfi_outputs
set_input_delay {*}$clock_v -max 900 $dfi_inputs
set_input_delay {*}$clock_v -min 60 $dfi_inputs

# column, CLK_V
# Inputs come from the header SRAM (218 ps, 240 ps derated) or a column register, then up to 300 ps of wire.
# Outputs have up to 300 ps of wire and 100 ps of column logic before an SRAM setup of 55 ps derated, with the
# SRAM clock up to 50 ps ahead. The minimums are a column register's 32 ps at FF launched up to 15 ps early,
# and the derated 55 ps SRAM hold less its smallest 30 ps clock lead.
set column_inputs [get_ports {req_valid req_header[*] pool_req_ready pool_data_valid pool_data[*] ctl_sleep_request rst_v_n}]
set column_outputs [get_ports {req_ready pool_req_valid pool_req_index[*] rsp_valid rsp_flit[*] ctl_asleep ctl_empty}]
set_input_delay {*}$clock_v -max 540 $column_inputs
set_input_delay {*}$clock_v -min 15 $column_inputs
set_output_delay {*}$clock_v -max 505 $column_outputs
set_output_delay {*}$clock_v -min -25 $column_outputs

# ring, CLK_R
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] rst_r_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ctl_clock_request}]
set_input_delay {*}$clock_r -max 4000 $ring_inputs
set_input_delay {*}$clock_r -min 0 $ring_inputs
set_output_delay {*}$clock_r -max 4000 $ring_outputs
set_output_delay {*}$clock_r -min 0 $ring_outputs

# scan
# The scan ports carry nothing in functional operation, and each is timed against the registers it meets. Chain 0
# enters the ring node on CLK_R and the other chains enter on CLK_V. Every chain leaves from a lockup latch on
# CLK_V, which opens at the falling edge, so its output is held to 300 ps within the second half of the cycle.
set_input_delay {*}$clock_r -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$clock_r -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$clock_v -max 540 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$clock_v -min 15 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$clock_v -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$clock_v -min 0 [get_ports {scan_out[*]}]
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    # In the flow scan_en is free, launched at the CLK_R edge. The crossing bound below holds it to one CLK_V
    # period at the CLK_V flops, far stricter than shift needs.
    set_input_delay {*}$clock_r 0 [get_ports scan_en]
    # Shift counts the scan inputs' hold from SCAN_CLK's mean arrival over both trees with no input delay, about
    # 20 ps tighter than the functional budget above (vault-signoff-2: scan_in[3] missed shift hold by 15.4 ps).
    # The flow therefore repairs hold at the scan inputs against a budget 45 ps below the functional one.
    set_input_delay {*}$clock_r -min -45 [get_ports {scan_in[0]}]
    set_input_delay {*}$clock_v -min -30 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
}

# crossings
# CLK_V to CLK_R goes through two-flop synchronizers or held data qualified by a synchronized handshake. The path
# is bounded to one CLK_V period without latency credit so that the first stage keeps its settling time.
set_max_delay -ignore_clock_latency -from [get_clocks CLK_V] -to [get_clocks CLK_R] 1250
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks CLK_V] -to [get_clocks CLK_R]
# CLK_R to CLK_V carries the configuration handshake and its held data, bounded like the opposite direction
set_max_delay -ignore_clock_latency -from [get_clocks CLK_R] -to [get_clocks CLK_V] 1250
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks CLK_R] -to [get_clocks CLK_V]
