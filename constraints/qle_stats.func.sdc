# Core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode
# Hold scan_en low: the scan flops take their functional data and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The counter regfiles have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Bank requests from the crossbar, west edge
# Every link port is registered on both sides. Of the 688 ps that the uncertainty leaves, the partition keeps
# 275 ps between its flop and its pin, and 413 ps go to the channel, the top column and the top's flop.
set bank_inputs [get_ports {bank_req_val[*] bank_req_data[*]}]
set_input_delay {*}$core_clock -max 413 $bank_inputs
set_input_delay {*}$core_clock -min 0 $bank_inputs
set_output_delay {*}$core_clock -max 413 [get_ports {bank_req_ack[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {bank_req_ack[*]}]

# Register link, north end
set register_inputs [get_ports {reg_req_val reg_req_write reg_req_addr[*] reg_req_wdata[*] reg_rsp_ack}]
set register_outputs [get_ports {reg_req_ack reg_rsp_val reg_rsp_data[*]}]
set_input_delay {*}$core_clock -max 413 $register_inputs
set_input_delay {*}$core_clock -min 0 $register_inputs
set_output_delay {*}$core_clock -max 413 $register_outputs
set_output_delay {*}$core_clock -min 0 $register_outputs

# Reset and scan, from the top's distribution flops
set_input_delay {*}$core_clock -max 413 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 413 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
