#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff.sh  Sign-off runs and own checks on both built levels
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
failures=()

# ------------------------------- Steps -------------------------------------

step() {
  local name=$1
  shift
  echo "== $name: $*"
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  tail -n 1 "$out/$name.log"
  if [ $status -ne 0 ]; then
    failures+=("$name")
  fi
}

# The partition first: the top's check of levels reads its run. The top's
# gate-level runs take the partition's final netlist.
part_model=(-D part_model=build/signoff/swa_part/layout/final.v)
step swa_part       signoff run signoff/swa_part.toml --out "$out/swa_part"
step swa_top        signoff run signoff/swa_top.toml "${part_model[@]}" --out "$out/swa_top"

# Shift with random data, for power and IR only
step swa_part_shift signoff run signoff/swa_part_shift.toml --only power,ir --out "$out/swa_part_shift"
step swa_top_shift  signoff run signoff/swa_top_shift.toml "${part_model[@]}" --only power,ir --out "$out/swa_top_shift"

# ------------------------------- Own checks --------------------------------

step checks         make checks
step checks-bad     make checks-bad
step scan-sim       make scan-sim
step scan-sim-bad   make scan-sim-bad
step xcheck         make xcheck
step xcheck-bad     make xcheck-bad

# ------------------------------- Result ------------------------------------

if [ ${#failures[@]} -ne 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
  exit 1
fi
echo "signoff: every step passed"
