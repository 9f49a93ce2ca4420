# CLOCKS
# The core period is 889 ps, or that of a faster speed grade given in ps by CORE_PERIOD. Every bound below that counts
# in core cycles follows it.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 889
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Functional mode holds both test controls low. The layout steps set FLOW_SCAN_FREE and leave scan_en free instead,
# so that the shift paths are timed and get hold repair alongside the functional ones.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# Both SRAMs have a typical view only, so their own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# DRIVERS AND LOADS
# Every input, clocks included, is driven as by a BUFx4 of the LVT buffer library, the size that the trace DMA, the lane
# muxes and the fabric put at their pins. Every output sees 10 fF, a short route to the neighbouring block's input buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# FILL STREAM (core_clk, north)
set core_edge [at_mean_arrival core_clk]
set fill_inputs [get_ports {fill_valid fill_port[*] fill_data[*]}]
set_input_delay {*}$core_edge -max 355 $fill_inputs
set_input_delay {*}$core_edge -min 0 $fill_inputs
set_output_delay {*}$core_edge -max 355 [get_ports fill_ready]
set_output_delay {*}$core_edge -min 0 [get_ports fill_ready]

# REPLAY PORTS (core_clk, south)
set replay_outputs [get_ports {replay_valid[*] replay_data[*]}]
set_output_delay {*}$core_edge -max 490 $replay_outputs
set_output_delay {*}$core_edge -min 0 $replay_outputs
set_input_delay {*}$core_edge -max 445 [get_ports {replay_ready[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {replay_ready[*]}]

# AHB-LITE (hclk, west)
# hresetn is released synchronously to hclk and is timed as an ordinary input.
set fabric_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_edge -max 2000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 2000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 6 shift on core_clk and chain 7 on hclk. Their ports get 40% of the clock, as in shift mode.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 355 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 355 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fabric_edge -max 1600 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max 1600 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[7]}]

# SCAN ENABLE (layout steps only)
# scan_en reaches both clock domains. It is timed from core_clk, which gives it a buffer tree and hold repair, and its
# paths into hclk registers are bounded to the same time instead.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
}

# CROSSINGS
# hclk and core_clk are asynchronous. Each crossing is bounded to one core_clk period from its launching register,
# without clock latency, and has no hold check, because a synchronizer or the handshake decides when the value is used.

# The request toggle and the fabric reset flag enter their sre_sync in u_cdc. A fabric reset changes both at one
# hclk edge. The core sees the flag one flop ahead of the toggle only while the two arrive within half a core cycle
# of each other, so both are held to that.
set fabric_flags [get_cells {u_cdc.fab_req_toggle* u_cdc.fab_in_reset*}]
set_max_delay [expr {$core_period / 2}] -ignore_clock_latency -from $fabric_flags -to [get_clocks core_clk]
set_false_path -hold -from $fabric_flags -to [get_clocks core_clk]

# The command fields are held stable from the toggle until the acknowledge returns, two synchronizer stages later
# at the earliest.
set fabric_launch [get_cells {u_cdc.fab_cmd_write* u_cdc.fab_cmd_addr* u_cdc.fab_cmd_wdata*}]
set_max_delay $core_period -ignore_clock_latency -from $fabric_launch -to [get_clocks core_clk]
set_false_path -hold -from $fabric_launch -to [get_clocks core_clk]

# The acknowledge toggle and the core-ready flag enter their sre_sync. The response is held stable from the
# acknowledge until the next request, and u_regs takes it only once the acknowledge has passed its synchronizer.
set core_launch [get_cells {u_cdc.core_ack_toggle* u_cdc.core_ready* u_cdc.core_resp_ok* u_cdc.core_resp_rdata*}]
set_max_delay $core_period -ignore_clock_latency -from $core_launch -to [get_clocks hclk]
set_false_path -hold -from $core_launch -to [get_clocks hclk]

# core_rst_n is asynchronous to both clocks. With test_mode low it reaches only the first flop of u_core_reset.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
