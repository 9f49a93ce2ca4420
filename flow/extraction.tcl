# EXTRACTION
# The layout tool's own extractor reads the kit's rules with more capacitance than sign-off's extractor, most of all on
# M2, and with about half an ohm less at every via. With fitted_extraction set, a stage extracts with the capacitance
# of every metal layer's tables scaled and with the cut resistances raised by that half ohm. The factors were fitted
# net by net to sign-off's parasitics of the released layout (runs/extraction.rst).
proc extract_layout {spef} {
  global build_dir platform_dir fitted_extraction
  if {!$fitted_extraction} {
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $spef
    return
  }
  set tech [ord::get_db_tech]

  # SCALED RULES
  # Both capacitance columns (coupling and fringe) of every distance table take the factor of the table's metal
  # layer. The resistance tables stay as the kit gives them.
  set capacitance_scale {M1 1.00 M2 0.79 M3 0.92 M4 0.91 M5 0.92 M6 0.98 M7 1.03}
  set stock_rules [file join $platform_dir rcx_patterns.rules]
  set rules $build_dir/extraction.rules
  set input [open $stock_rules]
  set output [open $rules w]
  set factor 1.0
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal (\d+) (\S+)} $line -> level kind]} {
      set layer [$tech findRoutingLayer $level]
      set factor 1.0
      if {$layer ne "NULL" && $kind ne "RESOVER" && [dict exists $capacitance_scale [$layer getName]]} {
        set factor [dict get $capacitance_scale [$layer getName]]
      }
    } elseif {$factor != 1.0 && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
      incr scaled
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    error "extraction: no capacitance table of $stock_rules could be scaled"
  }

  # CUT RESISTANCES
  # In ohms. V7 to V9 carry only the power grid and keep sign-off's values. The stage's own values are put back once
  # the parasitics are written, so that later estimates are unchanged.
  set cut_resistance {V1 17.7 V2 17.9 V3 17.9 V4 12.4 V5 12.3 V6 8.7 V7 8.2 V8 6.3 V9 6.3}
  set kept {}
  dict for {name ohms} $cut_resistance {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "extraction: the technology has no cut layer $name"
    }
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }

  # EXTRACT
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef

  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
}
