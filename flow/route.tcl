source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl

read_corner_libraries
read_db $build_dir/cts.odb

# Endpoints are judged on the constraints as first read, as in the clock tree stage.
read_constraints
check_timing_setup route
read_tree_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment

# GLOBAL ROUTE
file delete -force $build_dir/route.congestion.rpt
global_route -allow_congestion -congestion_report_file $build_dir/route.congestion.rpt

# TIMING REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete -force $build_dir/route.congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/route.congestion.rpt
check_placement -verbose

# GLOBAL ROUTE VERDICT
# Each marker of the congestion report is a gcell edge over the capacity that the adjustment leaves. The overflow
# proper is the usage beyond the full capacity of the edge, which the adjusted capacity gives rounded down.
proc overflow_count {report adjustment} {
  set edges 0
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
        incr edges
        set full [expr {int(ceil($capacity / (1.0 - $adjustment) - 1e-6))}]
        incr overflow [expr {max(0, $usage - $full)}]
      }
    }
    close $channel
  }
  return [list $edges $overflow]
}

# Detailed routing starts only from a global route without overflow and with setup nearly met, because it cannot
# cure either and takes most of the run.
estimate_parasitics -global_routing
lassign [overflow_count $build_dir/route.congestion.rpt $route_layer_adjustment] edges overflow
set slack [worst_slack -max -corner slow]
puts [format "route: %d gcell edges over the adjusted capacity, overflow %d, setup wns %.2f ps at SS" \
  $edges $overflow $slack]
if {$overflow || $slack < $route_least_slack} {
  write_db $build_dir/route_global.odb
  error "route: global route is not ready for detailed routing, see $build_dir/route.congestion.rpt"
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route.drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

# CHECKS
# The database and DEF are written before extraction, which would drop the router's patches.
global_connect
check_macros route
check_supplies route
save_stage route
set channel [open $build_dir/route.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $markers routing violations"
if {$markers} {
  error "route: $markers routing violations are left, see $build_dir/route.drc.rpt"
}

# TIMING ON EXTRACTED WIRES
extract_layout $build_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
report_corners route
