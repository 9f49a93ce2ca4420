# SPARE SET
# Clusters by unit, each named by the instance-name prefixes of its registers.
proc spare_clusters {} {
  return {
    port0    {g_port[0].}
    port1    {g_port[1].}
    port2    {g_port[2].}
    port3    {g_port[3].}
    port4    {g_port[4].}
    port5    {g_port[5].}
    port6    {g_port[6].}
    port7    {g_port[7].}
    crossbar {u_crossbar.}
    fill     {u_fill.}
    regport  {u_regs. u_cdc. u_core_config.}
  }
}

# Every cluster gets the same eight groups. The cells of a group stand in one short row and share one tie cell,
# which holds all of their inputs low.
proc spare_groups {} {
  return {
    {NAND2x1 NOR2x1 AOI21x1 OAI21x1 INVx1 DFFHQNx1}
    {NAND2x2 NOR2x2 XOR2x1 INVx2 BUFx2 AOI21x1}
    {NAND2x1 NOR2x1 AOI21x1 OAI21x1 INVx1 DFFHQNx1}
    {NAND2x2 NOR2x2 XOR2x1 INVx2 BUFx2 OAI21x1}
    {NAND2x1 NOR2x1 AOI21x1 OAI21x1 INVx1 DFFHQNx1}
    {NAND2x2 NOR2x2 XOR2x1 INVx2 BUFx2 AOI21x1}
    {NAND2x1 NOR2x1 AOI21x1 OAI21x1 INVx1 DFFHQNx1}
    {NAND2x2 NOR2x2 XOR2x1 INVx2 BUFx2 OAI21x1}
  }
}

proc spare_master {kind} {
  return ${kind}_ASAP7_75t_R
}

proc spare_tie_master {} {
  return TIELOx1_ASAP7_75t_R
}

# Cells that the set adds, known before the design is read.
proc spare_cell_count {} {
  set clusters [dict size [spare_clusters]]
  set spares 0
  foreach group [spare_groups] {
    incr spares [llength $group]
  }
  set spares [expr {$spares * $clusters}]
  set ties [expr {[llength [spare_groups]] * $clusters}]
  return [dict create spares $spares ties $ties total [expr {$spares + $ties}]]
}

# UNITS
proc spare_unit_of {name} {
  set name [string map {\\ {}} $name]
  dict for {unit prefixes} [spare_clusters] {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $unit
      }
    }
  }
  return ""
}

proc spare_is_register {master} {
  expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}
}

# Register locations by unit, in database units.
proc spare_unit_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_is_register [$inst getMaster]] || [string match spare_* [$inst getName]]} continue
    set unit [spare_unit_of [$inst getName]]
    if {$unit ne ""} {
      dict lappend registers $unit [$inst getLocation]
    }
  }
  return $registers
}

proc spare_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# Group sites are the unit's own registers nearest its centroid, kept a few microns apart, so that every group lands
# among standard cells of its unit and never inside a macro or its halo.
proc spare_group_sites {points centre count spacing} {
  lassign $centre centre_x centre_y
  set ranked {}
  foreach point $points {
    lassign $point x y
    lappend ranked [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x $y]
  }
  set sites {}
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance x y
    set free 1
    foreach site $sites {
      if {abs($x - [lindex $site 0]) < $spacing && abs($y - [lindex $site 1]) < $spacing} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend sites [list $x $y]
      if {[llength $sites] == $count} break
    }
  }
  if {[llength $sites] < $count} {
    error "spares: only [llength $sites] of $count group sites found"
  }
  return $sites
}

# CLOCK LEAVES
# Leaves of the ungated trees: nets that clock buffers, reached from a clock port through buffers alone, drive into
# registers. Each leaf lists the units whose registers it clocks and the places of its cells.
proc spare_clock_leaves {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {core_clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      lappend nets [list [$bterm getNet] $port]
    }
  }
  set leaves {}
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net clock
      set units {}
      set places {}
      foreach iterm [$net getITerms] {
        lappend places [[$iterm getInst] getLocation]
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $clock]
            }
          }
        } elseif {[spare_is_register $master] && ![string match spare_* [$inst getName]]} {
          set unit [spare_unit_of [$inst getName]]
          if {$unit ne "" && $unit ni $units} {
            lappend units $unit
          }
        }
      }
      set driver [$net getFirstOutput]
      if {[llength $units] && $driver ne "NULL"} {
        lappend leaves [list $net $clock $places $units]
      }
    }
    set nets $next
  }
  return $leaves
}

