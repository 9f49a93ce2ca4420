# CLOCKS
# The periods are those of the block's delivered constraints, which give the core period of its speed grade.
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# TEST CONTROLS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# FILL STREAM (core_clk)
set fill_inputs [get_ports {fill_valid fill_port[*] fill_data[*]}]
set_input_delay -clock core_clk -max [expr {355 + $core_late}] $fill_inputs
set_input_delay -clock core_clk -min [expr {0 + $core_early}] $fill_inputs
set_output_delay -clock core_clk -max [expr {355 - $core_late}] [get_ports fill_ready]
set_output_delay -clock core_clk -min [expr {0 - $core_early}] [get_ports fill_ready]

# REPLAY PORTS (core_clk)
set replay_outputs [get_ports {replay_valid[*] replay_data[*]}]
set_output_delay -clock core_clk -max [expr {490 - $core_late}] $replay_outputs
set_output_delay -clock core_clk -min [expr {0 - $core_early}] $replay_outputs
set_input_delay -clock core_clk -max [expr {445 + $core_late}] [get_ports {replay_ready[*]}]
set_input_delay -clock core_clk -min [expr {0 + $core_early}] [get_ports {replay_ready[*]}]

# AHB-LITE (hclk)
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay -clock hclk -max [expr {2000 + $fabric_late}] $ahb_inputs
set_input_delay -clock hclk -min [expr {0 + $fabric_early}] $ahb_inputs
set_output_delay -clock hclk -max [expr {2000 - $fabric_late}] $ahb_outputs
set_output_delay -clock hclk -min [expr {0 - $fabric_early}] $ahb_outputs
