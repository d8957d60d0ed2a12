#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state reset simulation of the RTL in Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "xcheck: FAIL: $*"
  exit 1
}

mutated_file=""
mutation=""
if [[ ${1:-} == --mutate ]]; then
  mutated_file=$2
  mutation=$3
  shift 3
fi

level=${1:-}
case $level in
  section|top) ;;
  *) fail "usage: xcheck.sh [--mutate RTL_FILE SED_SCRIPT] section|top" ;;
esac

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

work=build/checks/xcheck/$level
[[ -n $mutated_file ]] && work=build/checks/xcheck_bad/${level}_$(basename "$mutation" .sed)
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
rtl=rtl
if [[ -n $mutated_file ]]; then
  [[ -f $mutated_file && -f $mutation ]] || fail "no $mutated_file or no $mutation"
  cp -r rtl "$work/rtl"
  rtl=$work/rtl
  sed -f "$mutation" "$mutated_file" > "$rtl/${mutated_file#rtl/}"
  cmp -s "$mutated_file" "$rtl/${mutated_file#rtl/}" && fail "$mutation leaves $mutated_file unchanged"
  echo "bad input: $mutated_file edited by $mutation"
  diff "$mutated_file" "$rtl/${mutated_file#rtl/}"
fi

sources=("$rtl/msl_pkg.sv")
for file in "$rtl"/*.sv; do
  [[ $file == */msl_pkg.sv ]] || sources+=("$file")
done
sources+=("$rtl/macros/fakeram7_64x256.sv" tests/unit/kit_cells.sv)

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
# Icarus may write "sorry" for a part select in an always_comb block. The
# block then wakes on the whole vector, which changes no result.
bench=msl_${level}_reset_tb
iverilog -V 2>&1 | head -1
iverilog -g2012 -o "$work/sim.vvp" -s $bench "${sources[@]}" scripts/xcheck/$bench.sv \
  > "$work/compile.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  grep -v ': sorry:' "$work/compile.log" | head -20
  fail "Icarus could not compile the RTL, see $work/compile.log"
fi
echo "compiled with $(grep -c ': sorry:' "$work/compile.log") sorry notes"

start=$SECONDS
timeout 900 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "simulation timed out, see $work/sim.log"
sed -n '/^output /,$p' "$work/sim.log"
echo "simulated in $((SECONDS - start)) s"
[[ $status -eq 0 ]] || fail "vvp exited with $status, see $work/sim.log"
grep -q '^xcheck: PASS$' "$work/sim.log" || fail "$level outputs, see $work/sim.log"
echo "xcheck: PASS ($level)"
