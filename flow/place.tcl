source flow/common.tcl

read_libraries
read_db $build_dir/global_place.odb
read_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer

# PLACEMENT
# The placement is redone from where the cells stand, so that the new scan nets pull their flops together.
global_placement -incremental -density $place_density -timing_driven -routability_driven
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# CHECKS
global_connect
estimate_parasitics -placement
check_timing_setup place
check_macros place
check_supplies place
save_stage place

# REPORTS
# The reports time functional mode, with scan_en held low as sign-off holds it.
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -format full > $build_dir/place.setup.rpt
report_worst_slack -max > $build_dir/place.summary.rpt
report_tns >> $build_dir/place.summary.rpt
foreach clock {core_clk hclk} {
  report_checks -path_delay max -path_group $clock -format end >> $build_dir/place.summary.rpt
}
report_design_area >> $build_dir/place.summary.rpt
