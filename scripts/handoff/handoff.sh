#!/usr/bin/env bash
# ============================================================================
# handoff.sh : hand-off views of one level
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-4}
python=${PYTHON_EXE:-python3}

fail() {
  echo "handoff: FAIL: $*"
  exit 1
}

level=${1:-}
case $level in
  msl_section) db=${SECTION_DB:-}; gds=${SECTION_GDS:-} ;;
  msl_top)     db=${TOP_DB:-};     gds=${TOP_GDS:-} ;;
  *)           fail "usage: handoff.sh msl_section|msl_top" ;;
esac
section_db=${SECTION_DB:-}
section_gds=${SECTION_GDS:-}
top_db=${TOP_DB:-}
handoff_dir=${HANDOFF_DIR:-build/handoff}
out=$handoff_dir/$level
logs=$handoff_dir/logs/$level

for tool in openroad sta tclsh timeout make git sha256sum; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
"$python" -c 'import klayout.db' 2>/dev/null || fail "$python has no klayout module"
for file in "$db" "$gds" "$section_db" "$section_gds" "$top_db"; do
  [[ -n $file && -f $file ]] || fail "missing input '$file'"
done

rm -rf "$out" "$logs"
mkdir -p "$out" "$logs"
echo "handoff $level from $db"

# One tool session: its log must end with the script's own line.
session() {
  local step=$1 tool=$2 script=$3
  local log=$logs/$step.log
  local start=$SECONDS
  HANDOFF_STEP=$step timeout 3600 $tool -exit -no_init -no_splash -threads $threads "$script" > "$log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]] || grep -q '^\[ERROR' "$log" || ! grep -q "^handoff $step: done$" "$log"; then
    fail "$step (exit $status), see $log"
  fi
  echo "handoff $level $step: $((SECONDS - start)) s"
}

# Liberty files of a corner, as the flow reads them for a level
flow_libs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/$1/config.mk \
    WORK_HOME="$logs/flow" print-$2_LIB_FILES | sed -n 's/^[A-Z_]*: //p'
}

sha() {
  sha256sum < "$1" | cut -d' ' -f1
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The top's GDS is the flow's, with the partition merged in from its own
# GDS. Each copy must hold the partition's full layout.
cp "$gds" "$out/$level.gds"
if [[ $level == msl_top ]]; then
  "$python" scripts/handoff/check_gds.py "$out/$level.gds" msl_top \
    --cell msl_section=8 --reference msl_section="$section_gds" > "$logs/gds.log" 2>&1
else
  "$python" scripts/handoff/check_gds.py "$out/$level.gds" msl_section > "$logs/gds.log" 2>&1
fi
status=$?
grep -E '^(PASS|FAIL|note:)' "$logs/gds.log"
[[ $status -eq 0 ]] && grep -q '^check_gds: PASS$' "$logs/gds.log" || fail "GDS, see $logs/gds.log"

HANDOFF_DB=$db HANDOFF_LEF=$out/$level.lef HANDOFF_NETLIST=$out/$level.v HANDOFF_PG_NETLIST=$out/$level.pg.v \
  session views openroad scripts/handoff/views.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The SPEF files are sign-off's own extraction, taken only where the sign-off
# run read this very database, so that the hand-off carries the parasitics
# that were signed off. Its report holds the sha256 of every input.
signoff_parasitics() {
  local name=$1 database=$2
  local report=build/signoff/$name/report.json
  [[ -f $report ]] || fail "no sign-off report $report: make signoff comes before make handoff"
  local key read_sha db_sha
  key=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["odb"])' \
    signoff/$name.toml) || fail "no [files] odb in signoff/$name.toml"
  read_sha=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
    "$report" "$key") || fail "sign-off report $report not readable"
  db_sha=$(sha "$database")
  [[ $read_sha == "$db_sha" ]] || \
    fail "sign-off of $name read $key with sha256 '$read_sha', and $database has $db_sha"
  for corner in SS FF TT; do
    local file=build/signoff/$name/parasitics/$corner.spef
    [[ -f $file ]] || fail "no sign-off extraction $file"
    [[ $file -nt $report ]] && fail "$file is newer than $report, from a later sign-off run"
    grep -m1 '^\*DESIGN' "$file" | grep -q "\"$name\"" || fail "$file is not of $name"
  done
  echo "PASS sign-off of $name read $database ($db_sha)"
}

