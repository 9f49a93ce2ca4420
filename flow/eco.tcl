source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl

read_corner_libraries
read_db $build_dir/final.odb

# Endpoints are judged on the constraints as first read, as in the clock tree stage.
read_constraints
check_timing_setup eco
read_tree_constraints $build_dir/final.spef
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment

# EXTRACTED TIMING
extract_layout $build_dir/eco.start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.start.spef
}

# PINS OF EVERY ROUTED NET
# A net whose pins change or move loses its wire, so that the router lays it again.
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  lsort $pins
}
set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  dict set before [$net getName] [pin_list $net]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

set touched 0
dict for {name pins} $before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  if {[pin_list $net] ne $pins} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched nets lose their wires"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $build_dir/eco.drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
filler_placement $fill_masters
global_connect
check_placement -verbose

# CHECKS
check_macros eco
check_supplies eco
save_stage eco
set channel [open $build_dir/eco.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: $markers routing violations"
if {$markers} {
  error "eco: $markers routing violations are left, see $build_dir/eco.drc.rpt"
}

# TIMING ON EXTRACTED WIRES
extract_layout $build_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_corners eco
