set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
if {![llength $rtl_files]} {
  set rtl_files [lsort [glob rtl/*.sv]]
}
source flow/config.tcl
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# LIBRARIES
read_liberty $slow_libs
set_dont_use [concat {*}$synth_dont_use]
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs

# DESIGN
# Registers keep their names and values, so that the scan swap, the constraints and the equivalence proof can find them.
read_rtl -top $design_top {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
set ::env(FLOW_SCAN_FREE) 1
read_sdc -read_dir /opt/signoff constraints/func.sdc

# BUILD
synthesize
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
