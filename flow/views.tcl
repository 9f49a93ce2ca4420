source flow/config.tcl

set layout $::env(VIEWS_ODB)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 4}]
if {![file exists $layout]} {
  error "views: $layout is missing"
}

# ONE CORNER A SESSION
# With both corners loaded, the fast model would get the slow clock-to-output and hide hold misses at the top.
switch $corner {
  slow {
    set libs $slow_libs
    set suffix ss
  }
  fast {
    set libs $fast_libs
    set suffix ff
  }
  default {
    error "views: no corner $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $layout

# PARASITICS
# The kit has one set of extraction rules, so both corners carry the same RC.
set spef $views_dir/harbory_sre_$suffix.spef
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef

# CONSTRAINTS
# Functional mode without the driving cells, since write_timing_model adds the clock port's driver to every arc.
# The chip's own drivers then meet the model's slew tables.
set channel [open constraints/func.sdc]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $views_dir/work/func_model.sdc
file mkdir [file dirname $model_sdc]
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name harbory_sre_$suffix -cell_name harbory_sre $views_dir/harbory_sre_$suffix.lib

# Earliest and latest clock arrival at the registers and SRAMs, with the derates. The model's clock tree paths give
# the same sinks without them.
foreach clock {core_clk hclk} {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  puts [format "views: %s %s arrival %.2f to %.2f ps at %d sinks" $corner $clock \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $late]]
}
puts [format "views: %s setup wns %.2f ps, hold wns %.2f ps" $corner [worst_slack -max] [worst_slack -min]]

# ABSTRACT AND NETLIST
# Both are the same at every corner and are written in the slow session. The abstract keeps shapes within 5 um of the
# edge for pin access and closes the rest of every crowded layer, so the chip routes over the block only on M8 and M9.
if {$corner eq "slow"} {
  write_abstract_lef -edge_detail 5 $views_dir/harbory_sre.lef
  write_verilog $views_dir/harbory_sre.v
}
