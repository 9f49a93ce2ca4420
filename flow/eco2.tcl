source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl

# The ECO extracts as sign-off does in either grade.
set fitted_extraction 1
set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)

read_corner_libraries
read_db $start_db
set block [ord::get_db_block]

read_constraints
check_timing_setup eco2
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment

# PINS OF EVERY ROUTED NET
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  lsort $pins
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [pin_list $net]
}

# CELLS AND PLACES OF THE START
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort $places
}
set start_places [cell_places]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# PATCH
# Only pins move between nets: every cell stays as it is, where it is.
proc find_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: the patch names a cell $name that the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: $name has no pin $pin"
  }

  # Spares are dont_touch: each is freed for its edit and held again after the patch.
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set ::held $name 1
  }
  return $iterm
}
proc free_net {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set ::held_nets [$net getName] 1
  }
  return $net
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco2: the patch names a net $name that the layout lacks"
  }
  free_net $net
}
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  free_net $net
  $net getName
}

set rewired 0
set held {}
set held_nets {}
set channel [open $patch_file]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [find_iterm $name $pin]
      if {[net_of $iterm] ne ""} {
        error "eco2: $name/$pin is already on [net_of $iterm]"
      }
      $iterm connect [find_net $net_name]
    }
    rewire {
      lassign $fields - name pin old_net new_net
      set iterm [find_iterm $name $pin]
      if {[net_of $iterm] ne $old_net} {
        error "eco2: $name/$pin is on [net_of $iterm], not on $old_net"
      }
      $iterm disconnect
      $iterm connect [find_net $new_net]
      incr rewired
    }
    disconnect {
      lassign $fields - name pin old_net
      set iterm [find_iterm $name $pin]
      if {[net_of $iterm] ne $old_net} {
        error "eco2: $name/$pin is on [net_of $iterm], not on $old_net"
      }
      $iterm disconnect
      incr rewired
    }
    default {
      error "eco2: cannot read '$line' in $patch_file"
    }
  }
}
close $channel
foreach name [dict keys $held] {
  [$block findInst $name] setDoNotTouch 1
}
foreach name [dict keys $held_nets] {
  [$block findNet $name] setDoNotTouch 1
}
puts "eco2: $rewired pins rewired on [dict size $held] spare cells, held again with [dict size $held_nets] tie nets"
if {[cell_places] ne $start_places} {
  error "eco2: the patch changed a cell or a place"
}

# WIRES TO LAY AGAIN
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [pin_list $net]} continue
  lappend touched $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco2: [llength $touched] nets whose pins changed lose their wires"
set channel [open $build_dir/eco2.touched.txt w]
puts $channel [join [lsort $touched] \n]
close $channel
global_route -end_incremental

# ROUTE
detailed_route -output_drc $build_dir/eco2.drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
if {[cell_places] ne $start_places} {
  error "eco2: a cell moved during routing"
}

# CHECKS
check_macros eco2
check_supplies eco2
save_stage eco2
set channel [open $build_dir/eco2.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco2: $markers routing violations"
if {$markers} {
  error "eco2: $markers routing violations are left, see $build_dir/eco2.drc.rpt"
}

# TIMING ON EXTRACTED WIRES
extract_layout $build_dir/eco2.spef
read_tree_constraints $build_dir/eco2.spef
report_corners eco2

# CHANGED ENDPOINTS
# Each port's flag into the response register, and the two read data outputs, at SS for setup and FF for hold.
set_case_analysis 0 [get_ports scan_en]
set flag_register [get_cells {u_cdc.core_resp_rdata[27]*}]
set channel [open $build_dir/eco2.endpoints.rpt w]
for {set port 0} {$port < 8} {incr port} {
  set flag [get_cells "g_port\\\[$port\\\].u_decompressor.format_error*"]
  set slacks {}
  foreach {kind corner} {max slow min fast} {
    set path [find_timing_paths -from [get_pins -of_objects $flag -filter "name == CLK"] \
      -to [get_pins -of_objects $flag_register -filter "name == D"] -path_delay $kind -corner $corner]
    if {![llength $path]} {
      error "eco2: no path from the flag of port $port to the response register"
    }
    lappend slacks [get_property $path slack]
  }
  puts $channel [format "%-56s setup %8.2f hold %8.2f" "format_error of port $port" {*}$slacks]
}
foreach port {hrdata[0] hrdata[27]} {
  set pin [get_ports $port]
  puts $channel [format "%-56s setup %8.2f hold %8.2f" $port \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
set pin [get_pins -of_objects $flag_register -filter "name == D"]
puts $channel [format "%-56s setup %8.2f hold %8.2f" "response register D, every start" \
  [get_property $pin slack_max] [get_property $pin slack_min]]
close $channel
set channel [open $build_dir/eco2.endpoints.rpt]
puts -nonewline [read $channel]
close $channel
