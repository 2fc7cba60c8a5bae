# clocks
create_clock -name CLK_V -period 1250 [get_ports clk_v]
set_clock_uncertainty -setup 38 [get_clocks CLK_V]
set_clock_uncertainty -hold 10 [get_clocks CLK_V]

create_clock -name CLK_Q -period 1000 [get_ports clk_q]
set_clock_uncertainty -setup 30 [get_clocks CLK_Q]
set_clock_uncertainty -hold 10 [get_clocks CLK_Q]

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

# the register files have only a typical view, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan enable
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # scan_en is low in functional operation, so only the functional inputs of the scan muxes and clock gates are timed
    set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {link_req_ready link_rsp_valid[*] link_rsp_flit0[*] link_rsp_flit1[*]}]
set_load 20 [get_ports {dfi*_command[*] dfi*_bank[*] dfi*_address[*] dfi*_wrdata_en dfi*_wrdata[*] dfi*_rddata_en}]
set_load 5 [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set clock_v [at_mean_arrival CLK_V]
set clock_q [at_mean_arrival CLK_Q]
set clock_r [at_mean_arrival CLK_R]

# link, CLK_Q
set link_inputs [get_ports {link_req_valid link_req_flit[*] link_rsp_credit[*]}]
set link_outputs [get_ports {link_req_ready link_rsp_valid[*] link_rsp_flit0[*] link_rsp_flit1[*]}]
set_input_delay {*}$clock_q -max 450 $link_inputs
set_input_delay {*}$clock_q -min 40 $link_inputs
set_output_delay {*}$clock_q -max 450 $link_outputs
set_output_delay {*}$clock_q -min 40 $link_outputs

# dfi, CLK_V
set dfi_inputs [get_ports {dfi*_rddata_valid dfi*_rddata[*]}]
set dfi_outputs [get_ports {dfi*_command[*] dfi*_bank[*] dfi*_address[*] dfi*_wrdata_en dfi*_wrdata[*] dfi*_rddata_en}]
set_input_delay {*}$clock_v -max 650 $dfi_inputs
set_input_delay {*}$clock_v -min 60 $dfi_inputs
set_output_delay {*}$clock_v -max 600 $dfi_outputs
set_output_delay {*}$clock_v -min 60 $dfi_outputs

# ring, CLK_R
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$clock_r -max 4000 $ring_inputs
set_input_delay {*}$clock_r -min 0 $ring_inputs
set_output_delay {*}$clock_r -max 4000 $ring_outputs
set_output_delay {*}$clock_r -min 0 $ring_outputs

# scan
# The scan ports carry nothing in functional operation, and each is timed against the registers it meets. Every
# chain enters the top on CLK_Q. It leaves from its vault's last chain, whose lockup latch on CLK_V opens at the
# falling edge and drives the output through the vault and across the quadrant to the west edge, so the output is
# counted from that falling edge to the next, with the same 300 ps outside.
set_input_delay {*}$clock_q -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$clock_q -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$clock_v -clock_fall -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$clock_v -clock_fall -min 0 [get_ports {scan_out[*]}]
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    # In the flow scan_en is free, launched at the CLK_R edge, so that shift paths get hold repair. Its 11,800
    # loads across the quadrant and inside the vaults can't be reached in one CLK_Q period, so it is bounded by
    # what shift allows instead: a SCAN_CLK period less the tester's 4 ns, with 1 ns kept in reserve.
    set_input_delay {*}$clock_r 0 [get_ports scan_en]
    set_max_delay 5000 -from [get_ports scan_en]
    # Shift counts the scan inputs' hold from SCAN_CLK's mean arrival over every tree with no input delay, tighter
    # than the functional 40 ps above, so the flow repairs their hold against a budget 60 ps below it.
    set_input_delay {*}$clock_q -min -20 [get_ports {scan_in[*]}]
}

# resets
# rst_v_n, rst_q_n and rst_r_n are asynchronous and enter two-flop reset synchronizers. Each takes its domain's
# clock at 0, so that the first stage is a timed endpoint and keeps its hold check, and is bounded to one period of
# the faster of its clock and CLK_V without latency credit, so that the first stage keeps its settling time.
set_input_delay {*}$clock_v 0 [get_ports rst_v_n]
set_input_delay {*}$clock_q 0 [get_ports rst_q_n]
set_input_delay {*}$clock_r 0 [get_ports rst_r_n]
# rst_v_n is asynchronous to CLK_V, bounded to a CLK_V period
set_max_delay -ignore_clock_latency -from [get_ports rst_v_n] 1250
# rst_q_n is asynchronous to CLK_Q, bounded to a CLK_Q period
set_max_delay -ignore_clock_latency -from [get_ports rst_q_n] 1000
# rst_r_n is asynchronous to CLK_R, bounded to a CLK_V period since it only crosses from the west edge
set_max_delay -ignore_clock_latency -from [get_ports rst_r_n] 1250

# crossings
# Crossings between CLK_Q and CLK_V are the header FIFO and write pool Gray pointers, the staging FIFO pointers,
# the freed pool indices, the flush handshakes and the data that they qualify. Each path is bounded to one period
# of the faster clock without latency credit, so that a first stage keeps its settling time.
set_max_delay -ignore_clock_latency -from [get_clocks CLK_Q] -to [get_clocks CLK_V] 1000
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks CLK_Q] -to [get_clocks CLK_V]
# CLK_V to CLK_Q, the same schemes in the other direction, bounded to a CLK_Q period
set_max_delay -ignore_clock_latency -from [get_clocks CLK_V] -to [get_clocks CLK_Q] 1000
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks CLK_V] -to [get_clocks CLK_Q]
# CLK_R to CLK_V, the configuration handshake and its held data, bounded to a CLK_V period
set_max_delay -ignore_clock_latency -from [get_clocks CLK_R] -to [get_clocks CLK_V] 1250
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks CLK_R] -to [get_clocks CLK_V]
# CLK_V to CLK_R, the ECC count snapshot and the status bits, bounded to a CLK_V period
set_max_delay -ignore_clock_latency -from [get_clocks CLK_V] -to [get_clocks CLK_R] 1250
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks CLK_V] -to [get_clocks CLK_R]
# CLK_R to CLK_Q, the ring node's enables and configuration, bounded to a CLK_Q period
set_max_delay -ignore_clock_latency -from [get_clocks CLK_R] -to [get_clocks CLK_Q] 1000
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks CLK_R] -to [get_clocks CLK_Q]
# CLK_Q to CLK_R, the distributor's status counts toward the ring node, bounded to a CLK_Q period
set_max_delay -ignore_clock_latency -from [get_clocks CLK_Q] -to [get_clocks CLK_R] 1000
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks CLK_Q] -to [get_clocks CLK_R]
