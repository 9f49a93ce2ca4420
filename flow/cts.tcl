source flow/common.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build_dir/[expr {[info exists ::env(CTS_START)] ? $::env(CTS_START) : {place}}].odb
read_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every port meets a buffer of its own, so that the neighbouring block sees one known load and drive. The port nets
# are then held, because later setup repair would otherwise move loads from a port's buffer onto the port itself.
buffer_ports -inputs -outputs
detailed_placement
set held_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {core_clk hclk}} continue
  $net setDoNotTouch 1
  incr held_ports
}
puts "cts: $held_ports port nets held"

# SRAM CLOCK GATES
# Every SRAM clock pin has a clock gate of its own. The tree builder would give those gates a tree of their own, clocked
# well apart from the registers, so they are taken off the clock here and hung on leaves of the register tree once it
# stands. Each gate drives one SRAM pin of 25 fF and is sized up to the strength of a leaf buffer.
set block [ord::get_db_block]
set sram_gate_master [[ord::get_db] findMaster $sram_clock_gate]
set sram_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_clock_pins $master]} continue
  foreach name [dict get $sram_clock_pins $master] {
    set sram_pin [$inst findITerm $name]
    set driver [[$sram_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/$name is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    if {[[$clock_pin getNet] getName] ne "core_clk"} {
      error "cts: clock gate [$gate getName] of [$inst getName]/$name is not on core_clk"
    }
    $clock_pin disconnect
    $gate swapMaster $sram_gate_master
    lappend sram_gates [list $gate $sram_pin]
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off core_clk"

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $build_dir/cts.tree.rpt

# CLOCK ROOTS
# Where the settings ask for it, the root buffer of each clock moves to its pin, so that the port net stays short.
if {$clock_roots_at_pins} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach clock {core_clk hclk} {
    set bterm [$block findBTerm $clock]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      error "cts: $clock drives [llength $loads] pins, not one root buffer"
    }
    set root [[lindex $loads 0] getInst]
    set pin [$bterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $root setLocation [expr {[[$block getCoreArea] xMin] + round(2.16 * $dbu)}] $y
    puts [format "cts: %s root buffer %s moved to its pin" $clock [$root getName]]
  }
}

# TRUNK
# The root buffer stands at the clock pin on the west edge and drives one long net to the spine, where the tree
# branches to the quadrants. Every net up to that branch gets the wide, widely spaced trunk rule.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
set net [[$block findBTerm core_clk] getNet]
set trunk {}
while {[llength [set loads [net_loads $net]]] == 1} {
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} break
  lappend trunk $net
  set spine_buffer $inst
  set net [output_net $inst]
}
if {![llength $trunk]} {
  error "cts: core_clk branches at its pin"
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set spine_x [lindex [$spine_buffer getLocation] 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
puts [format "cts: trunk of %d nets to %s at %.1f um from the core's centre line" [llength $trunk] \
  [$spine_buffer getName] [expr {abs($spine_x - ([$core xMin] + [$core xMax]) / 2) / double($dbu)}]]

# SRAM CLOCK LEAVES
# An SRAM clock pin loads as much as 50 flops, more than a leaf can take on without lagging its own registers. Each
# pin's gate stands beside it as a leaf of its own, fed from the branch that feeds the nearest leaf of the ungated
# register tree.
set leaf_buffers {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set registers 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        lappend next [output_net $inst]
      } elseif {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
      lappend leaf_buffers [$driver getInst]
    }
  }
  set nets $next
}
if {![llength $leaf_buffers]} {
  error "cts: the register tree has no leaves"
}

set index 0
foreach entry $sram_gates {
  lassign $entry gate iterm
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set branch [[$best findITerm A] getNet]

  [$gate findITerm CLK] connect $branch
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s/%s gated by %s, fed from %s beside %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$gate getName] [$branch getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement

# TIMING REPAIR
# Endpoints are judged on the constraints as first read. Once an input delay has a reference pin, the layout tool
# takes an input that drives nothing (htrans[0]) for an unconstrained output.
check_timing_setup cts
read_tree_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# SPARE FLOPS
# The spares stand since the spare stage, but their flops are held only now, because the tree builder cannot move the
# clock pin of a held cell.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "cts: $held spare flops held"

# CHECKS
global_connect
estimate_parasitics -placement
check_macros cts
check_supplies cts
save_stage cts
report_corners cts
