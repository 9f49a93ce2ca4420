source flow/config.tcl

# The outline was sized at the starting utilization with room for scan, the clock tree and repair. The floorplan
# must lie within that room below the target, the final layout may use the room but no more, and both keep the same
# core at its aspect ratio.
set layouts [list start $::env(START_DEF) final $::env(FINAL_DEF)]
foreach {stage layout} $layouts {
  if {![file exists $layout]} {
    puts "FAIL utilization: $layout is missing"
    exit 1
  }
}

read_lef $tech_lef
foreach vt {L R SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Cells, taps and macros over the core; fillers and decaps do not count.
proc measure {layout} {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  read_def $layout
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set area [expr {double([$core dx]) * [$core dy]}]
  set die [$block getDieArea]
  list [expr {$used / $area}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
}

set failures {}
set cores {}
foreach {stage layout} $layouts {
  lassign [measure $layout] utilization width height die_area
  set summary [format "%-5s utilization %5.1f%%, core %.2f x %.2f um, aspect %.3f" $stage [expr {100 * $utilization}] \
    $width $height [expr {$width / $height}]]
  # A derivative's die is held to the area of its outline requirement, which the released grades do not have.
  if {[info exists die_area_limit]} {
    append summary [format ", die %.1f um2 of at most %.1f um2" $die_area $die_area_limit]
    if {$die_area <= 0} {
      lappend failures "$stage layout has no die area"
    } elseif {$die_area > $die_area_limit} {
      lappend failures [format "%s die area %.1f um2 exceeds %.1f um2" $stage $die_area $die_area_limit]
    }
  }
  puts $summary
  lappend cores [format "%.3f %.3f" $width $height]
  if {abs($width / $height - $core_aspect) > 0.01 * $core_aspect} {
    lappend failures [format "%s core is %.3f:1, not %.2f:1" $stage [expr {$width / $height}] $core_aspect]
  }
  set least [expr {$core_utilization * (1 - $placement_growth)}]
  set most [expr {$stage eq "start" ? $core_utilization : $core_utilization * (1 + $placement_growth)}]
  if {$utilization < ($stage eq "start" ? $least : 0) || $utilization > $most} {
    lappend failures [format "%s utilization %.1f%% lies outside %.1f%% to %.1f%%" $stage [expr {100 * $utilization}] \
      [expr {100 * ($stage eq "start" ? $least : 0)}] [expr {100 * $most}]]
  }
}
if {[lindex $cores 0] ne [lindex $cores 1]} {
  lappend failures "the core changed from [lindex $cores 0] to [lindex $cores 1] um"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
