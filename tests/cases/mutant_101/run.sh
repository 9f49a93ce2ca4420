#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/mutant_101
run_dir=${1:-build/verif/mutant_101}
iteration=${2:-7}
timeout_s=${3:-3600}

command -v sby > /dev/null || { echo "mutant_proof: sby is not on PATH"; exit 1; }

# RUN FOLDER
mkdir -p "$run_dir"
rm -rf "$run_dir"/proof "$run_dir"/*.sv "$run_dir"/proof.sby "$run_dir"/sby.log
cp rtl/sre_decompressor.sv rtl/sre_clock_gate.sv "$run_dir"/
cp "$case_dir"/miter.sv "$case_dir"/icg_latch.sv "$case_dir"/icg_stub.sv "$run_dir"/

# MUTANT
# The room test is held at 1 just after the loop iteration for the given
# count, so every later iteration still sets it for its own window count.
mutant="$run_dir/sre_decompressor_mutant.sv"
stuck_line="      if (count == $iteration) parse_makes_room = 1'b1;"
sed -E -e 's/^module sre_decompressor \(/module sre_decompressor_mutant (/' \
  -e "/parse_makes_room = changes >= /{n;s/\$/\n$stuck_line/}" \
  rtl/sre_decompressor.sv > "$mutant"
if [ "$(grep -cxF "$stuck_line" "$mutant")" -ne 1 ] || [ "$(grep -c '^module sre_decompressor_mutant ($' "$mutant")" -ne 1 ] \
  || [ "$(diff rtl/sre_decompressor.sv "$mutant" | grep -c '^>')" -ne 2 ]; then
  echo "mutant_proof: the mutation did not land in $mutant"
  exit 1
fi

# PROOF
sed "s/@TIMEOUT@/$timeout_s/" "$case_dir"/proof.sby > "$run_dir"/proof.sby
cd "$run_dir"
echo "mutant_proof: room test held from iteration $iteration against the RTL in $run_dir"

# abc can hang when TMPDIR is long, so the proof keeps its temporary files in /tmp.
status=0
TMPDIR=/tmp sby -f proof.sby > sby.log 2>&1 || status=$?
grep -E 'summary: |DONE \(' sby.log | sed 's/^SBY [0-9:]* \[proof\] //' || true
if [ "$status" -ne 0 ] || [ ! -e proof/PASS ]; then
  echo "mutant_proof: FAIL (sby exit $status)"
  exit 1
fi
echo "mutant_proof: PASS"
