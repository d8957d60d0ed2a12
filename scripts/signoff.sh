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

# Layout, partition first
make views-section NUM_CORES="$cores" || exit 1
make final-top NUM_CORES="$cores" || exit 1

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
