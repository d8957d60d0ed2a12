#!/usr/bin/env bash
# ============================================================================
# signoff_steps_test.sh : the steps of scripts/signoff.sh on stand-in tools
# ============================================================================
# Runs scripts/signoff.sh in a scratch folder with stand-ins for make and
# signoff that record their calls, once with every call passing and once
# each with the top's and the partition's layout failing. The script must
# pass only in the first case, and must still sign off and check the
# partition when the top's layout fails. Exits non-zero otherwise.
set -uo pipefail
cd "$(dirname "$0")/../.."

scratch="$(mktemp -d)"
trap 'rm -rf "$scratch"' EXIT
mkdir -p "$scratch/scripts" "$scratch/bin"
cp scripts/signoff.sh "$scratch/scripts/"
cat > "$scratch/bin/make" <<'STAND_IN'
#!/usr/bin/env bash
echo "make $*" >> "$CALLS"
case " $* " in *" $FAIL_TARGET "*) exit 2 ;; esac
exit 0
STAND_IN
cat > "$scratch/bin/signoff" <<'STAND_IN'
#!/usr/bin/env bash
echo "signoff $*" >> "$CALLS"
echo "SIGNOFF PASS stand-in"
STAND_IN
chmod +x "$scratch/bin/make" "$scratch/bin/signoff"

status=0
# case: failing target, expected exit (0 or 1), calls that must be made,
# calls that must not
check() {
  local name="$1" target="$2" expect="$3" must="$4" never="$5"
  export CALLS="$scratch/calls_$name" FAIL_TARGET="$target"
  : > "$CALLS"
  PATH="$scratch/bin:$PATH" bash "$scratch/scripts/signoff.sh" > "$scratch/log_$name" 2>&1
  local code=$?
  local ok=1
  [ $((code != 0)) -eq "$expect" ] || ok=0
  local call
  while IFS= read -r call; do
    [ -z "$call" ] || grep -qF -- "$call" "$CALLS" || { echo "  missing call: $call"; ok=0; }
  done <<< "$must"
  while IFS= read -r call; do
    [ -z "$call" ] || ! grep -qF -- "$call" "$CALLS" || { echo "  unexpected call: $call"; ok=0; }
  done <<< "$never"
  if [ "$ok" -eq 1 ]; then
    echo "signoff_steps_test: $name: PASS (exit $code)"
  else
    echo "signoff_steps_test: $name: FAIL (exit $code), output:"
    sed 's/^/  /' "$scratch/log_$name"
    status=1
  fi
}

check all-pass none 0 \
  "signoff run signoff/msl_section.toml
signoff run signoff/msl_top.toml
make check-scan
make check-flat
make check-xprop" ""
check top-fails final-top 1 \
  "signoff run signoff/msl_section.toml
make check-targets-section
make check-xprop" \
  "signoff run signoff/msl_top.toml
make check-scan
make check-flat"
check section-fails views-section 1 \
  "make check-xprop" \
  "signoff run
make place-top
make check-scan"
exit $status
