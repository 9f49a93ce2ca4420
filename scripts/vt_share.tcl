source flow/config.tcl

set layout $::env(CHECK_DEF)
if {![file exists $layout]} {
  puts "FAIL vt_share: $layout is missing"
  exit 1
}

# Every flavour's cells are read, so that a cell of a flavour that the flow does not use still counts.
read_lef $tech_lef
foreach vt {L R SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout

# Logic cells only: macros, taps, fillers and decaps carry no threshold choice.
set counts {L 0 R 0 SL 0}
set others {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend others [$master getName]
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set failures {}
if {!$cells} {
  lappend failures "$layout holds no logic cells"
} elseif {[dict get $counts SL] > $slvt_share_limit * $cells} {
  lappend failures [format "SLVT holds %.1f%% of the cells, over %.0f%%" \
    [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100 * $slvt_share_limit}]]
}
if {[llength $others]} {
  lappend failures "[llength $others] cells have no threshold flavour, such as [lrange [lsort -unique $others] 0 4]"
}

foreach vt {L R SL} {
  puts [format "%-3s %7d cells %5.1f%%" $vt [dict get $counts $vt] [expr {$cells ? 100.0 * [dict get $counts $vt] / $cells : 0}]]
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"
