#!/usr/bin/env bash
# ============================================================================
# shorts_test.sh : the shorts step (flow/msl_top/eco_shorts.tcl) on a small
# routed design
# ============================================================================
# Lays out the flow's own gcd design on asap7 through the detailed route
# (a few minutes), then gives the shorts step three databases made from it
# by tests/flow/shorts_inject.tcl:
#   wire   a piece of M2 added to one net over another net's segment; the
#          step must pass, its first round's route removing the short;
#   wide   the same database with the wider rounds taken at once
#          (SHORTS_FIRST_ROUND=2: the nets within 2 um routed as well, their
#          guides grown by 2 gcells); the step must pass, with near nets
#          and grown guides in its log;
#   blocked  a cell's pins under an M2 shape of another net made special,
#          which the step does not route again; the step must fail with
#          FLW-0893 after its last round.
# Exits non-zero when a case does not end as it must. Usage:
#   tests/flow/shorts_test.sh [WORK_DIR]     (build/shorts_test)
set -uo pipefail
cd "$(dirname "$0")/../.."

work="$(realpath -m "${1:-build/shorts_test}")"
cores="${NUM_CORES:-4}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile"
      DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" WORK_HOME="$work" NUM_CORES="$cores")
results="$work/results/asap7/gcd/base"
logs="$work/shorts_logs"
mkdir -p "$logs"

fail() { echo "shorts_test: FAIL: $*"; exit 1; }

if [ ! -s "$results/5_route.odb" ]; then
  "${orfs[@]}" route > "$logs/route.log" 2>&1 || fail "gcd route, see $logs/route.log"
fi
test -s "$results/5_route.odb" || fail "no $results/5_route.odb"

inject() {
  "${orfs[@]}" run RUN_SCRIPT=tests/flow/shorts_inject.tcl SHORTS_CASE="$1" > "$logs/inject_$1.log" 2>&1 \
    || fail "injection $1, see $logs/inject_$1.log"
  test -s "$results/$1.odb" || fail "injection $1 wrote no database"
}

# One case: the step on $1.odb with the settings that follow; its log
shorts() {
  local case="$1"
  shift
  "${orfs[@]}" run RUN_SCRIPT=flow/msl_top/eco_shorts.tcl ECO_SHORTS_DB="$case.odb" "$@" \
    > "$logs/shorts_$case.log" 2>&1
}

status=0
inject wire
cp "$results/wire.odb" "$results/wide.odb"
inject blocked

# wire: one short found, none after the first round
if shorts wire \
   && grep -q 'FLW-0894\] Rule check 0: 1 shorts' "$logs/shorts_wire.log" \
   && grep -q 'FLW-0894\] Rule check 1: 0 shorts' "$logs/shorts_wire.log"; then
  echo "shorts_test: wire: PASS (short found and removed in round 0)"
else
  echo "shorts_test: wire: FAIL, see $logs/shorts_wire.log"
  status=1
fi

# wide: near nets routed and guides grown, no short after the round
if shorts wide SHORTS_FIRST_ROUND=2 \
   && grep -q 'FLW-0894\] Rule check 0: 1 shorts' "$logs/shorts_wide.log" \
   && grep -Eq 'FLW-0892\] Short round 0: [0-9]+ nets of the shorts and of the last markers, [1-9][0-9]* nets within 2.0 um' "$logs/shorts_wide.log" \
   && grep -Eq 'FLW-0890\] Short round 0: guides of [1-9][0-9]* of' "$logs/shorts_wide.log" \
   && grep -q 'FLW-0894\] Rule check 1: 0 shorts' "$logs/shorts_wide.log"; then
  echo "shorts_test: wide: PASS (near nets and grown guides, short removed)"
else
  echo "shorts_test: wide: FAIL, see $logs/shorts_wide.log"
  status=1
fi

# blocked: the step must stop on the short that remains
if shorts blocked; then
  echo "shorts_test: blocked: FAIL (the step passed with a blocked pin), see $logs/shorts_blocked.log"
  status=1
elif grep -q 'FLW-0893\]' "$logs/shorts_blocked.log" \
     && grep -q 'FLW-0894\] Rule check 3:' "$logs/shorts_blocked.log"; then
  echo "shorts_test: blocked: PASS (FLW-0893 after round 3)"
else
  echo "shorts_test: blocked: FAIL (stopped without FLW-0893 after round 3), see $logs/shorts_blocked.log"
  status=1
fi
exit $status
