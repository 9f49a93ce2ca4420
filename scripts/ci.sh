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

# A step that needs the placed design fails unrun when there is none.
needs_placement() {
  local name=$1
  shift
  if [ "$placed" -eq 1 ]; then
    step "$name" "$@"
  else
    echo "== $name: not run, global placement failed"
    failed=$((failed + 1))
    record "$name" FAIL 0
  fi
}

started=$SECONDS

# SOURCES AND BENCH
step signoff_bench signoff run signoff/harbory_sre.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci

# FLOW THROUGH GLOBAL PLACEMENT
step global_place make global_place && placed=1

# EQUIVALENCE OF THE PLACED NETLIST
needs_placement equivalence make equivalence

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
needs_placement signoff_early signoff run signoff/harbory_sre.toml -j 4 --early build/flow/global_place.def \
  --out build/signoff/early

# FLOORPLAN AND SCAN TARGETS
needs_placement check_floorplan make check_floorplan

# SCAN SHIFT ON THE STITCHED NETLIST
needs_placement scan_shift make scan_shift

# FOUR-STATE CHECK
step xcheck make xcheck

# 1.25 GHZ GRADE THROUGH GLOBAL PLACEMENT
placed=0
step global_place_g1250 make global_place GRADE=g1250 && placed=1
needs_placement equivalence_g1250 make equivalence GRADE=g1250
needs_placement signoff_early_g1250 signoff run signoff/harbory_sre_g1250.toml -j 4 \
  --early build/g1250/flow/global_place.def --out build/signoff/early_g1250
needs_placement check_floorplan_g1250 make check_floorplan GRADE=g1250

# ONE ABSTRACT AND PIN ORDER FOR BOTH GRADES
step same_abstract make check_same_abstract

# FUNCTIONAL ECO 1: BENCHES OF THE PATCHED COPY
# Both grades' ECOs run the same patched RTL and bench, so the 1.125 GHz copy serves.
step eco1_src make eco1_src
step signoff_bench_eco1 signoff run signoff/harbory_sre_eco1.toml -j 8 --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_eco1
step eco1_bench make eco1_bench
step eco1_unit make eco1_unit

# METAL-ONLY ECO 2: BENCHES OF THE DOUBLY PATCHED COPY
step eco2_src make eco2_src
step signoff_bench_eco2 signoff run signoff/harbory_sre_eco2.toml -j 8 --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_eco2
step eco2_bench make eco2_bench
step eco2_unit make eco2_unit

# COMPACT DERIVATIVE THROUGH GLOBAL PLACEMENT
# Its bench is the doubly patched copy's, which the ECO 2 steps run.
placed=0
step global_place_compact make global_place DERIVATIVE=compact && placed=1
needs_placement equivalence_compact make equivalence DERIVATIVE=compact
needs_placement signoff_early_compact signoff run signoff/harbory_sre_compact.toml -j 4 \
  --early build/compact/flow/global_place.def --out build/signoff/early_compact
needs_placement check_floorplan_compact make check_floorplan DERIVATIVE=compact

echo
echo "== summary"
printf '%s\n' "${summary[@]}"
printf 'all steps took %d s\n' $((SECONDS - started))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
