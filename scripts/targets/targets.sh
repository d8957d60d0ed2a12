#!/usr/bin/env bash
# ============================================================================
# targets.sh : clock, cell and floorplan targets of a level
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-4}

fail() {
  echo "targets: FAIL: $*"
  exit 1
}

level=${1:-}
db=${2:-}
work=${3:-build/targets/$level}
case $level in
  msl_section|msl_top) ;;
  *) fail "usage: targets.sh msl_section|msl_top DB [WORK]" ;;
esac

for tool in openroad timeout make; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[[ -f $db ]] || fail "no database $db"
mkdir -p "$work"

results=build/flow/$level/results/asap7/$level/base
floorplan_db=${TARGETS_FLOORPLAN_DB:-$results/2_floorplan.odb}
placed_db=${TARGETS_PLACED_DB:-$results/3_place.odb}
section_insertion=${TARGETS_SECTION_INSERTION:-build/flow/msl_section/views/msl_section_slow.insertion}

# Liberty files of a corner, as the flow reads them for this level
flow_libs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/$level/config.mk \
    WORK_HOME=build/flow/$level print-$1_LIB_FILES | sed -n 's/^[A-Z_]*: //p'
}

# Sign-off's extraction of the corner where it is newer than the database,
# otherwise the flow's own beside a final database. Without either the
# tree is timed on placement estimates.
spef() {
  local name
  case $1 in slow) name=SS ;; fast) name=FF ;; *) name=TT ;; esac
  local signoff_spef=build/signoff/$level/parasitics/$name.spef
  local flow_spef=$(dirname "$db")/6_final.spef
  if [[ -f $signoff_spef && $signoff_spef -nt $db ]]; then
    echo "$signoff_spef"
  elif [[ $(basename "$db") == 6_final.odb && -f $flow_spef ]]; then
    echo "$flow_spef"
  fi
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
echo "targets $level on $db"
failed=0
for mode in func shift; do
  for corner in slow fast; do
    log=$work/targets.$mode.$corner.log
    libs=$(flow_libs "${corner^^}")
    [[ -n $libs ]] || fail "no Liberty list for $corner"

    TARGETS_LEVEL=$level TARGETS_MODE=$mode TARGETS_CORNER=$corner TARGETS_DB=$db \
    TARGETS_LIBS=$libs TARGETS_SPEF=$(spef "$corner") TARGETS_RC=$FLOW_HOME/platforms/asap7/setRC.tcl \
    TARGETS_FLOORPLAN_DB=$floorplan_db TARGETS_PLACED_DB=$placed_db TARGETS_SECTION_INSERTION=$section_insertion \
      timeout 900 openroad -exit -no_init -no_splash -threads $threads scripts/targets/targets.tcl > "$log" 2>&1
    status=$?

    grep -E '^(PASS|FAIL|INFO|N/A|note:)|^register mean' "$log"
    if [[ $status -ne 0 ]] || ! grep -q "^targets $level $mode $corner: PASS$" "$log"; then
      echo "targets $level $mode $corner: FAIL (exit $status), see $log"
      failed=1
    fi
  done
done

[[ $failed -eq 0 ]] || fail "$level, see $work"
echo "targets $level: PASS"
