# SLOW AND FAST CORNERS
# Setup binds at SS and hold at FF. The SRAM views are typical only and serve both corners.
proc read_corner_libraries {} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# Reads the constraints once the tree is built, so that the port budgets count from its mean arrival.
# The register nearest the mean is chosen as the SDC is read and stays the reference for the stage, so the clock wires
# are timed first: from the SPEF extracted from a routed layout, or else from estimates with the clocks propagated,
# since an ideal clock net gets none. Chosen on bare pins, the reference lay 5 ps after the mean at FF, and every port
# path read that much more hold slack than sign-off.
proc read_tree_constraints {{spef ""}} {
  global clock_wire_layer
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "constraints: $spef is missing"
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer
}

# REPORTS
# Functional mode, with scan_en held low as sign-off holds it. The case analysis stays, so reports come last.
proc report_corners {stage} {
  global build_dir
  set_case_analysis 0 [get_ports scan_en]
  set summary $build_dir/$stage.summary.rpt
  set channel [open $summary w]
  foreach corner {slow fast} {
    puts $channel [format "%-4s setup wns %8.2f tns %10.2f   hold wns %8.2f tns %10.2f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock > $build_dir/$stage.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock > $build_dir/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.limits.rpt
  report_design_area >> $summary
  set channel [open $summary]
  puts -nonewline [read $channel]
  close $channel
}
