#!/usr/bin/env bash
# ============================================================================
# flat.sh : flat timing and clocks across the hierarchy
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-4}

fail() {
  echo "flat: FAIL: $*"
  exit 1
}

what=${1:-}
top_db=${2:-}
section_db=${3:-}
work=${4:-build/targets/flat}
case $what in
  timing) sessions=${FLAT_SESSIONS:-func:slow func:fast shift:slow shift:fast}
          script=scripts/flat_timing/flat_timing.tcl ;;
  clocks) sessions="func:slow"
          script=scripts/targets/flat_clocks.tcl ;;
  *)      fail "usage: flat.sh timing|clocks TOP_DB SECTION_DB [WORK]" ;;
esac

for tool in openroad sta timeout make; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[[ -f $top_db ]] || fail "no database $top_db"
[[ -f $section_db ]] || fail "no database $section_db"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's extraction of the corner where it is newer than the database,
# otherwise the flow's own beside a final database
spef() {
  local level=$1 db=$2 corner=$3
  local name
  case $corner in slow) name=SS ;; fast) name=FF ;; *) name=TT ;; esac
  local signoff_spef=build/signoff/$level/parasitics/$name.spef
  local flow_spef=$(dirname "$db")/6_final.spef
  if [[ -f $signoff_spef && $signoff_spef -nt $db ]]; then
    echo "$signoff_spef"
  elif [[ $(basename "$db") == 6_final.odb && -f $flow_spef ]]; then
    echo "$flow_spef"
  else
    return 1
  fi
}

# Liberty files of each corner, as the flow reads them for the top
flow_libs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/msl_top/config.mk \
    WORK_HOME=build/flow/msl_top print-$1_LIB_FILES | sed -n 's/^[A-Z_]*: //p'
}

# Sequential libraries with open clock gates. OpenSTA passes no clock edge
# through an ICG whose gated-clock arc keeps its "(ENA) + (!ENA * SE)"
# condition once SE is held at 1, so in shift mode every register behind a
# gate went untimed (32,176 endpoints on run 20). The copies drop that
# condition from the combinational clock arcs and keep the rest.
open_gates() {
  awk '/timing_type : combinational_(rise|fall);/ {arc = 1; print; next}
       arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {arc = 0; dropped++; next}
       {arc = 0; print}
       END {if (!dropped) exit 1}'
}
timing_libs() {
  local library name copy
  if [[ ${FLAT_KEEP_GATES:-0} == 1 ]]; then
    flow_libs "$1"
    return
  fi
  mkdir -p "$work/liberty"
  for library in $(flow_libs "$1"); do
    name=$(basename "$library" .gz)
    if [[ $name != asap7sc7p5t_SEQ_* ]]; then
      echo "$library"
      continue
    fi
    copy=$work/liberty/$name
    zcat -f "$library" | open_gates > "$copy" || return 1
    echo "$copy"
  done
}

for session in $sessions; do
  corner=${session#*:}
  spef msl_top "$top_db" "$corner" >/dev/null || fail "no extracted parasitics for $top_db at $corner"
  spef msl_section "$section_db" "$corner" >/dev/null || fail "no extracted parasitics for $section_db at $corner"
done

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Sign-off's netlist of the level where it is newer than the database,
# otherwise one written from the database
netlist() {
  local level=$1 db=$2 out=$work/$1.v
  local signoff_netlist=build/signoff/$level/layout/final.v
  if [[ -f $signoff_netlist && $signoff_netlist -nt $db ]]; then
    echo "$signoff_netlist"
    return
  fi
  NETLIST_DB=$db NETLIST_OUT=$out timeout 600 openroad -exit -no_init -no_splash -threads $threads \
    scripts/flat_timing/write_netlist.tcl > "$work/$level.netlist.log" 2>&1 || return 1
  grep -q '^\[ERROR' "$work/$level.netlist.log" && return 1
  echo "$out"
}
top_netlist=$(netlist msl_top "$top_db") || fail "netlist of $top_db, see $work/msl_top.netlist.log"
section_netlist=$(netlist msl_section "$section_db") || fail "netlist of $section_db, see $work/msl_section.netlist.log"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
failed=0
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  log=$work/$what.$mode.$corner.log
  top_spef=$(spef msl_top "$top_db" "$corner")
  section_spef=$(spef msl_section "$section_db" "$corner")
  libs=$(timing_libs "${corner^^}") || fail "no clock-gate condition to drop in the sequential libraries at $corner"
  [[ -n $libs ]] || fail "no Liberty list for $corner"

  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=$libs \
  FLAT_TOP_NETLIST=$top_netlist FLAT_SECTION_NETLIST=$section_netlist \
  FLAT_TOP_SPEF=$top_spef FLAT_SECTION_SPEF=$section_spef \
    timeout 1200 sta -no_splash -exit -threads $threads "$script" > "$log" 2>&1
  status=$?

  grep -E '^(PASS|FAIL|INFO|N/A|note:|setup |hold )' "$log" | grep -v '^note: left to'
  if [[ $status -ne 0 ]] || ! grep -qE "^flat (clocks|$mode $corner): PASS$" "$log"; then
    echo "flat $what $mode $corner: FAIL (exit $status), see $log"
    failed=1
  fi
done

[[ $failed -eq 0 ]] || fail "$what, see $work"
echo "flat $what: PASS"
