#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "==== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: PASS"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAIL"
  fi
}

# A sign-off run passes only on its own verdict line
verdict() {
  local log="$1"
  shift
  signoff run "$@" -j "$cores" 2>&1 | tee "$log"
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN) ' "$log"
}

mkdir -p build/ci

# Function at both levels: benches, coverage and mutants
step "signoff top lock,design,bench,coverage,mutants" \
  verdict build/ci/top_bench.log signoff/msl_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_bench
step "signoff section lock,design,bench,coverage,mutants" \
  verdict build/ci/section_bench.log signoff/msl_section.toml --only lock,design,bench,coverage,mutants --out build/ci/section_bench

# Partition through global placement, with its flow, floorplan and early checks
step "flow msl_section" make ci-flow NUM_CORES="$cores"

# Top: constraints on its synthesized netlist, the partition a black box
step "signoff top early" make early-top-ci NUM_CORES="$cores"

# Four-state reset check
step "four-state reset" make check-xprop

# The sign-off script's steps, on stand-in tools
step "sign-off script steps" tests/flow/signoff_steps_test.sh

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
