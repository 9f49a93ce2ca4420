source flow/common.tcl

read_libraries
set stage [expr {[info exists ::env(REGION_STAGE)] ? $::env(REGION_STAGE) : "place"}]
if {![file exists $build_dir/$stage.odb]} {
  puts "FAIL region_report: $build_dir/$stage.odb is missing"
  exit 1
}
read_db $build_dir/$stage.odb
read_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# REGIONS
# Bands and columns follow the macros: the fill band above the bank field, the south region below it, and inside it
# the side columns, the spine, the bank channels and the gaps, each as a list of boxes in database units.
set banks {}
set skew_buffers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $log_bank_master} {
    lappend banks [$inst getBBox]
  } elseif {$name eq $skew_buffer_master} {
    lappend skew_buffers [$inst getBBox]
  }
}
if {[llength $banks] != 16 || [llength $skew_buffers] != 8} {
  puts "FAIL region_report: found [llength $banks] log banks and [llength $skew_buffers] skew buffers"
  exit 1
}
set field_bottom [expr {[tcl::mathfunc::min {*}[lmap box $banks { $box yMin }]] - $halo}]
set field_top [expr {[tcl::mathfunc::max {*}[lmap box $banks { $box yMax }]] + $halo}]
set bank_edges {}
foreach box $banks {
  lappend bank_edges [list [$box xMin] [$box xMax]]
}
set bank_edges [lsort -unique -integer -index 0 $bank_edges]

set regions [dict create]
dict set regions fill_band [list [list [$core xMin] $field_top [$core xMax] [$core yMax]]]
dict set regions south [list [list [$core xMin] [$core yMin] [$core xMax] $field_bottom]]

# Gaps between the bank columns, west to east: side column, channel or pair gap, spine, and the east side column.
set edges [concat [list [list [$core xMin] [$core xMin]]] $bank_edges [list [list [$core xMax] [$core xMax]]]]
set gaps {}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set x0 [lindex $edges $index 1]
  set x1 [lindex [lindex $edges [expr {$index + 1}]] 0]
  lappend gaps [list $x0 $x1]
}
set widest [lindex [lsort -integer -decreasing -index 0 [lmap gap $gaps { list [expr {[lindex $gap 1] - [lindex $gap 0]}] $gap }]] 0 1]
foreach gap $gaps {
  lassign $gap x0 x1
  set width [expr {($x1 - $x0) / double($dbu)}]
  if {$gap eq $widest} {
    set kind spine
  } elseif {$x0 == [$core xMin] || $x1 == [$core xMax]} {
    set kind side_columns
  } elseif {abs($width - $bank_channel) < 0.01} {
    set kind bank_channels
  } else {
    set kind pair_gaps
  }
  dict lappend regions $kind [list $x0 $field_bottom $x1 $field_top]
}

# Row gap between the two bank rows, over the width of the bank blocks
set upper_bottom [tcl::mathfunc::max {*}[lmap box $banks { $box yMin }]]
set lower_top [tcl::mathfunc::min {*}[lmap box $banks { $box yMax }]]
foreach edge $bank_edges {
  lassign $edge x0 x1
  dict lappend regions row_gap [list $x0 $lower_top $x1 $upper_bottom]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

# Room is the region less the macros and their keep-outs.
set keepouts {}
foreach box [concat $banks $skew_buffers] {
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo}]]
}

# CELL AREA BY REGION
set cell_area [dict create]
set room [dict create]
dict for {name boxes} $regions {
  dict set cell_area $name 0.0
  set free 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set free [expr {$free + double($x1 - $x0) * ($y1 - $y0)}]
    foreach keepout $keepouts {
      set free [expr {$free - [overlap $box $keepout]}]
    }
  }
  dict set room $name $free
}
set unplaced 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set found 0
  dict for {name boxes} $regions {
    foreach region $boxes {
      lassign $region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
        set found 1
        break
      }
    }
    if {$found} break
  }
  if {!$found} {
    set unplaced [expr {$unplaced + $area}]
  }
}

# GLOBAL ROUTE
set report $build_dir/$stage.region_congestion.rpt
file delete -force $report
global_route -allow_congestion -congestion_report_file $report
set edges 0
set overflow 0
set edges_by_region [dict create]
if {[file exists $report]} {
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
      incr edges
      set full [expr {int(ceil($capacity / (1.0 - $route_layer_adjustment) - 1e-6))}]
      incr overflow [expr {max(0, $usage - $full)}]
    }
  }
  close $channel
}

# WORST SETUP BY UNIT
# Endpoints within 100 ps of failing, on global-route parasitics at SS, by the unit of the endpoint register.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set units {
  {port_slices {^g_port}} {log_banks {^g_bank}} {crossbar {^u_crossbar}} {fill_writer {^u_fill}}
  {release {^u_release}} {register_port {^u_(regs|cdc|core_config)}} {outputs {^[a-z_]+(\[[0-9]+\])?$}}
}
set worst [dict create]
set near [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
  set name [get_full_name [get_property $path endpoint]]
  set unit other
  foreach entry $units {
    if {[regexp [lindex $entry 1] [string map {\\ {}} $name]]} {
      set unit [lindex $entry 0]
      break
    }
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  dict incr near $unit
}

# REPORT
set output $build_dir/$stage.regions.rpt
set channel [open $output w]
puts $channel [format "%-14s %10s %10s %8s" region cells_um2 room_um2 density]
set unit [expr {double($dbu) * $dbu}]
foreach name {fill_band side_columns bank_channels pair_gaps row_gap spine south} {
  if {![dict exists $regions $name]} continue
  set cells [expr {[dict get $cell_area $name] / $unit}]
  set free [expr {[dict get $room $name] / $unit}]
  puts $channel [format "%-14s %10.1f %10.1f %7.1f%%" $name $cells $free [expr {$free > 0 ? 100 * $cells / $free : 0}]]
}
puts $channel [format "%-14s %10.1f" elsewhere [expr {$unplaced / $unit}]]
puts $channel [format "global route: %d edges above the adjusted capacity, overflow %d" $edges $overflow]
puts $channel [format "%-14s %10s %10s" unit worst_ps "below_100"]
foreach unit [lsort [dict keys $worst]] {
  puts $channel [format "%-14s %10.1f %10d" $unit [dict get $worst $unit] [dict get $near $unit]]
}
close $channel
set channel [open $output]
puts [read $channel]
close $channel
