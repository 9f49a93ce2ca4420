# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Scan shift: every scan flop takes SI, every clock gate is open, and the tester holds the core reset directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# Both SRAMs have a typical view only, so their own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# DRIVERS AND LOADS
# The same BUFx4 drivers and 10 fF loads as in functional mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# The tester drives every input 4 ns after the clock edge and strobes every output 4 ns before the next one, so each
# port has 40% of the 10 ns shift cycle outside the block. Functional ports keep the clock of their interface.
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival hclk]
set core_inputs [get_ports {fill_valid fill_port[*] fill_data[*] replay_ready[*]}]
set core_outputs [get_ports {fill_ready replay_valid[*] replay_data[*]}]
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core_edge -max 4000 [concat $core_inputs $core_scan_in]
set_input_delay {*}$core_edge -min 0 [concat $core_inputs $core_scan_in]
set_output_delay {*}$core_edge -max 4000 [concat $core_outputs $core_scan_out]
set_output_delay {*}$core_edge -min 0 [concat $core_outputs $core_scan_out]
set_input_delay {*}$fabric_edge -max 4000 [concat $fabric_inputs [get_ports {scan_in[7]}]]
set_input_delay {*}$fabric_edge -min 0 [concat $fabric_inputs [get_ports {scan_in[7]}]]
set_output_delay {*}$fabric_edge -max 4000 [concat $fabric_outputs [get_ports {scan_out[7]}]]
set_output_delay {*}$fabric_edge -min 0 [concat $fabric_outputs [get_ports {scan_out[7]}]]

# CROSSINGS
# hclk and core_clk are asynchronous. Each crossing is bounded to one shift period from its launching register,
# without clock latency, and has no hold check, because a synchronizer or the handshake decides when the value is used.

# The request toggle and the fabric reset flag enter their sre_sync in u_cdc. The command fields are held stable from
# the toggle until the acknowledge returns, two synchronizer stages later at the earliest.
set fabric_launch [get_cells {u_cdc.fab_req_toggle* u_cdc.fab_in_reset* u_cdc.fab_cmd_write* u_cdc.fab_cmd_addr* u_cdc.fab_cmd_wdata*}]
set_max_delay 10000 -ignore_clock_latency -from $fabric_launch -to [get_clocks core_clk]
set_false_path -hold -from $fabric_launch -to [get_clocks core_clk]

# The acknowledge toggle and the core-ready flag enter their sre_sync. The response is held stable from the
# acknowledge until the next request, and u_regs takes it only once the acknowledge has passed its synchronizer.
set core_launch [get_cells {u_cdc.core_ack_toggle* u_cdc.core_ready* u_cdc.core_resp_ok* u_cdc.core_resp_rdata*}]
set_max_delay 10000 -ignore_clock_latency -from $core_launch -to [get_clocks hclk]
set_false_path -hold -from $core_launch -to [get_clocks hclk]

# core_rst_n is asynchronous to both clocks. With test_mode high it bypasses u_core_reset and resets the core directly.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
