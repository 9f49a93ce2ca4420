set closed_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]

proc lef_rect {x1 y1 x2 y2} {
  global microns die_x die_y
  format "        RECT %.3f %.3f %.3f %.3f ;" [expr {double($x1 - $die_x) / $microns}] \
    [expr {double($y1 - $die_y) / $microns}] [expr {double($x2 - $die_x) / $microns}] \
    [expr {double($y2 - $die_y) / $microns}]
}

# The rectangle x1 y1 x2 y2 less the holes, as rectangles: bands between the holes' edges, each band cut into the runs
# that no hole covers, and runs of equal extent joined across bands.
proc rectangles_around {x1 y1 x2 y2 holes} {
  set ys [list $y1 $y2]
  foreach hole $holes {
    lappend ys [lindex $hole 1] [lindex $hole 3]
  }
  set ys [lsort -integer -unique $ys]
  set rectangles {}
  set open {}
  for {set band 0} {$band < [llength $ys] - 1} {incr band} {
    set bottom [lindex $ys $band]
    set top [lindex $ys $band+1]
    set blocked {}
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hy1 <= $bottom && $top <= $hy2} {
        lappend blocked [list $hx1 $hx2]
      }
    }
    set runs {}
    set from $x1
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span left right
      if {$left > $from} {
        lappend runs [list $from $left]
      }
      set from [expr {max($from, $right)}]
    }
    if {$from < $x2} {
      lappend runs [list $from $x2]
    }
    set next {}
    foreach run $runs {
      dict set next $run [expr {[dict exists $open $run] ? [dict get $open $run] : $bottom}]
    }
    dict for {run start} $open {
      if {![dict exists $next $run]} {
        lappend rectangles [list [lindex $run 0] $start [lindex $run 1] $bottom]
      }
    }
    set open $next
  }
  dict for {run start} $open {
    lappend rectangles [list [lindex $run 0] $start [lindex $run 1] $y2]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $rectangles]]
}

# PINS
# Signal pins as the layout places them, and each supply with its M9 pins and its M8 straps, which together make the
# mesh that the chip connects to.
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set supplies $name [list [$bterm getIoType] [$bterm getSigType] [lsort -unique $shapes]]
  } else {
    dict set pins $name [list [$bterm getIoType] [$bterm getSigType] [lsort -unique $shapes]]
  }
}

# OBSTRUCTIONS
# Signals may not cross the block below M8, so every routing layer from M1 to M7 is closed over the whole die but for a
# clearance of one track pitch around each pin on its own layer, through which the chip's router reaches the pin from
# outside the die.
set closed {}
foreach layer $closed_layers {
  set pitch [[$tech findLayer $layer] getPitch]
  set holes {}
  dict for {name pin} $pins {
    foreach shape [lindex $pin 2] {
      lassign $shape pin_layer x1 y1 x2 y2
      if {$pin_layer eq $layer} {
        lappend holes [list [expr {max($x1 - $pitch, [$die xMin])}] [expr {max($y1 - $pitch, [$die yMin])}] \
          [expr {min($x2 + $pitch, [$die xMax])}] [expr {min($y2 + $pitch, [$die yMax])}]]
      }
    }
  }
  dict set closed $layer [rectangles_around [$die xMin] [$die yMin] [$die xMax] [$die yMax] $holes]
}

# LEF
set channel [open $abstract w]
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel ""
puts $channel "MACRO [$block getName]"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN [$block getName] 0 0 ;"
puts $channel [format "  SIZE %.3f BY %.3f ;" [expr {double([$die dx]) / $microns}] \
  [expr {double([$die dy]) / $microns}]]
puts $channel "  SYMMETRY X Y ;"
foreach name [concat [lsort -dictionary [dict keys $pins]] [lsort [dict keys $supplies]]] {
  lassign [expr {[dict exists $pins $name] ? [dict get $pins $name] : [dict get $supplies $name]}] direction use shapes
  puts $channel "  PIN $name"
  puts $channel "    DIRECTION $direction ;"
  puts $channel "    USE $use ;"
  puts $channel "    PORT"
  foreach layer [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] {
    puts $channel "      LAYER $layer ;"
    foreach shape [lsort -integer -index 2 [lsort -integer -index 1 [lsearch -all -inline -index 0 $shapes $layer]]] {
      puts $channel [lef_rect {*}[lrange $shape 1 end]]
    }
  }
  puts $channel "    END"
  puts $channel "  END $name"
}
puts $channel "  OBS"
foreach layer $closed_layers {
  puts $channel "      LAYER $layer ;"
  foreach rectangle [dict get $closed $layer] {
    puts $channel [lef_rect {*}$rectangle]
  }
}
puts $channel "  END"
puts $channel "END [$block getName]"
puts $channel ""
puts $channel "END LIBRARY"
close $channel
puts [format "views: abstract %s, %d signal pins, supplies %s, %s closed" $abstract [dict size $pins] \
  [join [dict keys $supplies] " "] [join [lmap layer $closed_layers { format "%s in %d" $layer \
  [llength [dict get $closed $layer]] }] ", "]]
