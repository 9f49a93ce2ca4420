source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl

read_corner_libraries
read_db $build_dir/route.odb

# Endpoints are judged on the constraints as first read, as in the clock tree stage.
read_constraints
check_timing_setup final
read_tree_constraints $build_dir/route.spef

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

# Every site of every row must hold a cell, where no macro or keep-out covers it.
set block [ord::get_db_block]
set covers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    lappend covers [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } else {
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set spans {}
  foreach cover $covers {
    lassign $cover x0 y0 x1 y1
    if {$y0 < $y && $y < $y1 && $x1 > [$box xMin] && $x0 < [$box xMax]} {
      lappend spans [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
    }
  }
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $reach} {
      incr gaps
    }
    set reach [expr {max($reach, $x1)}]
  }
  if {$reach < [$box xMax]} {
    incr gaps
  }
}
if {$gaps} {
  error "final: $gaps gaps are left in the rows"
}

# CHECKS
check_macros final
check_supplies final
save_stage final

# TIMING ON EXTRACTED WIRES
extract_layout $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_corners final
