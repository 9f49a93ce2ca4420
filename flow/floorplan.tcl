source flow/common.tcl
source flow/scan_swap.tcl

read_libraries
read_verilog $build_dir/synth.v
link_design $design_top

# CORE SIZE
# The core follows the synthesized cells with their scan twins, an allowance for the clock tree and repair, and the macros.
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set scan_growth 0.0
foreach inst [scan_candidates] {
  set master [$inst getMaster]
  set scan_growth [expr {$scan_growth + [master_area [scan_twin $master]] - [master_area $master]}]
}
set core_area [expr {(($cell_area + $scan_growth) * (1 + $placement_growth) + $macro_area) / $core_utilization}]
set sites [expr {int(round(sqrt($core_area * $core_aspect) / $site_width))}]
set rows [expr {2 * int(round($core_area / ($sites * $site_width) / $row_height / 2))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $scan_growth $macro_area $core_width $core_height]

# The outline was fixed at RTL freeze. A later netlist is placed in it and only reports the core it would have asked for.
lassign $frozen_core core_width core_height
puts [format "floorplan: frozen core %.3f x %.3f um, %.1f%% starting utilization" $core_width $core_height \
  [expr {100 * (($cell_area + $scan_growth) * (1 + $placement_growth) + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {[info exists die_area_limit] && $die_width * $die_height > $die_area_limit} {
  error [format "floorplan: the die of %.3f x %.3f um exceeds %.0f um2" $die_width $die_height $die_area_limit]
}

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source [file join $platform_dir openRoad make_tracks.tcl]

# MACRO PLAN
proc master_size {name} {
  global db dbu
  set master [$db findMaster $name]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size $log_bank_master] bank_width bank_height
lassign [master_size $skew_buffer_master] skew_width skew_height
set pair_width [expr {2 * $bank_width + $bank_channel}]
set block_width [expr {2 * $pair_width + $pair_gap}]
set spine [expr {$core_width - 2 * $block_width - 2 * $side_column}]
if {$spine < $least_spine} {
  error [format "floorplan: the core is %.2f um wide, which leaves %.2f um for the spine" $core_width $spine]
}

proc on_step {value origin} {
  global macro_step
  expr {$origin + floor(($value - $origin) / $macro_step + 1e-6) * $macro_step}
}
set spare_height [expr {$core_height - 2 * $bank_height - $bank_row_gap - $skew_height - $south_margin}]
set north_band [expr {[info exists fill_band] ? $fill_band : $north_share * $spare_height}]
set field_top [on_step [expr {$y1 - $north_band}] $y0]
set upper_row [on_step [expr {$field_top - $bank_height}] $y0]
set lower_row [on_step [expr {$upper_row - $bank_row_gap - $bank_height}] $y0]
set skew_row [on_step [expr {$y0 + $south_margin}] $y0]
set port_band [expr {$lower_row - $macro_halo - ($skew_row + $skew_height + $macro_halo)}]
if {$port_band < $least_port_band} {
  error [format "floorplan: the port band is only %.2f um high" $port_band]
}

# LOG BANKS
# Banks 2k and 2k+1 take the same fill beat, so they form one mirrored pair around a shared pin channel: the even bank
# in MY with its pins on its east edge, the odd bank in R0 with its pins on its west edge. Pairs 0 to 3 fill the west
# block and pairs 4 to 7 the east block, two rows of two pairs each, with the spine between the blocks.
# Pairs start on the column step, and the channels keep their exact width.
proc on_column {value origin} {
  global macro_column
  expr {$origin + round(($value - $origin) / $macro_column) * $macro_column}
}
set west_block [expr {$x0 + $side_column}]
set east_block [expr {$x1 - $side_column - $block_width}]
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $log_bank_master} continue
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "floorplan: log bank [$inst getName] has no index"
  }
  set pair [expr {$bank / 2}]
  set block_x [expr {$pair < 4 ? $west_block : $east_block}]
  set pair_x [on_column [expr {$block_x + ($pair % 2) * ($pair_width + $pair_gap)}] $x0]
  set row_y [expr {($pair % 4) < 2 ? $upper_row : $lower_row}]
  if {$bank % 2} {
    set x [expr {$pair_x + $bank_width + $bank_channel}]
    set orientation R0
  } else {
    set x $pair_x
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation
  lappend banks $bank
}
if {[lsort -integer $banks] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  error "floorplan: found log banks [lsort -integer $banks]"
}

# SKEW BUFFERS
# One skew buffer per port slice, at the east end of its slice with its pins facing the slice.
set slice_width [expr {$core_width / 8}]
set ports {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $skew_buffer_master} continue
  if {![regexp {g_port\\?\[([0-9]+)\\?\]} [$inst getName] -> port]} {
    error "floorplan: skew buffer [$inst getName] has no index"
  }
  set x [expr {$x0 + ($port + 1) * $slice_width - $skew_width - $macro_halo}]
  place_macro -macro_name [$inst getName] -location [list [on_column $x $x0] $skew_row] -orientation R0
  lappend ports $port
}
if {[lsort -integer $ports] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: found skew buffers [lsort -integer $ports]"
}

# KEEP-OUTS
set block [ord::get_db_block]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# PINS
proc on_track {layer_name value} {
  global dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set position [expr {round($value * $dbu)}]
  expr {double($origin + round(double($position - $origin) / $step) * $step) / $dbu}
}

# Spreads the ports evenly from one point of an edge to another, in the order given.
proc spread_pins {side names from to} {
  global pin_layer_horizontal pin_layer_vertical pin_length dbu
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set layer [expr {$side in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set index 0
  foreach name $names {
    set along [on_track $layer [expr {$from + $index * $step}]]
    switch $side {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $pin_length / 2}]]; set size [list $width $pin_length] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $pin_length / 2}]]; set size [list $width $pin_length] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $pin_length / 2}] $along]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Fill stream on the north edge, over the middle two thirds, with valid, port and ready between the data halves.
