source flow/config.tcl

set layout $::env(VIEWS_DEF)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 2}]
if {![file exists $layout]} {
  error "views: $layout is missing"
}

# ONE CORNER A SESSION
# Parasitics and the mean clock arrival as sign-off finds them, one corner a session.
switch $corner {
  slow {
    set libs $slow_libs
    set suffix ss
    set corner_name SS
  }
  fast {
    set libs $fast_libs
    set suffix ff
    set corner_name FF
  }
  default {
    error "views: no corner $corner"
  }
}

# CLOCK GATE CONDITIONS
# The state condition on the clock gates' arcs to GCLK lets no rising edge through a gate whose ENA or SE is held
# high. The sequential libraries are read in copies without that condition on those arcs, as sign-off reads them, and
# the copies stay in the work folder for the flat timing check.
set timing_libs $views_dir/work/liberty
file mkdir $timing_libs
set read_libs {}
foreach lib $libs {
  if {![string match *_SEQ_* [file tail $lib]]} {
    lappend read_libs $lib
    continue
  }
  set channel [open $lib]
  set lines [split [read $channel] "\n"]
  close $channel
  set depth 0
  set timing_depth 0
  set pin ""
  set kept {}
  foreach line $lines {
    regexp {^\s*pin\s*\((\w+)\)} $line -> pin
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set timing_depth [expr {$depth + 1}]
    }
    if {$timing_depth && $pin eq "GCLK" && [regexp {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $line -> indent]} {
      set line $indent
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth < $timing_depth} {
      set timing_depth 0
    }
    lappend kept $line
  }
  set copy [file join $timing_libs [file tail $lib]]
  set channel [open $copy w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  lappend read_libs $copy
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $read_libs {
  read_liberty $lib
}
read_def $layout

# PARASITICS
# The kit has one set of extraction rules, so both corners carry the same RC. The vias get the platform's cut
# resistances, which the technology LEF lacks, as in sign-off's extraction.
source [file join $platform_dir setRC.tcl]
define_process_corner -ext_model_index 0 $corner_name
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef $views_dir/harbory_sre_$suffix.spef
write_spef $spef
read_spef $spef

# CONSTRAINTS
# Functional mode as sign-off reads it, with the tree built, and the SPEF read again after the constraints, because
# the timer keeps the nets' reduced models from before the drivers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# MEAN CLOCK ARRIVAL
# The port budgets count from the register nearest the mean clock arrival. Its early and late arrival stand in for the
# helper in the written constraints.
set channel [open $views_dir/work/clock_arrival_$suffix.tcl w]
foreach clock {core_clk hclk} {
  set pin [lindex [at_mean_arrival $clock] end]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $channel [format "dict set clock_arrival %s %s {%.2f %.2f}" $corner_name $clock $early $late]
  puts [format "views: %s %s mean arrival at %s, early %.2f ps, late %.2f ps" $corner $clock [get_full_name $pin] \
    $early $late]
}
close $channel
puts [format "views: %s setup wns %.2f ps, hold wns %.2f ps" $corner [worst_slack -max] [worst_slack -min]]

# CONSTRAINTS FOR THE TIMING MODELS
# Each mode without the driving cells, so that no arc of a model carries the clock port's driver. The chip's own
# drivers then meet the model's slew tables. The shift mode has the same trees and registers, so the arrivals of the
# functional mode serve both.
foreach mode {func shift} {
  set channel [open constraints/$mode.sdc]
  set text [read $channel]
  close $channel
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set channel [open $views_dir/work/${mode}_model_$suffix.sdc w]
  puts -nonewline $channel $text
  close $channel
}

# ABSTRACT AND NETLIST
# Both are the same at every corner and are written in the slow session. The netlist leaves out the cells without
# signal pins (fill, decaps and taps), as sign-off's does.
if {$corner eq "slow"} {
  set abstract $views_dir/work/harbory_sre.lef
  source scripts/write_abstract.tcl
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1 }}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $views_dir/harbory_sre.v
}
