set layout $::env(PIN_ORDER_ODB)
set table $::env(PIN_ORDER_CSV)
if {![file exists $layout]} {
  error "pin_order: $layout is missing"
}
set_thread_count 1
read_db $layout

# EDGES
# Every signal pin must touch one edge of the die. Supply pins lie on the M9 mesh over the block and are not listed.
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {![llength $layers]} {
    lappend faults "$name has no pin shape"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } else {
    lappend faults "$name lies inside the die"
    continue
  }
  lappend rows [list $edge $along $name [join [lsort -unique $layers] " "] $x $y]
}
foreach fault $faults {
  puts "ERROR: pin_order: $fault"
}
if {[llength $faults]} {
  error "pin_order: [llength $faults] pins are not on an edge"
}

# ORDER
# North and south edges run west to east, west and east edges south to north, each counted from 1.
set channel [open $table w]
puts $channel "edge,order,pin,layer,x_um,y_um"
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -real -index 1 [lsort -index 2 [lsearch -all -inline -index 0 $rows $edge]]] {
    lassign $row edge along name layer x y
    puts $channel [format "%s,%d,%s,%s,%.3f,%.3f" $edge [incr order] $name $layer $x $y]
  }
  puts [format "pin_order: %-5s %4d pins" $edge $order]
}
close $channel
puts "pin_order: [llength $rows] signal pins written to $table"
