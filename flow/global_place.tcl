source flow/common.tcl
source flow/scan_stitch.tcl

read_libraries
read_db $build_dir/floorplan.odb
read_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
stitch_scan_chains $build_dir/scan_chains.tsv

# LEGALIZATION
# The cells are put on legal sites, outside the keep-outs, so that the checks judge the placement they will keep.
detailed_placement

# CHECKS
global_connect
check_timing_setup global_place
check_macros global_place
check_supplies global_place
save_stage global_place
