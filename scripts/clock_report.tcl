source flow/common.tcl

# One corner a session, as sign-off times it.
set corner $::env(CHECK_CORNER)
set layout $::env(CHECK_DEF)
set report $::env(CHECK_REPORT)
if {![file exists $layout]} {
  puts "FAIL clock_report: $layout is missing"
  exit 1
}
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default {
    puts "FAIL clock_report: no corner $corner"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $layout
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted where the layout is routed, else estimated from the placement with clock wires on M5.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# SINKS
# Every flop and every SRAM clock pin must be reached by a clock. Insertion counts from the core_clk pin to the late
# arrival of the rising edge, and skew is the spread of those arrivals at this corner.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![regexp {^ICG} [$master getName]] && [$master findMTerm CLK] ne "NULL"} {
    dict set sinks "[$inst getName]/CLK" flop
  } elseif {[dict exists $sram_clock_pins [$master getName]]} {
    foreach name [dict get $sram_clock_pins [$master getName]] {
      dict set sinks "[$inst getName]/$name" sram
    }
  }
}

# The port itself carries no arrival, so the clock starts at the first pins on its net, right beside it.
set source ""
foreach pin [get_pins -quiet -of_objects [get_nets core_clk] -filter "direction == input"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$source eq "" || $arrival < $source} {
    set source $arrival
  }
}
if {$source eq ""} {
  puts "FAIL clock_report: core_clk drives nothing"
  exit 1
}
set missing {}
set core {}
set fabric 0
dict for {name kind} $sinks {
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {![llength $pin]} {
    lappend missing $name
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"core_clk" in $clocks} {
    dict set core $name [list $kind [expr {[get_property $pin arrival_max_rise] - $source}]]
  } elseif {"hclk" in $clocks} {
    incr fabric
  } else {
    lappend missing $name
  }
}

# REPORT
set channel [open $report w]
set flops 0
set srams 0
set least ""
set most ""
set latest_flop {none 0}
dict for {name entry} $core {
  lassign $entry kind insertion
  incr [expr {$kind eq "flop" ? "flops" : "srams"}]
  if {$kind eq "flop" && $insertion > [lindex $latest_flop 1]} {
    set latest_flop [list $name $insertion]
  }
  if {$least eq "" || $insertion < [lindex $least 1]} {
    set least [list $name $insertion]
  }
  if {$most eq "" || $insertion > [lindex $most 1]} {
    set most [list $name $insertion]
  }
}
set failures {}
if {[llength $missing]} {
  lappend failures "[llength $missing] sinks have no clock, such as [lrange $missing 0 4]"
}
if {![dict size $core]} {
  lappend failures "core_clk reaches no sink"
  set least {none 0}
  set most {none 0}
}
set skew [expr {[lindex $most 1] - [lindex $least 1]}]
if {[lindex $most 1] > $clock_insertion_limit} {
  lappend failures [format "insertion %.1f ps at %s is over %d ps" [lindex $most 1] [lindex $most 0] $clock_insertion_limit]
}
if {$skew > $clock_skew_limit} {
  lappend failures [format "skew %.1f ps is over %d ps" $skew $clock_skew_limit]
}
puts $channel [format "corner %s, %s parasitics" $corner [expr {$routed ? "extracted" : "estimated"}]]
puts $channel [format "core_clk sinks %d (%d flops, %d SRAM clock pins), hclk flops %d" [dict size $core] $flops $srams $fabric]
puts $channel [format "insertion %.1f to %.1f ps, skew %.1f ps" [lindex $least 1] [lindex $most 1] $skew]
puts $channel [format "earliest %s" [lindex $least 0]]
puts $channel [format "latest   %s" [lindex $most 0]]
puts $channel [format "latest flop %s at %.1f ps" {*}$latest_flop]
puts $channel "SRAM clock pins"
dict for {name entry} $core {
  lassign $entry kind insertion
  if {$kind eq "sram"} {
    puts $channel [format "  %-48s %7.1f ps" $name $insertion]
  }
}
foreach failure $failures {
  puts $channel "FAIL $failure"
}
puts $channel [expr {[llength $failures] ? "clock_report $corner: FAIL" : "clock_report $corner: PASS"}]
close $channel

set channel [open $report]
puts -nonewline [read $channel]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
