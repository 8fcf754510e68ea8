# Scan shift clocks
# The tester drives both clock ports with one 5 ns clock in phase.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name axi_clk -period 5000 [get_ports axi_clk]
set_clock_uncertainty -setup 21 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Between the two clocks
# The tester's two clock pins are held to the same 25 ps alignment as the chip's in function.
set_clock_uncertainty -setup 46 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 46 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 33 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 33 -from [get_clocks axi_clk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode
# Hold scan_en high: every flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# The ports keep their functional budgets, because the wires behind them are the same.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Ingress from the reassembly block, lanes 0 to 3
set ingress_inputs [get_ports {ing*_valid ing*_first ing*_dir ing*_conn[*] ing*_bytes[*] ing*_data[*]}]
set_input_delay {*}$core_clock -max 285 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max 285 [get_ports {ing*_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {ing*_ready}]

# Slow-query records
set_input_delay {*}$core_clock -max 320 [get_ports rec_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rec_ready]
set_output_delay {*}$core_clock -max 320 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {rec_valid rec_data[*]}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 710 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 710 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Resets
# Both resets come from the chip's reset controller, each in its own clock domain. rst_n takes the
# ingress figure and axi_rst_n the AXI figure.
set_input_delay {*}$core_clock -max 285 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max 710 [get_ports axi_rst_n]
set_input_delay {*}$axi_clock -min 0 [get_ports axi_rst_n]

# Scan, south edge
set_input_delay {*}$core_clock -max 285 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 285 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
