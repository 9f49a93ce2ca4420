source flow/config.tcl

set layout $::env(VIEWS_ODB)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 1}]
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
    error "timing_model: no corner $corner"
  }
}
# The functional models keep the block's own name, and the shift models add the mode.
switch $mode {
  func {
    set model harbory_sre_$suffix
  }
  shift {
    set model harbory_sre_shift_$suffix
  }
  default {
    error "timing_model: no mode $mode"
  }
}
set spef $views_dir/harbory_sre_$suffix.spef
set model_sdc $views_dir/work/${mode}_model_$suffix.sdc
foreach file [list $layout $spef $model_sdc] {
  if {![file exists $file]} {
    error "timing_model: $file is missing"
  }
}

# ONE CORNER A SESSION
# With both corners loaded, the fast model would get the slow clock-to-output and hide hold misses at the top. The
# sequential libraries are the views session's copies without the clock gates' conditions, the parasitics are those
# that it extracted as sign-off does, and the constraints are those of the mode without the driving cells.
foreach lib $libs {
  set copy [file join $views_dir work liberty [file tail $lib]]
  if {[string match *_SEQ_* [file tail $lib]] && ![file exists $copy]} {
    error "timing_model: $copy is missing"
  }
  read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
read_db $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEWS_TIMING_SETUP)]} {
  source $::env(VIEWS_TIMING_SETUP)
}

# TIMING MODEL
# Setup and hold arcs carry the block's derates. Clock-to-output and clock-tree arcs are written without them, so the
# chip's own derates apply to them as to any cell.
write_timing_model -library_name $model -cell_name harbory_sre $views_dir/work/$model.lib
puts "timing_model: $corner $mode model of $layout written"
