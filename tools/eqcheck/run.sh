#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$(realpath "${1:-build/flow/global_place.v}")
run_dir=${2:-/var/cache/harbory_sre/eqcheck}
rtl_dir=${3:-rtl}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

if [ ! -f "$netlist" ]; then
  echo "eqcheck: no netlist $netlist"
  exit 1
fi

# RUN FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the job runs in the real
# folder and reads its inputs from in/ below it.
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir"/in "$run_dir"/eqcheck.work.* "$run_dir"/*.log "$run_dir"/report.json
mkdir "$run_dir/in"

# LIBRARIES
# The slow-corner libraries of synthesis, macros last.
mapfile -t libraries < <(echo 'source flow/config.tcl; puts [join $slow_libs \n]' | tclsh)
if [ "${#libraries[@]}" -eq 0 ]; then
  echo "eqcheck: no libraries from flow/config.tcl"
  exit 1
fi

# REFERENCE
# The RTL ties scan_out low and the netlist drives it from the chains, so the port leaves both designs.
gatesyn ref --top harbory_sre $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out --threads 4 \
  --findings "$run_dir/in/ref.findings" -o "$run_dir/in/ref.v" "$rtl_dir"/*.sv > "$run_dir/ref.log" 2>&1 \
  || { tail -20 "$run_dir/ref.log"; exit 1; }

# Out-of-range reads give x in the reference, which golden_x: dont_care lets any value match.
grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' "$run_dir/in/ref.findings" || true

# HINTS
FLOW_THREADS=4 gatesyn tools/eqcheck/stages.tcl "$run_dir/in/synth" "$rtl_dir"/*.sv > "$run_dir/stages.log" 2>&1 \
  || { tail -20 "$run_dir/stages.log"; exit 1; }

# NETLIST
sed -z -E 's/\bscan_out,\s*//; s/,\s*scan_out\)/)/; s/\boutput (\[[0-9]+:[0-9]+\] )?scan_out;/wire \1scan_out;/' \
  "$netlist" > "$run_dir/in/net.v"

# JOB
{
  sed "s/^budget_wall_s: .*/budget_wall_s: ${EQCHECK_BUDGET:-900}/" tools/eqcheck/harbory_sre.yaml
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
} > "$run_dir/job.yaml"

# PROOF
# Only exit 0 is a proof. 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input or a failed run.
cd "$run_dir"
echo "eqcheck: $netlist against the RTL of $rtl_dir in $run_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis|PASS|EQUIVALENT' run.log | sort -u | cut -c1-300 || true
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status)"
  exit 1
fi
echo "eqcheck: PASS"
