#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels from RTL to GDS, then sign-off
# ============================================================================
# Each level's layout, sign-off and own checks are steps of their own. A
# step whose inputs a failed step should have made is not run, and counts
# as a failure with its reason, so that the partition is signed off and
# checked whatever becomes of the top. The script exits non-zero when any
# step failed or was not run.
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
    return 0
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAIL"
    return 1
  fi
}

# A step that cannot run: a failure, with its reason
not_run() {
  local name="$1" reason="$2"
  failed=$((failed + 1))
  failures+=("$name (not run: $reason)")
  echo "==== $name: FAIL (not run: $reason)"
}

# Only SIGNOFF PASS signs a level off
verdict() {
  local log="$1"
  shift
  signoff run "$@" -j "$cores" 2>&1 | tee "$log"
  grep -Eq '^SIGNOFF PASS' "$log"
}

# The placer and the detailed router give the same result again only at
# the same thread count, so each stage runs at the count that built the
# signed-off databases (the partition: 8 threads through the route, 14 for
# its ECO and views; the top: 12 threads through placement, 14 from the
# clock tree on). NUM_CORES sets only the sign-off command's jobs.
layout_section() {
  make route-section NUM_CORES=8 && make views-section NUM_CORES=14
}
layout_top() {
  make place-top NUM_CORES=12 && make final-top NUM_CORES=14
}

mkdir -p build/signoff_logs

section=0
top=0

# Partition: layout, sign-off, own target check
if step "layout msl_section" layout_section; then
  section=1
  step "signoff msl_section" verdict build/signoff_logs/msl_section.log signoff/msl_section.toml
  step "targets msl_section" make check-targets-section NUM_CORES="$cores"
else
  not_run "signoff msl_section" "no partition layout"
  not_run "targets msl_section" "no partition layout"
fi

# Top: layout on the partition's views, sign-off, own target check
if [ "$section" -eq 1 ]; then
  step "layout msl_top" layout_top && top=1
else
  not_run "layout msl_top" "no partition views"
fi
if [ "$top" -eq 1 ]; then
  step "signoff msl_top" verdict build/signoff_logs/msl_top.log signoff/msl_top.toml
  step "targets msl_top" make check-targets-top NUM_CORES="$cores"
else
  not_run "signoff msl_top" "no top layout"
  not_run "targets msl_top" "no top layout"
fi

# Own checks over both levels' databases
if [ "$top" -eq 1 ]; then
  step "scan shift" make check-scan
  step "flat timing" make check-flat NUM_CORES="$cores"
else
  not_run "scan shift" "no top layout"
  not_run "flat timing" "no top layout"
fi

# Four-state reset, on the RTL
step "four-state reset" make check-xprop

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