# PLACEMENT
proc spare_place_row {cells x y} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {$x - $width / 2}]
  foreach inst $cells {
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}

proc place_spare_cells {{spacing 5.0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: [$inst getName] already stands in the design"
    }
  }
  set masters {}
  foreach kind [concat {*}[spare_groups]] {
    dict set masters $kind [$db findMaster [spare_master $kind]]
  }
  set tie_master [$db findMaster [spare_tie_master]]
  dict for {kind master} [dict merge $masters [dict create tie $tie_master]] {
    if {$master eq "NULL"} {
      error "spares: no master for $kind"
    }
  }

  # CELLS AND TIE NETS
  set registers [spare_unit_registers]
  set created {}
  set flops {}
  set targets {}
  dict for {unit prefixes} [spare_clusters] {
    if {![dict exists $registers $unit]} {
      error "spares: unit $unit has no registers"
    }
    set points [dict get $registers $unit]
    set sites [spare_group_sites $points [spare_centroid $points] [llength [spare_groups]] [expr {round($spacing * $dbu)}]]
    set index 0
    set group_index 0
    foreach group [spare_groups] site $sites {
      set tie [odb::dbInst_create $block $tie_master spare_tie_${unit}_$group_index]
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
          lappend flops [list $unit $inst]
        }
        lappend row $inst
        lappend created $inst
        incr index
      }
      # The tie cell stands in the middle of its row to keep the tie net short.
      set half [expr {[llength $row] / 2}]
      set row [linsert $row $half $tie]
      spare_place_row $row {*}$site
      foreach inst $row {
        dict set targets [$inst getName] $site
      }
      lappend created $tie
      incr group_index
    }
  }

  # LEGALIZATION
  # Every other cell is locked while the legalizer runs, so only the new cells take free sites. Placed cells of the
  # patch go back to their own status afterwards.
  set released {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
      lappend released [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $released {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  set farthest 0
  foreach inst $created {
    if {![$inst isPlaced]} {
      error "spares: [$inst getName] found no free site"
    }
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set farthest [expr {max($farthest, abs($placed_x - $x) + abs($placed_y - $y))}]
  }
  puts [format "spares: %d cells placed, at most %.2f um from their group sites" [llength $created] \
    [expr {$farthest / double($dbu)}]]

  # CLOCKS OF THE SPARE FLOPS
  # Each spare flop joins the ungated leaf of its unit that has a cell nearest to it, one flop to a leaf, so that no
  # leaf gains more than one sink and its new wire stays short.
  set leaves [spare_clock_leaves]
  set taken {}
  foreach entry $flops {
    lassign $entry unit inst
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net clock places units
      if {$unit ni $units || [dict exists $taken [$net getName]]} continue
      foreach place $places {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "spares: no free clock leaf for [$inst getName] in $unit"
    }
    lassign $best net clock
    [$inst findITerm CLK] connect $net
    dict set taken [$net getName] 1
    puts [format "spares: %s clocked by %s (%s), %.1f um from its nearest cell" [$inst getName] [$net getName] $clock \
      [expr {$best_distance / double($dbu)}]]
  }

  # SUPPLIES AND DONT_TOUCH
  # dont_touch comes last, because the database refuses a new connection to a dont_touch cell.
  global_connect
  set names {}
  foreach inst $created {
    $inst setDoNotTouch 1
    lappend names [$inst getName]
  }
  foreach net [$block getNets] {
    if {[string match spare_low_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  set count [spare_cell_count]
  if {[llength $names] != [dict get $count total]} {
    error "spares: [llength $names] cells made, [dict get $count total] expected"
  }
  return $names
}

# REPORT
proc spare_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc write_spare_report {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set corners [sta::corners]

  # Standard cells of the block, spares included, without fillers, decaps and tap cells.
  set block_area 0.0
  set block_cells 0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set block_area [expr {$block_area + [spare_area $master]}]
    incr block_cells
    set name [$inst getName]
    if {[regexp {^spare_(?:tie_)?(\w+?)_\d+$} $name -> unit]} {
      dict lappend cells $unit $inst
    }
  }
  set registers [spare_unit_registers]

  # Leakage is read one corner after the other, because the timer recomputes the power of the whole design whenever
  # the corner changes.
  set leakage_of {}
  foreach corner $corners {
    dict for {unit insts} $cells {
      foreach inst $insts {
        dict lappend leakage_of [$inst getName] [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 2]
      }
    }
  }

  set channel [open $file w]
  puts $channel "Spare cells by unit"
  puts $channel [format "Block: %d standard cells, %.1f um2 (fillers, decaps and tap cells left out)" $block_cells $block_area]
  puts $channel "Leakage from the Liberty of each corner: [join [lmap corner $corners {$corner name}] {, }]"
  foreach cell [get_lib_cells */[spare_tie_master]] {
    set library [get_property $cell library]
    set conditions [sta::LibertyLibrary_default_operating_conditions $library]
    puts $channel [format "  %s at %.2f V and %.0f C" [get_name $library] [sta::OperatingConditions_voltage $conditions] \
      [sta::OperatingConditions_temperature $conditions]]
  }
  puts $channel ""

  set total_count 0
  set total_ties 0
  set total_area 0.0
  set total_leakage [lrepeat [llength $corners] 0.0]
  set kinds {}
  dict for {unit prefixes} [spare_clusters] {
    if {![dict exists $cells $unit]} {
      close $channel
      error "spares: no spare cells in unit $unit"
    }
    set centre [spare_centroid [dict get $registers $unit]]
    set xs [lmap inst [dict get $cells $unit] {lindex [$inst getLocation] 0}]
    set ys [lmap inst [dict get $cells $unit] {lindex [$inst getLocation] 1}]
    puts $channel [format "Cluster %s: units %s, register centroid (%.2f, %.2f), spares within (%.2f, %.2f) to (%.2f, %.2f)" \
      $unit [join $prefixes {*, }]* {*}[lmap value [list {*}$centre [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {expr {$value / double($dbu)}}]]
    puts $channel [format "  %-22s %-22s %9s %9s  %s" name master x y clock]
    set area 0.0
    set ties 0
    set leakage [lrepeat [llength $corners] 0.0]
    set ordered [lsort -dictionary -index 0 [lmap inst [dict get $cells $unit] {list [$inst getName] $inst}]]
    foreach entry $ordered {
      set inst [lindex $entry 1]
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set clock ""
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set clock [[$clock_pin getNet] getName]
      }
      puts $channel [format "  %-22s %-22s %9.3f %9.3f  %s" [$inst getName] [$master getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock]
      set area [expr {$area + [spare_area $master]}]
      if {[$master getName] eq [spare_tie_master]} {
        incr ties
      }
      regsub {_ASAP7.*} [$master getName] {} kind
      dict incr kinds $kind
      set leakage [lmap value $leakage add [dict get $leakage_of [$inst getName]] {expr {$value + $add}}]
    }
    set count [llength [dict get $cells $unit]]
    puts $channel [format "  %d cells (%d spares, %d ties), %.2f um2, %.3f%% of the block's cell area, leakage %s" \
      $count [expr {$count - $ties}] $ties $area [expr {100 * $area / $block_area}] \
      [join [lmap value $leakage corner $corners {format "%.2f nW %s" [expr {$value * 1e9}] [$corner name]}] {, }]]
    puts $channel ""
    incr total_count $count
    incr total_ties $ties
    set total_area [expr {$total_area + $area}]
    set total_leakage [lmap value $total_leakage add $leakage {expr {$value + $add}}]
  }

  puts $channel "Total"
  puts $channel "  kind      cells"
  foreach kind [lsort [dict keys $kinds]] {
    puts $channel [format "  %-9s %5d" $kind [dict get $kinds $kind]]
  }
  puts $channel [format "  %d cells (%d spares, %d ties), %.2f um2, %.3f%% of the block's cell area, leakage %s" \
    $total_count [expr {$total_count - $total_ties}] $total_ties $total_area [expr {100 * $total_area / $block_area}] \
    [join [lmap value $total_leakage corner $corners {format "%.2f nW %s" [expr {$value * 1e9}] [$corner name]}] {, }]]
  close $channel
}
