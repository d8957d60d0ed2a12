#!/usr/bin/env bash
# ============================================================================
# check.sh : hand-off views loaded in the tools that read them
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-4}

fail() {
  echo "handoff check: FAIL: $*"
  exit 1
}

level=${1:-}
views=${2:-}
logs=${3:-}
section_views=${4:-}
case $level in
  msl_section|msl_top) ;;
  *) fail "usage: check.sh msl_section|msl_top VIEWS LOGS [SECTION_VIEWS]" ;;
esac
[[ -d $views && -n $logs ]] || fail "no views in '$views'"
[[ $level == msl_section || -d $section_views ]] || fail "the top needs the partition's views, not in '$section_views'"
mkdir -p "$logs"

# A view that names an object the design lacks, or that a tool refuses,
# stops the check.
refused='^Error|\[ERROR|^Warning [0-9]+: .*(not found|no valid objects)|\[WARNING [A-Z]+-[0-9]+\] .*(not found|no valid objects)'

flow_value() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/$level/config.mk \
    WORK_HOME="$logs/flow" print-$1 | sed -n 's/^[A-Z_]*: //p'
}

# The partition enters the top through its hand-off views.
kit_only() {
  tr ' ' '\n' | grep -v -e '^$' -e 'msl_section' | tr '\n' ' '
}

views_listed="$level.gds $level.lef $level.v $level.pg.v ${level}_slow.lib ${level}_fast.lib ${level}_typical.lib
  ${level}_func.sdc ${level}_shift.sdc ${level}_SS.spef ${level}_FF.spef"
for view in $views_listed MANIFEST; do
  [[ -f $views/$view ]] || fail "missing view $views/$view"
done

# Every view stands in the manifest with its checksum.
for view in $views_listed; do
  grep -qE "^[0-9a-f]{64}  $view\$" "$views/MANIFEST" || fail "$view is not in $views/MANIFEST"
done
(cd "$views" && grep -E '^[0-9a-f]{64}  ' MANIFEST | sha256sum --check --quiet) || fail "checksums of $views/MANIFEST"
echo "check manifest: $(grep -cE '^[0-9a-f]{64}  ' "$views/MANIFEST") files, $(grep -c '^database' "$views/MANIFEST") databases,\
 run $(awk '$1 == "run" {print $2}' "$views/MANIFEST")"

lefs="$(flow_value TECH_LEF) $(flow_value SC_LEF) $(flow_value ADDITIONAL_LEFS | kit_only)"
slow_libs=$(flow_value SLOW_LIB_FILES | kit_only)
fast_libs=$(flow_value FAST_LIB_FILES | kit_only)
if [[ $level == msl_top ]]; then
  lefs="$lefs $section_views/msl_section.lef"
  slow_libs="$slow_libs $section_views/msl_section_slow.lib"
  fast_libs="$fast_libs $section_views/msl_section_fast.lib"
fi

for corner in slow fast typical; do
  awk -v name=${level}_$corner.lib '/nom_(voltage|temperature)/ { gsub(/[:;]/, ""); found = found " " $1 " " $2 }
    END { print "check liberty: " name found }' "$views/${level}_$corner.lib"
done

failed=0
session() {
  local step=$1 tool=$2 script=$3
  local log=$logs/$step.log
  CHECK_STEP=$step timeout 3600 $tool -exit -no_init -no_splash -threads $threads "$script" > "$log" 2>&1
  local status=$?
  grep -E '^(check |worst slack)' "$log"
  if [[ $status -ne 0 ]] || grep -qE "$refused" "$log" || ! grep -q "^handoff check $step: done$" "$log"; then
    grep -E "$refused" "$log" | head -5
    echo "handoff check $level $step: FAIL (exit $status), see $log"
    failed=1
  fi
}

# ----------------------------------------------------------------------------
# Abstract and netlists in OpenROAD
# ----------------------------------------------------------------------------
CHECK_LEVEL=$level CHECK_LEFS="$lefs $views/$level.lef" CHECK_NETLIST=$views/$level.v CHECK_SUPPLY=0 \
  session layout openroad scripts/handoff/check_layout.tcl
CHECK_LEVEL=$level CHECK_LEFS="$lefs $views/$level.lef" CHECK_NETLIST=$views/$level.pg.v CHECK_SUPPLY=1 \
  session layout_pg openroad scripts/handoff/check_layout.tcl

# ----------------------------------------------------------------------------
# Liberty, constraints and parasitics in sta
# ----------------------------------------------------------------------------
# The level's own models are read in the first session. The functional
# mode is read at SS and the shift mode at FF, each with its SPEF.
CHECK_LEVEL=$level CHECK_LIBS=$slow_libs CHECK_NETLIST=$views/$level.v \
CHECK_VIEWS="$views/${level}_slow.lib $views/${level}_fast.lib $views/${level}_typical.lib" \
CHECK_SDC=$views/${level}_func.sdc CHECK_SPEF=$views/${level}_SS.spef \
  session timing_func sta scripts/handoff/check_timing.tcl
CHECK_LEVEL=$level CHECK_LIBS=$fast_libs CHECK_NETLIST=$views/$level.v CHECK_VIEWS= \
CHECK_SDC=$views/${level}_shift.sdc CHECK_SPEF=$views/${level}_FF.spef \
  session timing_shift sta scripts/handoff/check_timing.tcl

[[ $failed -eq 0 ]] || fail "$level, see $logs"
echo "handoff check $level: PASS"
