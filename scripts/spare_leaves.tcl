source flow/config.tcl
source flow/eco1_spares.tcl

# A DEF does not record dont_touch. Where the layout's own database is given as CHECK_DB, it is read in place of the
# DEF, and every spare flop must then be held.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set layout [expr {$database ne "" ? $database : $::env(CHECK_DEF)}]
if {![file exists $layout]} {
  puts "FAIL spare_leaves: $layout is missing"
  exit 1
}

if {$database eq ""} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}
foreach lib $slow_libs {
  read_liberty $lib
}
if {$database ne ""} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]

# Release 1.2 clocked these two register-port spares from hclk, and every other spare from core_clk.
set fabric_spares {spare_regport_5 spare_regport_41}

proc tree_cell {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# LEAVES
# A leaf is a net driven by a buffer or inverter of a clock's tree that feeds no further buffer or inverter. The trees
# are followed from the clock ports through buffers and inverters alone, so a net behind a clock gate is no leaf.
set failures {}
set leaves {}
foreach clock {core_clk hclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "no clock port $clock"
    continue
  }
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set branches 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![tree_cell [[$iterm getInst] getMaster]]} continue
        incr branches
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      set driver [$net getFirstOutput]
      if {!$branches && $driver ne "NULL" && [tree_cell [[$driver getInst] getMaster]]} {
        dict set leaves [$net getName] $clock
      }
    }
    set nets $next
  }
}

# SPARE FLOPS
set clusters {}
dict for {unit prefixes} [spare_clusters] {
  dict set clusters $unit {flops 0 core_clk 0 hclk 0 off 0 held 0 leaves {}}
}
set flops 0
set held 0
set counts {core_clk 0 hclk 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![string match spare_* $name] || ![$master isSequential]} continue
  incr flops
  if {![regexp {^spare_(\w+?)_\d+$} $name -> unit] || ![dict exists $clusters $unit]} {
    lappend failures "$name belongs to no spare cluster"
    continue
  }
  dict update clusters $unit entry {
    dict incr entry flops
  }
  if {[$inst isDoNotTouch]} {
    incr held
    dict update clusters $unit entry {
      dict incr entry held
    }
  } elseif {$database ne ""} {
    lappend failures "$name is not dont_touch"
  }

  set own [expr {$name in $fabric_spares ? "hclk" : "core_clk"}]
  set pin [$inst findITerm CLK]
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  if {$net eq "NULL"} {
    lappend failures "$name has no clock net"
    set clock ""
  } elseif {![dict exists $leaves [$net getName]]} {
    lappend failures "$name is clocked by [$net getName], which is no leaf of a clock tree"
    set clock ""
  } else {
    set clock [dict get $leaves [$net getName]]
    if {$clock ne $own} {
      lappend failures "$name is on a leaf of $clock, not of $own"
    }
  }
  dict update clusters $unit entry {
    if {$clock eq ""} {
      dict incr entry off
    } else {
      dict incr entry $clock
      dict incr counts $clock
      dict lappend entry leaves [$net getName]
    }
  }
}

# COUNTS
set per_cluster 0
foreach group [spare_groups] {
  foreach kind $group {
    if {[[[ord::get_db] findMaster [spare_master $kind]] isSequential]} {
      incr per_cluster
    }
  }
}
set expected [expr {$per_cluster * [dict size $clusters]}]
if {!$flops} {
  lappend failures "$layout holds no spare flops"
} elseif {$flops != $expected} {
  lappend failures "$flops spare flops, $expected expected"
}
set expected_fabric [llength $fabric_spares]
if {[dict get $counts hclk] != $expected_fabric || [dict get $counts core_clk] != $expected - $expected_fabric} {
  lappend failures [format "%d on core_clk leaves and %d on hclk leaves, %d and %d expected" [dict get $counts core_clk] \
    [dict get $counts hclk] [expr {$expected - $expected_fabric}] $expected_fabric]
}

# REPORT
puts [format "%-9s %5s %8s %4s %4s %4s  %s" cluster flops core_clk hclk off held leaves]
dict for {unit entry} $clusters {
  if {[dict get $entry flops] != $per_cluster} {
    lappend failures "cluster $unit holds [dict get $entry flops] spare flops, $per_cluster expected"
  }
  puts [format "%-9s %5d %8d %4d %4d %4s  %s" $unit [dict get $entry flops] [dict get $entry core_clk] \
    [dict get $entry hclk] [dict get $entry off] [expr {$database ne "" ? [dict get $entry held] : "-"}] \
    [join [lsort -dictionary [dict get $entry leaves]] " "]]
}
puts [format "total     %5d %8d %4d" $flops [dict get $counts core_clk] [dict get $counts hclk]]
if {$database ne ""} {
  puts "dont_touch: $held of $flops spare flops held"
} else {
  puts "dont_touch: not recorded in $layout, unchecked (give the layout's database as CHECK_DB)"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "spare_leaves: FAIL"
  exit 1
}
puts "spare_leaves: PASS"
