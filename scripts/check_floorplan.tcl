source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc verdict {name faults} {
  global failures
  if {[llength $faults]} {
    puts "FAIL $name: [llength $faults] faults"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    incr failures
  } else {
    puts "PASS $name"
  }
}

# UTILIZATION
# The outline was sized at the starting utilization with room for the clock tree and repair, so the placed cells,
# taps and macros must fill it to within that room, and the core must keep its aspect ratio.
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
set faults {}
if {$utilization > $core_utilization * (1 + $placement_growth) || $utilization < $core_utilization * (1 - $placement_growth)} {
  lappend faults [format "utilization %.1f%% lies outside %.1f%% +- %.0f%% of it" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $placement_growth}]]
}
if {abs($core_width / $core_height - $core_aspect) > 0.01 * $core_aspect} {
  lappend faults [format "core %.2f x %.2f um is not %.2f:1" $core_width $core_height $core_aspect]
}
set summary [format "utilization %.1f%%, core %.2f x %.2f um" [expr {100 * $utilization}] $core_width $core_height]

# A derivative's outline is bounded by its die area instead of the starting utilization fixed at RTL freeze, so
# its settings give die_area_limit. The released outline has no such bound.
if {[info exists die_area_limit]} {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  append summary [format ", die %.3f x %.3f um, %.1f um2 of at most %.1f um2" [um [$die dx]] [um [$die dy]] \
    $die_area $die_area_limit]
  if {$die_area <= 0} {
    lappend faults "the layout has no die area"
  } elseif {$die_area > $die_area_limit} {
    lappend faults [format "die area %.1f um2 exceeds %.1f um2" $die_area $die_area_limit]
  }
}
puts $summary
verdict utilization $faults

# MACROS
# Banks 2k (MY) and 2k+1 (R0) face one shared channel at the same height, pairs 0 to 3 west of the centre and 4 to 7
# east of it. Skew buffer p stands in R0 in the south band of port slice p. Every macro is fixed, on the
# manufacturing grid, with its M4 pins on M4 tracks.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set slice [expr {[$core dx] / 8.0}]
set grid [$tech getManufacturingGrid]
set m4 [$tech findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set faults {}
set banks {}
set skew_buffers {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin [[$inst findITerm [$mterm getName]] getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $track_origin) % $track_step} {
      lappend faults "$name/[$mterm getName] is off the M4 tracks"
      break
    }
  }
  if {[$master getName] eq $log_bank_master && [regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
    dict set banks $bank $inst
  } elseif {[$master getName] eq $skew_buffer_master && [regexp {g_port\\?\[([0-9]+)\\?\]} $name -> port]} {
    dict set skew_buffers $port $inst
  } else {
    lappend faults "$name is an unknown macro"
  }
}
for {set pair 0} {$pair < 8} {incr pair} {
  set even [expr {2 * $pair}]
  set odd [expr {$even + 1}]
  if {![dict exists $banks $even] || ![dict exists $banks $odd]} {
    lappend faults "bank pair $pair is incomplete"
    continue
  }
  set west [dict get $banks $even]
  set east [dict get $banks $odd]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend faults "bank pair $pair stands [$west getOrient] and [$east getOrient], not MY and R0"
  }
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($channel - $bank_channel) > 0.01 || [[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    lappend faults [format "bank pair %d has a channel of %.2f um, not %.2f um at one height" $pair $channel $bank_channel]
  }
  set side [expr {[[$east getBBox] xMax] <= $centre_x ? "west" : ([[$west getBBox] xMin] >= $centre_x ? "east" : "centre")}]
  if {$side ne [expr {$pair < 4 ? "west" : "east"}]} {
    lappend faults "bank pair $pair stands in the $side"
  }
}
for {set port 0} {$port < 8} {incr port} {
  if {![dict exists $skew_buffers $port]} {
    lappend faults "skew buffer $port is missing"
    continue
  }
  set inst [dict get $skew_buffers $port]
  set box [$inst getBBox]
  set slice_x0 [expr {[$core xMin] + $port * $slice}]
  if {[$inst getOrient] ne "R0" || [$box xMin] < $slice_x0 || [$box xMax] > $slice_x0 + $slice} {
    lappend faults "skew buffer $port stands [$inst getOrient] outside its slice"
  }
  if {[$box yMin] - [$core yMin] > [$box getDY]} {
    lappend faults "skew buffer $port is not in the south band"
  }
}
verdict macros $faults

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend faults "[$inst getName] lies within the keep-out of [$macro getName]"
    }
  }
}
verdict keep-outs $faults

