source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl
source flow/eco1_spares.tcl

# The ECO extracts as sign-off does in either grade.
set fitted_extraction 1
set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)

read_corner_libraries
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]

# Endpoints are judged on the constraints as first read, as in the clock tree stage.
read_constraints
check_timing_setup eco1
extract_layout $build_dir/eco1.start.spef
read_tree_constraints $build_dir/eco1.start.spef
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment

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
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  dict set before [$net getName] [pin_list $net]
}

# START CELLS STAY WHERE THEY ARE
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  lappend start_cells [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# PATCH
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: the patch names a cell $name that the layout lacks"
  }
  return $inst
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco1: the patch names a net $name that the layout lacks"
  }
  return $net
}
proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [$inst getName] has no pin $pin"
  }
  return $iterm
}

set endpoints {}
set added {}
set removed {}
set rewired {}
set channel [open $patch_file]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco1: no cell $master_name"
      }
      lappend added [odb::dbInst_create $block $master $name]
    }
    endpoint {
      lappend endpoints [lindex $fields 1]
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - name pin net_name
      [find_pin [find_inst $name] $pin] connect [find_net $net_name]
    }
    rewire {
      lassign $fields - name pin old_net new_net
      set iterm [find_pin [find_inst $name] $pin]
      if {[[$iterm getNet] getName] ne $old_net} {
        error "eco1: $name/$pin is on [[$iterm getNet] getName], not on $old_net"
      }
      $iterm disconnect
      $iterm connect [find_net $new_net]
      lappend rewired $iterm
    }
    remove {
      lassign $fields - name master_name
      set inst [find_inst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
          error "eco1: $name still drives a load on [$net getName]"
        }
      }
      lappend removed $name
      odb::dbInst_destroy $inst
    }
    default {
      error "eco1: cannot read '$line' in $patch_file"
    }
  }
}
close $channel
puts "eco1: [llength $added] cells added, [llength $removed] removed, [llength $rewired] pins rewired"

# Nets that the removed cells leave without pins go with them.
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco1: $emptied empty nets removed"

proc neighbour_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# START NETS KEEP THEIR LOAD
# A patch cell that reads a net of the start database far from its driver would add a long wire to that net and slow
# its own paths, which nothing may then repair. Such readers get a buffer of their own beside the driver.
set tap_master [$db findMaster BUFx2_ASAP7_75t_R]
set tap_distance [expr {10 * [$block getDbUnitsPerMicron]}]
set taps 0
foreach net [$block getNets] {
  if {[string match eco1_* [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set readers {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match eco1_* [[$iterm getInst] getName]]} {
      lappend readers $iterm
    }
  }
  if {![llength $readers] || $driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm $readers {
    set centre [neighbour_centre [$iterm getInst]]
    if {![llength $centre]} {
      lappend far $iterm
      continue
    }
    lassign $centre x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $tap_distance} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set tap [odb::dbInst_create $block $tap_master eco1_tap_$taps]
  set tap_net [odb::dbNet_create $block eco1_tap_net_$taps]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $tap setLocation $driver_x $driver_y
  $tap setPlacementStatus PLACED
  lappend added $tap
  incr taps
}
puts "eco1: $taps start nets feed the patch through a buffer of their own"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean place of the cells that it connects to, those already placed first, and the
# legalizer then moves only the new cells into free sites.
set unplaced $added
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set centre [neighbour_centre $inst]
    if {![llength $centre]} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "eco1: [llength $left] new cells connect to nothing placed"
  }
  set unplaced $left
}
detailed_placement

# REPAIR OF THE NEW NETS
# Every cell and net of the start database is held, so that slew, setup and hold are mended on the patch alone, by
# sizing its cells and buffering its nets. The start nets keep their extracted wires, and the new ones are estimated.
proc hold_start {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match eco1_* [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![string match eco1_* [$net getName]]} {
      $net setDoNotTouch $held
    }
  }
}
hold_start 1
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
unset_case_analysis [get_ports scan_en]
hold_start 0
detailed_placement

# SPARE CELLS
place_spare_cells
detailed_placement
check_placement -verbose

# WIRES TO LAY AGAIN
set touched 0
dict for {name pins} $before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  if {[pin_list $net] ne $pins} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco1: $touched routed nets lose their wires"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $build_dir/eco1.drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
filler_placement $fill_masters
global_connect
foreach {name status} $start_cells {
  if {$name ni $removed} {
    [$block findInst $name] setPlacementStatus $status
  }
}
check_placement -verbose

# CHECKS
check_macros eco1
check_supplies eco1
save_stage eco1
set channel [open $build_dir/eco1.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco1: $markers routing violations"
if {$markers} {
  error "eco1: $markers routing violations are left, see $build_dir/eco1.drc.rpt"
}
write_spare_report $build_dir/spares.rpt

# TIMING ON EXTRACTED WIRES
extract_layout $build_dir/eco1.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco1.spef
}
report_corners eco1

# CHANGED ENDPOINTS
# Setup at SS and hold at FF of every register pin and output that the patch rewired, on its extracted wires.
set_case_analysis 0 [get_ports scan_en]
set channel [open $build_dir/eco1.endpoints.rpt w]
foreach endpoint $endpoints {
  set pin [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
  puts $channel [format "%-56s setup %8.2f hold %8.2f" $endpoint \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $channel
set channel [open $build_dir/eco1.endpoints.rpt]
puts -nonewline [read $channel]
close $channel
