source flow/config.tcl

set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
file mkdir $build_dir

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# LIBRARIES
proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs slow_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# CONSTRAINTS
# Every pattern of every query in the SDC must find something, so a constraint that matches nothing stops the stage.
proc read_constraints {{sdc constraints/func.sdc}} {
  global platform_dir layout_dont_use
  set ::env(FLOW_SCAN_FREE) 1
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set patterns [lindex $args end]
      set options [lrange $args 0 end-1]
      if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $options && "-quiet" ni $options} {
        foreach pattern $patterns {
          if {![llength [::strict_QUERY {*}$options $pattern]]} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      return [::strict_QUERY {*}$args]
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
  source [file join $platform_dir setRC.tcl]
  set_dont_use $layout_dont_use
}

# CHECKS
# Unconstrained endpoints are judged once the chains are stitched, since an open SI pin is one. An endpoint that only a
# set_max_delay from an asynchronous port reaches counts as constrained, as sign-off counts it.
proc check_timing_setup {stage {checks {-unconstrained_endpoints}}} {
  global build_dir
  set report $build_dir/$stage.check_setup.rpt
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks {*}$checks > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set faults {}
  set listing ""
  foreach line $lines {
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb what]} {
      set listing $what
      dict set faults $what {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && $listing ne ""} {
      dict lappend faults $listing $name
    }
  }
  set count 0
  dict for {what names} $faults {
    if {[string match "unconstrained endpoint*" $what] && [llength $names] < 100} {
      set names [lmap name $names {
        set pin [get_pins -quiet $name]
        expr {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]] ? [continue] : $name}
      }]
      if {![llength $names]} continue
    }
    puts "ERROR: $stage: [llength $names] $what, such as [lrange $names 0 4]"
    incr count
  }
  if {$count} {
    error "$stage: check_setup is not clean, see $report"
  }
}

# Before legal placement only the grid itself can be judged, as cells do not sit on the rails yet.
proc check_supplies {stage {placed 1}} {
  global build_dir
  set options [expr {$placed ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options -error_file $build_dir/$stage.$net.grid.rpt} message]} {
      error "$stage: supply $net is not connected: $message"
    }
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$stage: $open supply pins are not connected"
  }
}

proc check_macros {stage} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned ([$inst getOrient])"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  foreach fault $faults {
    puts "ERROR: $stage: $fault"
  }
  if {[llength $faults]} {
    error "$stage: [llength $faults] illegal macros"
  }
}

# CHECKPOINTS
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}