# PINS
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc edge_of {box} {
  global die
  lassign $box x0 y0 x1 y1
  if {$y1 == [$die yMax]} { return north }
  if {$y0 == [$die yMin]} { return south }
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  return inside
}

set faults {}
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $name]
  if {![llength $box]} {
    lappend faults "$name has no pin"
    continue
  }
  if {[regexp {^fill_} $name]} {
    set wanted north
  } elseif {[regexp {^replay_} $name]} {
    set wanted south
  } else {
    set wanted west
  }
  set layer [lindex $box 4]
  set expected [expr {$wanted eq "west" ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {[edge_of $box] ne $wanted || $layer ne $expected} {
    lappend faults "$name is on the [edge_of $box] edge on $layer, not the $wanted edge on $expected"
  }
}
for {set port 0} {$port < 8} {incr port} {
  set slice_x0 [expr {[$core xMin] + $port * $slice}]
  set previous -1
  set names {}
  for {set bit [expr {64 * $port}]} {$bit < 64 * $port + 64} {incr bit} {
    lappend names "replay_data\[$bit\]"
  }
  lappend names "replay_valid\[$port\]" "replay_ready\[$port\]"
  foreach name $names {
    set box [pin_box $name]
    if {![llength $box]} continue
    set x [lindex $box 0]
    if {$x < $slice_x0 || $x > $slice_x0 + $slice} {
      lappend faults "$name lies outside the slice of port $port"
    }
    if {$x <= $previous} {
      lappend faults "$name is out of order"
    }
    set previous $x
  }
}
set clock_box [pin_box core_clk]
if {[llength $clock_box]} {
  set clock_y [expr {([lindex $clock_box 1] + [lindex $clock_box 3]) / 2.0}]
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
  if {abs($clock_y - $middle) > 0.05 * [$core dy]} {
    lappend faults [format "core_clk stands %.1f um from the middle of the west edge" [um [expr {$clock_y - $middle}]]]
  }
}
verdict pins $faults

# ROUTING LAYERS
# Signals may use M1 to M7 only, the layout's settings must say so, and M8 and M9 carry the supplies alone.
set faults {}
if {$min_route_layer ne "M2" || $max_route_layer ne "M7"} {
  lappend faults "the flow routes signals on $min_route_layer to $max_route_layer, not M2 to M7"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box [$bterm getName]]
  if {[llength $box] && [[$tech findLayer [lindex $box 4]] getRoutingLevel] > $top_level} {
    lappend faults "pin [$bterm getName] is on [lindex $box 4]"
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        dict set supply_layers [[$box getTechLayer] getName] [$net getName] 1
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend faults "signal net [$net getName] runs on [$layer getName]"
      break
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer] || [lsort [dict keys [dict get $supply_layers $layer]]] ne {VDD VSS}} {
    lappend faults "$layer does not carry both supplies"
  }
}
verdict routing-layers $faults

# SCAN CHAINS
# Eight chains from scan_in[c] to scan_out[c], 0 to 6 on core_clk and 7 on hclk, together holding every scan flop once.
# No plain flop is on a chain, so no chain starts or ends on a synchronizer's first stage.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

set faults {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
# What a net reaches through buffers and inverters: SI pins of scan flops, and ports.
proc chain_loads {net} {
  set found {ports {} flops {}}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        dict lappend found ports [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          dict lappend found flops $inst
          continue
        }
        set inputs 0
        set output "NULL"
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} { incr inputs }
          if {[$pin isOutputSignal]} { set output [$pin getNet] }
        }
        if {$inputs == 1 && $output ne "NULL" && ![[$inst getMaster] isSequential]} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $found
}

set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set wanted [expr {$chain == $fabric_chain ? "hclk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reached 0
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {"scan_out\[$chain\]" in [dict get $loads ports]} {
      set reached 1
      break
    }
    set flops [dict get $loads flops]
    if {[llength $flops] != 1} {
      lappend faults "chain $chain branches or ends after $length flops"
      break
    }
    set next [lindex $flops 0]
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend faults "chain $chain reaches $name twice or off the scan flops"
      break
    }
    dict set scan_flops $name 1
    set source [clock_port [[$next findITerm CLK] getNet]]
    if {$source ne $wanted} {
      lappend faults "chain $chain holds $name on '$source'"
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$reached} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
dict for {name seen} $scan_flops {
  if {!$seen} {
    lappend faults "scan flop $name is on no chain"
  }
}
set core_lengths [lreplace $lengths $fabric_chain $fabric_chain]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend faults "core chains are unbalanced: $core_lengths"
}
puts "chain lengths: $lengths"
verdict chains $faults

if {$failures} {
  puts "check_floorplan: $failures groups failed"
  exit 1
}
puts "check_floorplan: all groups passed"
