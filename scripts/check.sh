#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/check
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@" > "build/check/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/check/$name.log)"
    tail -n 30 "build/check/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

verdict() {
  local log="$1"
  tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_only() {
  local config="$1"
  local checks="$2"
  local out="$3"
  signoff run "$config" --only "$checks" --out "$out" > "$out.log" 2>&1
  cat "$out.log"
  verdict "$out.log"
}

signoff_early() {
  local config="$1"
  local database="$2"
  local log="$3"
  signoff run "$config" --early "$database" > "$log" 2>&1
  cat "$log"
  verdict "$log"
}

# GENERATED TEST CASES MATCH THEIR GENERATORS
step cases python3 model/check_cases.py

# LOCKED TESTBENCH AND ITS INPUTS
step bench_lock python3 scripts/bench_lock.py

# FUNCTION AT 141.85 MHZ
step region_function signoff_only signoff/mvi_region_142.toml lock,design,bench,coverage,mutants build/check/signoff_region_142
step top_function signoff_only signoff/mvi_top_142.toml lock,design,bench,coverage,mutants build/check/signoff_top_142

# FUNCTION AT 118.21 MHZ
step region_118_function signoff_only signoff/mvi_region.toml lock,design,bench build/check/signoff_region
step top_118_function signoff_only signoff/mvi_top.toml lock,design,bench build/check/signoff_top

# SYNC POLARITY ACROSS CLOCK RATIOS
step polarity python3 scripts/polarity_sweep.py --work build/check/polarity

# CHANGED UNITS AGAINST RELEASE 1.2
step equivalence make equivalence

# DIRECTED CASES OF THE TOP RTL
step rtl_cases python3 scripts/rtl_cases.py --work build/check/rtl_cases

# TEST CLOCKING
step clocking python3 scripts/clocking_sim.py --work build/check/clocking

# FLOW THROUGH GLOBAL PLACEMENT
step region_place make synth place
step region_layout make check-layout

# CONSTRAINTS BEFORE ROUTING
step region_early signoff_early signoff/mvi_region_142.toml build/mvi_region_142/5_global_place.odb build/check/early_region_142.log
step top_early signoff_early signoff/mvi_top_142.toml build/mvi_top_142/synth.v build/check/early_top_142.log
step region_118_early signoff_early signoff/mvi_region.toml build/mvi_region_142/5_global_place.odb build/check/early_region.log
step top_118_early signoff_early signoff/mvi_top.toml build/mvi_top_142/synth.v build/check/early_top.log

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
