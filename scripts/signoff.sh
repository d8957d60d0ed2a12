#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels from RTL to GDS, then sign-off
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

# Only SIGNOFF PASS signs a level off
verdict() {
  local log="$1"
  shift
  signoff run "$@" -j "$cores" 2>&1 | tee "$log"
  grep -Eq '^SIGNOFF PASS' "$log"
}

mkdir -p build/signoff_logs

# Layout, partition first. The placer and the detailed router give the same
# result again only at the same thread count, so each stage runs at the
# count that built the signed-off databases (the partition of run 10: 8
# threads through the route, 14 for its ECO; the top of runs 11 to 20: 12
# threads through placement, 14 from the clock tree on). NUM_CORES sets
# only the sign-off command's jobs.
make route-section NUM_CORES=8 || exit 1
make views-section NUM_CORES=14 || exit 1
make place-top NUM_CORES=12 || exit 1
make final-top NUM_CORES=14 || exit 1

# Sign-off command at both levels
step "signoff msl_section" verdict build/signoff_logs/msl_section.log signoff/msl_section.toml
step "signoff msl_top" verdict build/signoff_logs/msl_top.log signoff/msl_top.toml

# Own scripts
step "scan shift" make check-scan
step "four-state reset" make check-xprop
step "targets msl_section" make check-targets-section
step "targets msl_top" make check-targets-top
step "flat timing" make check-flat

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
