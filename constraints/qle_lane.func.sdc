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

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Ingress, west edge
# The top adds a port buffer in its west strip to the 285 ps of the reassembly block, so the lane sees 320 ps.
# The top's timing reads these inputs through the lane's timing views, so its repair holds them to the
# window in which it delivers them.
set ingress_inputs [get_ports {ing_first ing_dir ing_conn[*] ing_bytes[*] ing_data[*]}]
set_input_delay {*}$core_clock -max 320 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
# ing_valid also enables the ingress slot clock gates, a check that the lane's timing views do not carry
# to the top, so the lane takes the window in which the top delivers it, as measured on the flat view
# against the lane alone: up to 37 ps later than 320 ps at SS and up to 31 ps earlier than the clock's
# mean at FF, with 13 ps more for the top's hold buffer that it no longer needs (specification, Port
# budgets of the partitions).
set_input_delay {*}$core_clock -max 360 [get_ports ing_valid]
set_input_delay {*}$core_clock -min -50 [get_ports ing_valid]
set_output_delay {*}$core_clock -max 320 [get_ports ing_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ing_ready]

# Links to the top column, east edge
# Every link port is registered on both sides. Of the 688 ps that the uncertainty leaves, the lane keeps
# 275 ps between its flop and its pin, and 413 ps go to the channel, the top column and the top's flop.
set link_inputs [get_ports -filter "direction == input" {reg_req_* reg_rsp_*}]
set link_outputs [get_ports -filter "direction == output" {cmp_req_* slow_req_* reg_req_* reg_rsp_*}]
set_input_delay {*}$core_clock -max 413 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
# The completion and record acknowledges come from flops in the top column beside the lane's east edge.
# In the flat view of the top they reached every lane 66 ps or more ahead of the 413 ps budget, while
# each fans out to every entry of its buffer, so the lane takes 373 ps on them and keeps those 40 ps
# (specification, Port budgets of the partitions).
set ack_inputs [get_ports {cmp_req_ack[*] slow_req_ack}]
set_input_delay {*}$core_clock -max 373 $ack_inputs
set_input_delay {*}$core_clock -min 0 $ack_inputs
set_output_delay {*}$core_clock -max 413 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# Reset and scan, from the top's distribution flops
set_input_delay {*}$core_clock -max 413 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 413 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
