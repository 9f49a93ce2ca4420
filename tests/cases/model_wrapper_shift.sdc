# CLOCKS
# Both clocks shift at 100 MHz, the periods of the block's delivered shift constraints.
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# TEST CONTROLS
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
# The chip's 5% on-chip variation, which reaches the model's delay arcs as any other cell's. The model's setup and
# hold arcs already hold the block's own derates, and -cell_delay leaves them alone.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# MEAN CLOCK ARRIVAL
# The port budgets count from the mean clock arrival at the block's registers. clock_arrival holds its early and late
# value for each corner and clock, as the views step measured them, and harbory_sre_corner names the corner.
lassign [dict get $clock_arrival $harbory_sre_corner core_clk] core_early core_late
lassign [dict get $clock_arrival $harbory_sre_corner hclk] fabric_early fabric_late

# SCAN PORTS
# The tester drives every input 4 ns after the clock edge and strobes every output 4 ns before the next one. Chains 0
# to 6 shift on core_clk and chain 7 on hclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock core_clk -max [expr {4000 + $core_late}] $core_scan_in
set_input_delay -clock core_clk -min [expr {0 + $core_early}] $core_scan_in
set_output_delay -clock core_clk -max [expr {4000 - $core_late}] $core_scan_out
set_output_delay -clock core_clk -min [expr {0 - $core_early}] $core_scan_out
set_input_delay -clock hclk -max [expr {4000 + $fabric_late}] [get_ports {scan_in[7]}]
set_input_delay -clock hclk -min [expr {0 + $fabric_early}] [get_ports {scan_in[7]}]
set_output_delay -clock hclk -max [expr {4000 - $fabric_late}] [get_ports {scan_out[7]}]
set_output_delay -clock hclk -min [expr {0 - $fabric_early}] [get_ports {scan_out[7]}]
