# The port whose clock reaches a register clock pin, through buffers, inverters and clock gates.
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders the flops of one chain in lanes across the block: the first lane runs east, the next west, and so on, so
# that an even number of lanes starts and ends on the west side where the scan ports are.
proc lane_order {flops lane_count} {
  set by_height [lsort -real -decreasing -index 2 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set per_lane [expr {double([llength $by_height]) / $lane_count}]
  set order {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set first [expr {int(round($lane * $per_lane))}]
    set last [expr {int(round(($lane + 1) * $per_lane)) - 1}]
    set members [lrange $by_height $first $last]
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -real $direction -index 1 $members] {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Ties the end of a chain to its scan_out port. The port keeps the buffer that synthesis put before it.
proc drive_scan_out {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  set inputs [expr {$inst eq "" ? {} : [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]}]
  if {[llength $inputs] == 1} {
    set input [lindex $inputs 0]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $old
    $port disconnect
    $port connect $net
  }
  remove_dead_tie $tie_net
}

proc remove_dead_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads]} return
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

proc stitch_scan_chains {report} {
  global scan_chain_count fabric_chain
  set block [ord::get_db_block]
  set fabric {}
  set core {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    switch $source {
      core_clk { lappend core $inst }
      hclk { lappend fabric $inst }
      default { error "scan stitch: [$inst getName] is clocked from '$source'" }
    }
  }

  # The core flops are cut into horizontal bands of equal count, one band per core chain, north first.
  set core_chains [expr {$scan_chain_count - 1}]
  set by_height [lsort -real -decreasing -index 1 [lmap inst $core { list $inst [lindex [centre $inst] 1] }]]
  set per_chain [expr {double([llength $by_height]) / $core_chains}]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {int(round($chain * $per_chain))}]
    set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
    dict set chains $chain [lmap member [lrange $by_height $first $last] { lindex $member 0 }]
  }
  dict set chains $fabric_chain $fabric

  set channel [open $report w]
  puts $channel "chain\tposition\tinstance"
  dict for {chain flops} $chains {
    if {![llength $flops]} {
      error "scan stitch: chain $chain has no flops"
    }
    set lanes [expr {max(2, 2 * int(round([llength $flops] / 400.0)))}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst [lane_order $flops $lanes] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst QN]
      puts $channel "$chain\t$position\t[$inst getName]"
      incr position
    }
    drive_scan_out "scan_out\[$chain\]" $previous
    puts "scan stitch: chain $chain has [llength $flops] flops in $lanes lanes"
  }
  close $channel
}
