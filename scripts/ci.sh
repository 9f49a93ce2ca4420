#!/bin/bash
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
log_dir=build/verif/ci
mkdir -p "$log_dir"

passed=0
failed=0
placed=0
summary=()

record() {
  local name=$1 verdict=$2 seconds=$3
  summary+=("$(printf '%-20s %-4s %6d s' "$name" "$verdict" "$seconds")")
  printf '%-20s %-4s %6d s\n' "$name" "$verdict" "$seconds"
}

step() {
  local name=$1
  shift
  local log="$log_dir/$name.log"
  local started=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    record "$name" PASS $((SECONDS - started))
    return 0
  fi
  failed=$((failed + 1))
  tail -n 25 "$log"
  record "$name" FAIL $((SECONDS - started))
  return 1
}

# A step that needs a placed design fails unrun when there is none.
needs_placement() {
  local flag=$1 name=$2
  shift 2
  if [ "$flag" -eq 1 ]; then
    step "$name" "$@"
  else
    echo "== $name: not run, global placement failed"
    failed=$((failed + 1))
    record "$name" FAIL 0
  fi
}

# EARLY SIGN-OFF RUNS IN THE BACKGROUND
# Each early run spends six minutes in four single-threaded timing processes, so the three levels' runs go side by
# side with the lighter steps.
background_names=()
background_pids=()

start_step() {
  local flag=$1 name=$2
  shift 2
  if [ "$flag" -ne 1 ]; then
    echo "== $name: not run, global placement failed"
    failed=$((failed + 1))
    record "$name" FAIL 0
    return 1
  fi
  echo "== $name (background): $*"
  (
    began=$SECONDS
    "$@" > "$log_dir/$name.log" 2>&1
    echo "$? $((SECONDS - began))" > "$log_dir/$name.result"
  ) &
  background_names+=("$name")
  background_pids+=($!)
}

finish_steps() {
  local index name status seconds
  for index in "${!background_pids[@]}"; do
    name=${background_names[$index]}
    wait "${background_pids[$index]}"
    status=1
    seconds=0
    if [ -s "$log_dir/$name.result" ]; then
      read -r status seconds < "$log_dir/$name.result"
    fi
    if [ "$status" = 0 ]; then
      passed=$((passed + 1))
      record "$name" PASS "$seconds"
    else
      failed=$((failed + 1))
      tail -n 25 "$log_dir/$name.log"
      record "$name" FAIL "$seconds"
    fi
  done
}

started=$SECONDS
rm -f "$log_dir"/*.result

# PATCHED SOURCES AND BENCH
# The three levels build from one patched copy each, alike, so the 1.125 GHz grade's copy serves for the benches.
step src make src
step signoff_bench signoff run signoff/harbory_sre.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci

# FLOW THROUGH GLOBAL PLACEMENT, EACH LEVEL WITH ITS EARLY SIGN-OFF
placed=0
step global_place make global_place && placed=1
start_step $placed signoff_early signoff run signoff/harbory_sre.toml -j 4 --early build/flow/global_place.def \
  --out build/signoff/early

placed_g1250=0
step global_place_g1250 make global_place GRADE=g1250 && placed_g1250=1
start_step $placed_g1250 signoff_early_g1250 signoff run signoff/harbory_sre_g1250.toml -j 4 \
  --early build/g1250/flow/global_place.def --out build/signoff/early_g1250

placed_compact=0
step global_place_compact make global_place DERIVATIVE=compact && placed_compact=1
start_step $placed_compact signoff_early_compact signoff run signoff/harbory_sre_compact.toml -j 4 \
  --early build/compact/flow/global_place.def --out build/signoff/early_compact

# EQUIVALENCE OF THE PLACED NETLISTS
needs_placement $placed equivalence make equivalence
needs_placement $placed_g1250 equivalence_g1250 make equivalence GRADE=g1250
needs_placement $placed_compact equivalence_compact make equivalence DERIVATIVE=compact

# FLOORPLAN AND SCAN TARGETS
needs_placement $placed check_floorplan make check_floorplan
needs_placement $placed_g1250 check_floorplan_g1250 make check_floorplan GRADE=g1250
needs_placement $placed_compact check_floorplan_compact make check_floorplan DERIVATIVE=compact

# SCAN SHIFT ON THE STITCHED NETLIST
needs_placement $placed scan_shift make scan_shift

# FOUR-STATE CHECK OF THE PATCHED RTL
step xcheck make src_xcheck

# ONE ABSTRACT AND PIN ORDER FOR BOTH GRADES
step same_abstract make check_same_abstract

# THE PATCHED COPY'S OWN BENCHES
# Its top-level runs, with the second pass at RETURN_DEPTH 10, and its unit benches.
step src_bench make src_bench
step src_unit make src_unit

# EARLY SIGN-OFF RESULTS
finish_steps

echo
echo "== summary"
printf '%s\n' "${summary[@]}"
printf 'all steps took %d s\n' $((SECONDS - started))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
