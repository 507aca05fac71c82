#!/usr/bin/env bash
# ============================================================================
# ci.sh -- checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-6}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Verdict of a signoff run: exit status, and a last line that is no FAIL
signoff_step() {
  local out="$1"
  shift
  mkdir -p "$(dirname "$out")"
  signoff run "$@" --out "$out" > "$out.log" 2>&1
  local rc=$?
  tail -25 "$out.log"
  [ "$rc" -eq 0 ] && tail -1 "$out.log" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"
}

# Result of a background step, with its output
wait_for() {
  local rc=0
  wait "$1" || rc=$?
  cat "$2"
  return "$rc"
}

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
step model python3 -m unittest discover -s model

# ----------------------------------------------------------------------------
# Function: lock, design, bench, mutants and coverage at both levels, in the
# background
# ----------------------------------------------------------------------------
mkdir -p build/signoff
signoff_step build/signoff/ci_pg signoff/sdd_port_group.toml \
  --only lock,design,bench,mutants,coverage -j 4 > build/signoff/ci_pg.step 2>&1 &
function_pg=$!
signoff_step build/signoff/ci_strip signoff/sdd_strip.toml \
  --only lock,design,bench,mutants,coverage -j 4 > build/signoff/ci_strip.step 2>&1 &
function_strip=$!

# ----------------------------------------------------------------------------
# Partition flow through placement, and its floorplan targets
# ----------------------------------------------------------------------------
step place-pg make place-pg THREADS="$THREADS"
step floorplan-pg make check-floorplan-pg THREADS="$THREADS"
step floorplan-check-fails scripts/check_floorplan_selftest.sh
step own-checks make slvt-pg fourstate-pg fourstate-strip scan-shift-pg THREADS="$THREADS"
step own-checks-fail make checks-selftest THREADS="$THREADS"

# ----------------------------------------------------------------------------
# Constraints of both levels before routing
# ----------------------------------------------------------------------------
step early-pg signoff_step build/signoff/ci_pg_early \
  signoff/sdd_port_group.toml --early build/sdd_port_group/4_place.odb -j 4
step synth-strip make synth-strip THREADS="$THREADS"
step early-strip signoff_step build/signoff/ci_strip_early \
  signoff/sdd_strip.toml --early build/sdd_strip/synth.v -j 4

# ----------------------------------------------------------------------------
# Function results
# ----------------------------------------------------------------------------
step function-pg wait_for "$function_pg" build/signoff/ci_pg.step
step function-strip wait_for "$function_strip" build/signoff/ci_strip.step

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
