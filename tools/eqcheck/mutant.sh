#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

run_dir=${1:-/var/cache/harbory_sre/eqcheck_mutant}
iteration=${2:-7}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# RUN FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the job runs in the real
# folder and reads its inputs from in/ below it.
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir"/in "$run_dir"/eqcheck.work.* "$run_dir"/*.log "$run_dir"/report.json
mkdir -p "$run_dir/in/bound"

# LIBRARIES
mapfile -t libraries < <(echo 'source flow/config.tcl; puts [join $slow_libs \n]' | tclsh)
if [ "${#libraries[@]}" -eq 0 ]; then
  echo "mutant: no libraries from flow/config.tcl"
  exit 1
fi
library_flags=$(printf -- '--lib %s ' "${libraries[@]}")

# MUTANT
# Mutant 101 of the sign-off draw holds the decompressor's room test at 1 from the loop iteration for 7 bytes on.
# The draw puts it in port 2 alone, and the unit is proved at its own ports. Another iteration gives a control:
# from 20 on the change is real, and the job has to find it.
mutant="$run_dir/in/mutant_decompressor.sv"
sed -E "/parse_makes_room = changes >= /{n;s/\$/\n      if (count == $iteration) parse_makes_room = 1'b1;/}" \
  rtl/sre_decompressor.sv > "$mutant"
if [ "$(grep -c "if (count == $iteration) parse_makes_room = 1'b1;" "$mutant")" -ne 1 ]; then
  echo "mutant: the room test of rtl/sre_decompressor.sv was not found"
  exit 1
fi

# REFERENCE
gatesyn ref --top sre_decompressor $library_flags --threads 4 --findings "$run_dir/in/ref.findings" \
  -o "$run_dir/in/ref.v" rtl/sre_decompressor.sv rtl/sre_clock_gate.sv > "$run_dir/ref.log" 2>&1 \
  || { tail -20 "$run_dir/ref.log"; exit 1; }

# NETLIST
# Synthesis proves its netlist against the mutated text (PROOF-001), so the job compares the mutant with the RTL.
gatesyn --top sre_decompressor $library_flags --threads 4 --same-polarity --registers keep \
  -o "$run_dir/in/mutant.v" "$mutant" rtl/sre_clock_gate.sv > "$run_dir/synth.log" 2>&1 \
  || { tail -20 "$run_dir/synth.log"; exit 1; }
if ! grep -q 'PROOF-001.*proved' "$run_dir/synth.log"; then
  echo "mutant: synthesis did not prove its netlist against the mutated text"
  exit 1
fi

# HINTS
# After a reset the window holds at most 24 bytes. The mutant differs from the RTL only at 25 to 31.
bits=$(for bit in 4 3 2 1 0; do printf 'A:\\window_count[%d] ' "$bit"; done)
{
  echo "word held = ${bits% }"
  echo "inv held <= 5'd24"
} > "$run_dir/in/bound/hints.lec"

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/mutant.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'sre_decompressor'"
  echo "verilog_design2_top: 'sre_decompressor'"
  echo "mode: reset"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "reset: {rst: 1}"
  echo "reset_cycles: 2"
  echo "hints: ['in/bound']"
  echo "threads: 4"
  echo "budget_wall_s: 900"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
} > "$run_dir/job.yaml"

# PROOF
# Only exit 0 is a proof. 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input or a failed run.
cd "$run_dir"
echo "eqcheck: decompressor with the room test held from iteration $iteration against the RTL in $run_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log | sort -u | cut -c1-300 || true
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status)"
  exit 1
fi
echo "eqcheck: PASS"
