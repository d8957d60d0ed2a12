#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a placed or routed level
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

cut_chain=""
long_chain=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --cut)  cut_chain=$2; shift 2 ;;
    --long) long_chain=$2; shift 2 ;;
    *)      fail "unknown option $1" ;;
  esac
done

level=${1:-}
section_default=build/flow/msl_section/results/asap7/msl_section/base/3_place.odb
top_default=build/flow/msl_top/results/asap7/msl_top/base/3_place.odb
case $level in
  section)
    section_db=${2:-$section_default}
    chains=3 ;;
  top)
    top_db=${2:-$top_default}
    section_db=${3:-$section_default}
    chains=26 ;;
  *)
    fail "usage: scan_shift.sh [--cut CHAIN] [--long CHAIN] section [SECTION_DB] | top [TOP_DB [SECTION_DB]]" ;;
esac

work=build/checks/scan/$level
[[ -n $cut_chain ]] && work=build/checks/scan_bad/${level}_cut$cut_chain
[[ -n $long_chain ]] && work=build/checks/scan_bad/${level}_long$long_chain
rm -rf "$work"
mkdir -p "$work"

for tool in openroad yosys iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

# ----------------------------------------------------------------------------
# Netlists and chain tables
# ----------------------------------------------------------------------------
export_level() {
  local db=$1 out=$2 section_table=${3:-} cut=${4:-}
  [[ -f $db ]] || fail "no database $db"
  mkdir -p "$out"
  env SCAN_DB="$db" SCAN_OUT="$out" SCAN_BREAK="$cut" \
    ${section_table:+SCAN_SECTION_TABLE=$section_table} \
    timeout 600 openroad -exit -no_init -no_splash -threads 4 scripts/scan_shift/export.tcl \
    > "$out/export.log" 2>&1 || fail "export of $db, see $out/export.log"
  grep -q '^\[ERROR' "$out/export.log" && fail "export of $db, see $out/export.log"
  for file in netlist.v chains.txt masters.txt; do
    [[ -s $out/$file ]] || fail "export of $db wrote no $file"
  done
}

if [[ $level == section ]]; then
  export_level "$section_db" "$work/msl_section" "" "$cut_chain"
  table=$work/msl_section/chains.txt
  netlists=("$work/msl_section/netlist.v")
  masters=$work/msl_section/masters.txt
else
  export_level "$section_db" "$work/msl_section"
  export_level "$top_db" "$work/msl_top" "$work/msl_section/chains.txt" "$cut_chain"
  table=$work/msl_top/chains.txt
  netlists=("$work/msl_top/netlist.v" "$work/msl_section/netlist.v")
  cat "$work/msl_section/masters.txt" "$work/msl_top/masters.txt" | sort -u > "$work/masters.txt"
  masters=$work/masters.txt
fi

# A chain listed one flop longer than the database has
if [[ -n $long_chain ]]; then
  awk -v chain="$long_chain" '$2 == chain { $4 += 1 } { print }' "$table" > "$work/chains_long.txt"
  cmp -s "$table" "$work/chains_long.txt" && fail "chain $long_chain is not in $table"
  table=$work/chains_long.txt
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Combinational and flop behaviour comes from the Liberty functions. The
# clock gates use their own model, and cells without signal pins get an empty
# module.
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
read_commands=""
for family in AO INVBUF OA SEQ SIMPLE; do
  for flavor in LVT RVT SLVT; do
    lib=$(ls "$lib_dir"/asap7sc7p5t_${family}_${flavor}_SS_nldm_*.lib* 2>/dev/null)
    [[ $(wc -w <<< "$lib") -eq 1 ]] || fail "no single SS Liberty file for $family $flavor in $lib_dir"
    read_commands+="read_liberty -ignore_miss_func $lib; "
  done
done
yosys -q -l "$work/cells.log" -p "${read_commands}write_verilog -noattr $work/kit_cells.v" \
  > /dev/null 2>&1 || fail "yosys could not read the Liberty files, see $work/cells.log"

models=$work/models.v
: > "$models"
while read -r master kind; do
  if [[ $kind == physical ]]; then
    echo "module $master (); endmodule" >> "$models"
  elif [[ $master == ICG* ]]; then
    sed "s/CLOCK_GATE_CELL/$master/" scripts/scan_shift/clock_gate.v >> "$models"
  elif [[ $master == fakeram7_64x256 || $master == msl_section ]]; then
    :
  elif ! grep -q "^module $master(" "$work/kit_cells.v"; then
    fail "no model for $master"
  fi
done < "$masters"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
bench=msl_${level}_scan_tb
iverilog -V 2>&1 | head -1
iverilog -g2012 -o "$work/sim.vvp" -s $bench \
  "$work/kit_cells.v" "$models" rtl/macros/fakeram7_64x256.sv "${netlists[@]}" \
  scripts/scan_shift/scan_chains.sv scripts/scan_shift/$bench.sv \
  > "$work/compile.log" 2>&1 || fail "iverilog, see $work/compile.log"

start=$SECONDS
timeout 3600 vvp -n "$work/sim.vvp" +chains="$table" > "$work/sim.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "simulation timed out, see $work/sim.log"
grep -E '^chain [0-9]+:|passed,' "$work/sim.log"
echo "simulated in $((SECONDS - start)) s"
[[ $(grep -c '^chain [0-9]*:' "$work/sim.log") -eq $chains ]] || fail "expected $chains chain results, see $work/sim.log"
[[ $status -eq 0 ]] || fail "vvp exited with $status, see $work/sim.log"
grep -q '^scan_shift: PASS$' "$work/sim.log" || fail "$level chains, see $work/sim.log"
echo "scan_shift: PASS ($level)"
