source flow/config.tcl

set view $::env(PORT_SLACK_VIEW)
set mode [expr {[info exists ::env(PORT_SLACK_MODE)] ? $::env(PORT_SLACK_MODE) : "func"}]
set corner $::env(PORT_SLACK_CORNER)
set table $::env(PORT_SLACK_TABLE)
# The flat netlist is read in openroad, the model in sta, which has no thread setting.
if {[info commands set_thread_count] ne ""} {
  set_thread_count [expr {[info exists ::env(PORT_SLACK_THREADS)] ? $::env(PORT_SLACK_THREADS) : 1}]
}
file delete $table

switch $corner {
  slow {
    set libs $slow_libs
    set corner_name SS
  }
  fast {
    set libs $fast_libs
    set corner_name FF
  }
  default {
    error "port_slack: no corner $corner"
  }
}

# GROUPS
# Inputs are judged at the checks that they reach, outputs at their own pins. Clocks and test controls belong to no
# group. In shift mode the groups are the chains that shift on each clock.
switch $mode {
  func {
    set groups {
      fill {fill_valid fill_port[*] fill_data[*] fill_ready}
      replay {replay_valid[*] replay_data[*] replay_ready[*]}
      ahb {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn hreadyout hresp hrdata[*]}
    }
    set wrapper_sdc tests/cases/model_wrapper.sdc
  }
  shift {
    set groups {
      core_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
        scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
      hclk_chain {scan_in[7] scan_out[7]}
    }
    set wrapper_sdc tests/cases/model_wrapper_shift.sdc
  }
  default {
    error "port_slack: no mode $mode"
  }
}

# FLAT NETLIST
# The delivered netlist and SPEF, with libraries and constraints read as sign-off reads them: the sequential libraries
# in the views step's copies without the clock gates' conditions, the SPEF before and after the constraints, and the
# helper's mean arrival with the tree built.
if {$view eq "flat"} {
  set netlist $::env(PORT_SLACK_NETLIST)
  set spef $::env(PORT_SLACK_SPEF)
  set timing_libs $::env(PORT_SLACK_LIBS)
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      error "port_slack: $file is missing"
    }
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $libs {
    set copy [file join $timing_libs [file tail $lib]]
    if {[string match *_SEQ_* [file tail $lib]] && ![file exists $copy]} {
      error "port_slack: $copy is missing"
    }
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
  }
  read_verilog $netlist
  link_design harbory_sre
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef

  # The register that the budgets count from, with its early and late arrival, for the written constraints.
  foreach clock {core_clk hclk} {
    set pin [lindex [at_mean_arrival $clock] end]
    lappend references [list $clock [get_full_name $pin] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
  }

# TIMING MODEL
# The wrapper holds the block as one cell of its model. The drivers' library comes first for its units. The clock
# periods are those of the delivered constraints of the mode, so a speed grade is timed at its own.
} elseif {$view eq "model"} {
  set model $::env(PORT_SLACK_MODEL)
  set arrival $::env(PORT_SLACK_ARRIVAL)
  set delivered $::env(PORT_SLACK_SDC)
  foreach file [list $model $arrival $delivered] {
    if {![file exists $file]} {
      error "port_slack: $file is missing"
    }
  }
  set channel [open $delivered]
  set text [read $channel]
  close $channel
  foreach clock {core_clk hclk} {
    if {![regexp -line "^create_clock -name $clock -period (\\S+) " $text -> period]} {
      error "port_slack: $delivered creates no $clock"
    }
    set ${clock}_period $period
  }
  read_liberty [lsearch -inline -glob $libs *INVBUF_LVT*]
  read_liberty $model
  read_verilog tests/cases/model_wrapper.v
  link_design harbory_sre_wrapper
  set harbory_sre_corner $corner_name
  source $arrival
  read_sdc $wrapper_sdc
} else {
  error "port_slack: no view $view"
}

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Path ends live only until the next search, so each is read at once.
proc worst_path {side key ports} {
  set worst {}
  foreach path [find_timing_paths $key $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set channel [open $table.new w]
puts $channel "corner\tview\tgroup\tcheck\tside\tslack_ps\tstartpoint\tendpoint"
foreach {group patterns} $groups {
  foreach {side key direction} {in -from input out -to output} {
    set ports [get_ports $patterns -filter "direction == $direction"]
    foreach {path_delay check} {max setup min hold} {
      set worst [worst_path $path_delay $key $ports]
      if {![llength $worst]} {
        close $channel
        error "port_slack: no $check path at the ${direction}s of group $group"
      }
      set line [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s\t%s" $corner_name $view $group $check $side {*}$worst]
      puts $channel $line
      puts "port_slack: $line"
    }
  }
}
if {$view eq "flat"} {
  foreach reference $references {
    lassign $reference clock pin early late
    puts $channel [format "%s\t%s\t%s\tarrival\tearly\t%.2f\t%s\t%s" $corner_name $view $clock $early $pin $pin]
    puts $channel [format "%s\t%s\t%s\tarrival\tlate\t%.2f\t%s\t%s" $corner_name $view $clock $late $pin $pin]
  }
}
close $channel
file rename -force $table.new $table
