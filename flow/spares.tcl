source flow/common.tcl
source flow/eco1_spares.tcl

read_libraries
read_db $build_dir/place.odb
read_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MASTERS
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] already stands in the placement"
  }
}
set masters [dict create tie [$db findMaster [spare_tie_master]]]
foreach kind [concat {*}[spare_groups]] {
  dict set masters $kind [$db findMaster [spare_master $kind]]
}
dict for {kind master} $masters {
  if {$master eq "NULL"} {
    error "spares: no master for $kind"
  }
}

# CLOCK PORTS
# No tree stands yet, so the spare flops hang on the clock port nets and become sinks of the tree like any register.
# Release 1.2 clocked these two register-port spares from hclk, and every other spare from core_clk.
set fabric_spares {spare_regport_5 spare_regport_41}
set port_nets {}
foreach clock {core_clk hclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no clock port $clock"
  }
  dict set port_nets $clock [$bterm getNet]
}

# CELLS AND TIE NETS
set registers [spare_unit_registers]
set created {}
set start {}
dict for {unit prefixes} [spare_clusters] {
  if {![dict exists $registers $unit]} {
    error "spares: unit $unit has no registers"
  }
  set points [dict get $registers $unit]
  set sites [spare_group_sites $points [spare_centroid $points] [llength [spare_groups]] [expr {round(5.0 * $dbu)}]]
  set index 0
  set group_index 0
  foreach group [spare_groups] site $sites {
    set tie [odb::dbInst_create $block [dict get $masters tie] spare_tie_${unit}_$group_index]
    set low [odb::dbNet_create $block spare_low_${unit}_$group_index]
    [$tie findITerm L] connect $low
    set row {}
    foreach kind $group {
      set inst [odb::dbInst_create $block [dict get $masters $kind] spare_${unit}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          $iterm connect $low
        }
      }
      if {[[$inst getMaster] isSequential]} {
        set clock [expr {[$inst getName] in $fabric_spares ? "hclk" : "core_clk"}]
        [$inst findITerm CLK] connect [dict get $port_nets $clock]
      }
      lappend row $inst
      incr index
    }
    set row [linsert $row [expr {[llength $row] / 2}] $tie]
    spare_place_row $row {*}$site
    foreach inst $row {
      dict set start [$inst getName] [$inst getLocation]
    }
    lappend created {*}$row
    incr group_index
  }
}

# LEGALIZATION
# Every placed cell of the design is locked while the legalizer runs, so that the spares alone take free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  lappend locked [list $inst {*}[$inst getLocation]]
  $inst setPlacementStatus LOCKED
}
detailed_placement
set moved 0
foreach entry $locked {
  lassign $entry inst x y
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne [list $x $y]} {
    incr moved
  }
}
if {$moved} {
  error "spares: the legalizer moved $moved cells of the placement"
}

set farthest {0 ""}
foreach inst $created {
  if {![$inst isPlaced]} {
    error "spares: [$inst getName] found no free site"
  }
  lassign [dict get $start [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set move [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  if {$move > [lindex $farthest 0]} {
    set farthest [list $move [$inst getName]]
  }
}
check_placement -verbose

# HOLDS
# The flops stay free, because the tree builder cannot move the clock pin of a held cell. The clock tree stage holds
# them after hold repair. A held cell refuses new connections, so the supplies are joined first.
global_connect
foreach inst $created {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# COUNTS
# Every figure is taken again from the database and held to the spare set.
set count [spare_cell_count]
set expected_flops 0
foreach kind [concat {*}[spare_groups]] {
  if {[[dict get $masters $kind] isSequential]} {
    incr expected_flops [dict size [spare_clusters]]
  }
}
set clusters {}
set kinds {}
set clocks {core_clk {} hclk {}}
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(tie_)?(\w+?)_\d+$} $name -> tie unit]} continue
  set master [$inst getMaster]
  regsub {_ASAP7.*} [$master getName] {} kind
  dict incr kinds $kind
  dict incr clusters "$unit [expr {$tie ne "" ? "ties" : "spares"}]"
  if {[$master isSequential]} {
    dict incr clusters "$unit flops"
    set net [[$inst findITerm CLK] getNet]
    set clock ""
    dict for {port port_net} $port_nets {
      if {$net eq $port_net} {
        set clock $port
      }
    }
    if {$clock eq ""} {
      lappend faults "$name is not clocked from a clock port"
      continue
    }
    dict lappend clocks $clock $name
    dict incr clusters "$unit $clock"
    if {[$inst isDoNotTouch]} {
      lappend faults "$name is held before the tree"
    }
  } elseif {![$inst isDoNotTouch]} {
    lappend faults "$name is not held"
  }
}
set total {spares 0 ties 0 flops 0}
dict for {unit prefixes} [spare_clusters] {
  foreach key {spares ties flops} {
    dict incr total $key [expr {[dict exists $clusters "$unit $key"] ? [dict get $clusters "$unit $key"] : 0}]
  }
}
foreach key {spares ties} {
  if {[dict get $total $key] != [dict get $count $key]} {
    lappend faults "[dict get $total $key] $key placed, [dict get $count $key] expected"
  }
}
if {[dict get $total flops] != $expected_flops} {
  lappend faults "[dict get $total flops] spare flops placed, $expected_flops expected"
}
if {[lsort [dict get $clocks hclk]] ne [lsort $fabric_spares]} {
  lappend faults "hclk clocks [lsort [dict get $clocks hclk]], not [lsort $fabric_spares]"
}
if {[llength [dict get $clocks core_clk]] != $expected_flops - [llength $fabric_spares]} {
  lappend faults "core_clk clocks [llength [dict get $clocks core_clk]] spare flops"
}
foreach fault $faults {
  puts "ERROR: spares: $fault"
}
if {[llength $faults]} {
  error "spares: the spare set does not match release 1.2, see the log"
}

# CHECKS
estimate_parasitics -placement
check_timing_setup spares
check_macros spares
check_supplies spares
save_stage spares

# SUMMARY
set channel [open $build_dir/spares.summary.rpt w]
puts $channel "Spare cells placed before the clock tree"
puts $channel ""
puts $channel [format "%-9s %6s %5s %5s %8s %5s" cluster spares ties flops core_clk hclk]
dict for {unit prefixes} [spare_clusters] {
  puts $channel [format "%-9s %6d %5d %5d %8d %5d" $unit {*}[lmap key {spares ties flops core_clk hclk} {
    expr {[dict exists $clusters "$unit $key"] ? [dict get $clusters "$unit $key"] : 0}
  }]]
}
puts $channel [format "%-9s %6d %5d %5d %8d %5d" total {*}[dict values $total] \
  [llength [dict get $clocks core_clk]] [llength [dict get $clocks hclk]]]
puts $channel ""
puts $channel [format "%-9s %6s" kind cells]
foreach kind [lsort [dict keys $kinds]] {
  puts $channel [format "%-9s %6d" $kind [dict get $kinds $kind]]
}
puts $channel ""
puts $channel "hclk spare flops: [join [lsort -dictionary [dict get $clocks hclk]] {, }]"
puts $channel [format "largest legalization move: %.3f um (%s), %d cells of the placement locked and unmoved" \
  [expr {[lindex $farthest 0] / double($dbu)}] [lindex $farthest 1] [llength $locked]]
close $channel
