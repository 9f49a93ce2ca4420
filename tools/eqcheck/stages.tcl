rename synthesize synthesize_plain

# The stages guide the proof and leave the netlist as the flow writes it, byte for byte.
proc synthesize {args} {
  global out_dir
  synthesize_plain -stages $out_dir/stages {*}$args
}

source tools/synth.tcl
