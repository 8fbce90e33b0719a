#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh  Checks run at every landing
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# ------------------------------- Helpers -----------------------------------

# A step passes on exit status 0 and, where given, a required last line.
record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (see $out/$name.log)"
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
  fi
}

verdict_is() {
  local log=$1 wanted=$2
  tail -n 1 "$log" | grep -Eq "^SIGNOFF $wanted"
}

run_signoff() {
  local name=$1 wanted=$2
  shift 2
  signoff run "$@" >"$out/$name.log" 2>&1
  local status=$?
  if [ $status -le 1 ] && verdict_is "$out/$name.log" "$wanted"; then
    return 0
  fi
  return 1
}

# ------------------------------- Function ----------------------------------

signoff lock >"$out/lock.log" 2>&1
record lock $?

python3 model/test_model.py >"$out/model.log" 2>&1
record model $?

python3 flow/shift_configs.py --check >"$out/shift-configs.log" 2>&1
record shift-configs $?

# The two levels share the bench, so their function checks run side by side.
run_signoff swa_part-function "(PARTIAL|OPEN)" signoff/swa_part.toml --only lock,design,bench,coverage,mutants --out "$out/swa_part-function" &
part_function=$!
run_signoff swa_top-function "(PARTIAL|OPEN)" signoff/swa_top.toml --only lock,design,bench,coverage,mutants --out "$out/swa_top-function" &
top_function=$!

# ------------------------------- Partition flow ----------------------------

make ci-flow THREADS=8 >"$out/swa_part-flow.log" 2>&1
record swa_part-flow $?

make check-floorplan-bad >"$out/floorplan-bad.log" 2>&1
record floorplan-bad $?

run_signoff swa_part-early "PARTIAL" signoff/swa_part.toml --early build/swa_part/3_1_gplace.odb --out "$out/swa_part-early"
record swa_part-early $?

# ------------------------------- Top constraints ---------------------------

# The partition is a black box from its RTL ports here, so the top's
# synthesis needs none of the partition's views.
make swa_top-synth THREADS=4 EXTRA_LIBS= EXTRA_LEFS= >"$out/swa_top-synth.log" 2>&1
record swa_top-synth $?

run_signoff swa_top-early "PARTIAL" signoff/swa_top.toml --early build/swa_top/1_synth.v --out "$out/swa_top-early"
record swa_top-early $?

# ------------------------------- Unknown values ----------------------------

make xcheck >"$out/xcheck.log" 2>&1
record xcheck $?

make xcheck-bad >"$out/xcheck-bad.log" 2>&1
record xcheck-bad $?

# ------------------------------- Results -----------------------------------

wait $part_function
record swa_part-function $?
wait $top_function
record swa_top-function $?

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