signoff_parasitics $level "$db"
spef=build/signoff/$level/parasitics
cp $spef/SS.spef "$out/${level}_SS.spef"
cp $spef/FF.spef "$out/${level}_FF.spef"

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The functional constraints without their port drivers, which the model
# would count into every arc
grep -v '^[[:space:]]*set_driving_cell' flow/$level/constraints/func.sdc > "$logs/func_views.sdc"
ideal_clocks=
[[ $level == msl_section ]] && ideal_clocks="tx_clk rx_clk"
for corner in slow fast typical; do
  case $corner in slow) rc=SS ;; fast) rc=FF ;; typical) rc=TT ;; esac
  libs=$(flow_libs $level ${corner^^})
  [[ -n $libs ]] || fail "no Liberty list for $corner"
  TIMING_VIEWS=1 HANDOFF_LIBS=$libs HANDOFF_DB=$db HANDOFF_SPEF=$spef/$rc.spef HANDOFF_SDC=$logs/func_views.sdc \
  HANDOFF_IDEAL_CLOCKS=$ideal_clocks HANDOFF_LIBRARY=${level}_$corner HANDOFF_OUT=$out/${level}_$corner.lib \
    session liberty_$corner openroad scripts/handoff/liberty.tcl
done

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if [[ $level == msl_top ]]; then
  slow_libs=$(flow_libs msl_top SLOW)
  for mode in func shift; do
    HANDOFF_LIBS=$slow_libs HANDOFF_DB=$db HANDOFF_SPEF=$spef/SS.spef \
    HANDOFF_SDC=flow/msl_top/constraints/$mode.sdc HANDOFF_WRITE=$out/msl_top_$mode.sdc \
    HANDOFF_ARRIVALS=$logs/sdc_$mode.arrivals HANDOFF_PINS= \
      session sdc_$mode openroad scripts/handoff/constraints.tcl
  done
else
  # Arrivals at the partition's clock pins come from the routed top, and
  # the partition's budgets from its own registers, each mode at the slow
  # and the fast corner.
  signoff_parasitics msl_top "$top_db"
  clock_pins='u_section*/core_clk u_section*/tx_clk u_section*/rx_clk u_section*/scan_clk'
  for mode in func shift; do
    for corner in slow fast; do
      case $corner in slow) rc=SS ;; fast) rc=FF ;; esac
      HANDOFF_LIBS=$(flow_libs msl_top ${corner^^}) HANDOFF_DB=$top_db \
      HANDOFF_SPEF=build/signoff/msl_top/parasitics/$rc.spef \
      HANDOFF_SDC=flow/msl_top/constraints/$mode.sdc HANDOFF_WRITE=$logs/top_${mode}_$corner.sdc \
      HANDOFF_ARRIVALS=$logs/top_${mode}_$corner.arrivals HANDOFF_PINS=$clock_pins \
        session top_${mode}_$corner openroad scripts/handoff/constraints.tcl

      HANDOFF_LIBS=$(flow_libs msl_section ${corner^^}) HANDOFF_DB=$db HANDOFF_SPEF=$spef/$rc.spef \
      HANDOFF_SDC=flow/msl_section/constraints/$mode.sdc HANDOFF_WRITE=$logs/section_${mode}_$corner.sdc \
      HANDOFF_ARRIVALS=$logs/section_${mode}_$corner.arrivals HANDOFF_PINS= \
        session section_${mode}_$corner openroad scripts/handoff/constraints.tcl
    done
    tclsh scripts/handoff/section_sdc.tcl $mode $logs "$(sha "$db")" "$(sha "$top_db")" \
      "$out/msl_section_$mode.sdc" > "$logs/sdc_$mode.log" 2>&1 \
      || fail "msl_section $mode constraints, see $logs/sdc_$mode.log"
    cat "$logs/sdc_$mode.log"
  done
fi

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
commit=$(git rev-parse HEAD) || fail "no git commit"
[[ -n $(git status --porcelain) ]] && commit=$commit-dirty
run=${HANDOFF_RUN:-$commit}
{
  echo "# $level hand-off views, with the routed databases that are handed over"
  echo "level     $level"
  echo "run       $run"
  echo "commit    $commit"
  echo "database  msl_section  $(sha "$section_db")  $section_db"
  echo "database  msl_top      $(sha "$top_db")  $top_db"
  echo
  (cd "$out" && sha256sum $(ls | grep -v '^MANIFEST$'))
} > "$out/MANIFEST"

ls -l "$out" | awk 'NR > 1 {printf "  %-28s %12d bytes\n", $NF, $5}'
echo "handoff $level: done in $SECONDS s"
