source flow/common.tcl

set layout $::env(CHECK_DEF)
set table $::env(CHECK_REPORT)
if {![file exists $layout]} {
  puts "FAIL bank_report: $layout is missing"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $layout
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "FAIL bank_report: $layout is not routed"
  exit 1
}
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file rootname $table].spef
write_spef $spef
read_spef $spef

# ROUTED LENGTH
# The routed wire of a net is decoded into a graph of points, so that the length from the driver to one load follows
# the wire that joins them, not the whole net.
proc wire_graph {net} {
  set nodes {}
  set edges {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $nodes $edges]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous [$decoder getJunctionValue]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set id [$decoder getJunctionId]
      dict set nodes $id [list $x $y]
      if {$previous ne "" && [dict exists $nodes $previous]} {
        lassign [dict get $nodes $previous] x0 y0
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        dict lappend edges $id $previous $length
        dict lappend edges $previous $id $length
      }
      set previous $id
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set id [$decoder getJunctionId]
      if {$previous ne "" && [dict exists $nodes $previous]} {
        dict set nodes $id [dict get $nodes $previous]
        dict lappend edges $id $previous 0
        dict lappend edges $previous $id 0
      }
      set previous $id
    }
  }
  return [list $nodes $edges]
}

proc nearest_node {nodes box} {
  lassign $box x0 y0 x1 y1
  set best ""
  dict for {id point} $nodes {
    lassign $point x y
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $id
      set best_distance $distance
    }
  }
  return $best
}

# Length in um along the routed wire of the net between two of its pins.
proc routed_length {from to} {
  global block
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set source [$block findITerm [string map {[ \\[ ] \\]} [get_full_name $from]]]
  set target [$block findITerm [string map {[ \\[ ] \\]} [get_full_name $to]]]
  if {$source eq "NULL" || $target eq "NULL"} {
    return 0.0
  }
  lassign [wire_graph [$source getNet]] nodes edges
  if {![dict size $nodes]} {
    return 0.0
  }
  set boxes {}
  foreach iterm [list $source $target] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set start [nearest_node $nodes [lindex $boxes 0]]
  set goal [nearest_node $nodes [lindex $boxes 1]]
  set distance [dict create $start 0]
  set queue [list $start]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set node [lindex $queue $head]
    if {![dict exists $edges $node]} continue
    foreach {next length} [dict get $edges $node] {
      set reach [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $reach < [dict get $distance $next]} {
        dict set distance $next $reach
        lappend queue $next
      }
    }
  }
  if {![dict exists $distance $goal]} {
    return 0.0
  }
  expr {double([dict get $distance $goal]) / $dbu}
}

# Routed length and slack of the worst path between two groups of cells. The path's pins run back from its end
# through the clock network, so they are turned round and counted from the launching cell on.
proc stage {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set launch [lmap cell $from { get_full_name $cell }]
  set pins [lreverse [[$path path] pins]]
  set first 0
  while {$first < [llength $pins]} {
    set pin [lindex $pins $first]
    if {[get_property $pin direction] eq "output" && [get_full_name [$pin instance]] in $launch} break
    incr first
  }
  set pins [lrange $pins $first end]
  set length 0.0
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set pin [lindex $pins $index]
    set next [lindex $pins [expr {$index + 1}]]
    if {[get_property $pin direction] eq "output" && [get_property $next direction] eq "input"} {
      set length [expr {$length + [routed_length $pin $next]}]
    }
  }
  list $length [$path slack]
}

proc cells {pattern} {
  get_cells -quiet $pattern
}

# The half-field register of a port holds the west half in bits 0 to 63 and the east half in bits 64 to 127.
set halves {}
for {set port 0} {$port < 8} {incr port} {
  foreach cell [cells "u_crossbar.g_port\[$port\].field_q*"] {
    if {[regexp {field_q\[([0-9]+)\]} [get_full_name $cell] -> bit]} {
      dict lappend halves "$port [expr {$bit / 64}]" $cell
    }
  }
}
proc half_cells {port half} {
  global halves
  if {![dict exists $halves "$port $half"]} {
    return {}
  }
  dict get $halves "$port $half"
}

# READ PIPELINE
# A read leaves the SRAM into the bank's read-data register, reaches the port's half-field register, then its merged
# and transport registers, and lands in a return-buffer entry of the port. Banks 0 to 7 form the west half.
set failures {}
set tail {}
for {set port 0} {$port < 8} {incr port} {
  set merged [cells "u_crossbar.g_port\[$port\].merged_q*"]
  set land [cells "u_crossbar.g_port\[$port\].land_q*"]
  set entries [cells "g_port\[$port\].u_fetch.g_entry*.word*"]
  set onward [stage $merged $land]
  set landing [stage $land $entries]
  if {![llength $onward] || ![llength $landing]} {
    lappend failures "port $port has no path from its merged register to its return buffer"
    continue
  }
  for {set half 0} {$half < 2} {incr half} {
    set merge [stage [half_cells $port $half] $merged]
    if {![llength $merge]} {
      lappend failures "port $port has no path from half $half"
      continue
    }
    dict set tail $port $half [expr {[lindex $merge 0] + [lindex $onward 0] + [lindex $landing 0]}]
  }
}

set rows {}
for {set bank 0} {$bank < 16} {incr bank} {
  set half [expr {$bank / 8}]
  set unit [cells "g_bank\[$bank\].u_log_bank.*"]
  set sram [cells "g_bank\[$bank\].u_log_bank.u_sram"]
  set read_data [cells "g_bank\[$bank\].u_log_bank.rd_data*"]
  if {![llength $unit] || ![llength $sram] || ![llength $read_data]} {
    lappend failures "bank $bank is missing"
    continue
  }
  set slack ""
  foreach direction {-from -to} {
    set paths [find_timing_paths $direction $unit -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set value [[lindex $paths 0] slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  set out [stage $sram $read_data]
  set farthest ""
  for {set port 0} {$port < 8} {incr port} {
    set across [stage $read_data [half_cells $port $half]]
    if {![llength $out] || ![llength $across] || ![dict exists $tail $port $half]} {
      lappend failures "bank $bank has no read path to port $port"
      continue
    }
    set length [expr {[lindex $out 0] + [lindex $across 0] + [dict get $tail $port $half]}]
    if {$farthest eq "" || $length > [lindex $farthest 1]} {
      set farthest [list $port $length]
    }
  }
  if {$slack eq "" || $farthest eq ""} continue
  lappend rows [list $bank [sta::time_sta_ui $slack] {*}$farthest]
}

# TABLE
set channel [open $table w]
puts $channel "Bank report"
puts $channel "==========="
puts $channel ""
puts $channel "Worst setup slack at SS of every path that starts or ends in the bank (its command register, SRAM and"
puts $channel "read-data register), and the routed length of the read from the SRAM to the return buffer of the port that"
puts $channel "lies farthest along the wires, summed over the worst path of each pipeline stage."
puts $channel ""
puts $channel "====  ==========  =============  ================="
puts $channel "Bank  Slack (ps)  Farthest port  Route length (um)"
puts $channel "====  ==========  =============  ================="
foreach row $rows {
  lassign $row bank slack port length
  puts $channel [format "%-4d  %10.1f  %-13d  %17.1f" $bank $slack $port $length]
}
puts $channel "====  ==========  =============  ================="
close $channel

set channel [open $table]
puts -nonewline [read $channel]
close $channel
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] || [llength $rows] != 16} {
  puts "bank_report: FAIL"
  exit 1
}
puts "bank_report: PASS"