set north_pins [concat [bus fill_data 0 63] fill_valid [bus fill_port 0 2] fill_ready [bus fill_data 64 127]]
spread_pins north $north_pins [expr {$x0 + $core_width / 6}] [expr {$x1 - $core_width / 6}]

# Replay port p on the south edge of its own slice, west of its skew buffer: data in bit order, then valid and ready.
for {set port 0} {$port < 8} {incr port} {
  set names [concat [bus replay_data [expr {64 * $port}] [expr {64 * $port + 63}]] "replay_valid\[$port\]" "replay_ready\[$port\]"]
  set slice_x [expr {$x0 + $port * $slice_width}]
  spread_pins south $names [expr {$slice_x + 1.0}] [expr {$slice_x + $slice_width - $skew_width - 2 * $macro_halo - 1.0}]
}

# West edge: core_clk at the middle, the AHB-Lite port and hclk above it, resets, test controls and scan below it.
set middle [expr {($y0 + $y1) / 2}]
spread_pins west core_clk $middle $middle
set ahb_pins [concat hclk hresetn hsel [bus haddr 0 11] [bus htrans 0 1] hwrite [bus hsize 0 2] hready \
  [bus hwdata 0 31] hreadyout hresp [bus hrdata 0 31]]
spread_pins west $ahb_pins [expr {$middle + 4.0}] [expr {$y1 - 4.0}]
set test_pins [concat core_rst_n test_mode scan_en [bus scan_in 0 7] [bus scan_out 0 7]]
spread_pins west $test_pins [expr {$middle - 4.0}] [expr {$middle - 4.0 - 0.6 * ([llength $test_pins] - 1)}]

# TAPS
set tap_half [expr {round($tap_distance * $dbu / 2)}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces beside macros can be too short for tapcell to give them a tap. Each such piece gets one at its west end.
set tap [$db findMaster $tap_master]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap} continue
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block $tap "TAP_SHORT_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] $y
  $inst setPlacementStatus LOCKED
  incr added
}
puts "floorplan: $added taps added in short rows"

# POWER GRID
source flow/pdn.tcl

# SCAN FLOPS
# The constraints are read after the swap, because the swap makes each flop anew and the timer would drop every
# exception that names one.
puts "floorplan: [swap_scan_flops] flops swapped to scan flops"
global_connect
read_constraints

# CHECKS
check_timing_setup floorplan {}
check_macros floorplan
check_supplies floorplan 0
save_stage floorplan
