#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff.sh  Top build, sign-off runs and own checks after the partition
# ---------------------------------------------------------------------------
# Called by `make signoff` once the partition is built. The partition's
# sign-off runs while the top is built, and the top's sign-off, its shift
# run and the simulations run side by side, so that a clean run fits in a
# working day. Every step runs, and the script fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff

# RELEASE=1 runs both levels' sign-off with the release bars (--release),
# under which nothing may stand open. The shift runs judge power and IR
# only, which --release does not allow, so they stay as they are. A
# release run compares its figures with runs/signoff.csv and may not
# write them: they are recorded by a run of their own.
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi
mkdir -p "$out"
rm -f "$out"/*.status

# ------------------------------- Machine -----------------------------------

# Builds of one commit are compared by their stage hashes, so each run
# keeps the processor and the tool versions that made it.
{
  echo "date     $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  echo "commit   $(git rev-parse HEAD 2>/dev/null)"
  echo "threads  $threads"
  lscpu | grep -E '^(Model name|CPU family|Model|Thread\(s\) per core|Core\(s\) per socket|Socket\(s\)|CPU\(s\)):'
  echo "flags    $(grep -m 1 -o -w -E 'avx512[a-z]*|avx2|fma|sse4_2' /proc/cpuinfo | sort -u | tr '\n' ' ')"
  echo "openroad $(openroad -version 2>&1 | head -n 1)"
  echo "yosys    $(yosys -V 2>&1 | head -n 1)"
  echo "signoff  $(signoff --version 2>&1 | head -n 1)"
} >"$out/machine.txt"

# ------------------------------- Steps -------------------------------------

# A step's log goes to build/signoff/NAME.log, its exit status to
# NAME.status, and its last line to the console.
step() {
  local name=$1
  shift
  echo "== $(date +%H:%M) start $name: $*"
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  echo "$status" >"$out/$name.status"
  echo "== $(date +%H:%M) end $name ($status): $(tail -n 1 "$out/$name.log")"
}

# The top's gate-level runs take the partition's final netlist, which its
# sign-off run writes.
part_model=(-D part_model=build/signoff/swa_part/layout/final.v)

# ------------------------------- Partition, and the top's build ------------

(
  step swa_part       signoff run signoff/swa_part.toml -j 6 "${release[@]}" --out "$out/swa_part"
  # Shift with random data, for power and IR only
  step swa_part_shift signoff run signoff/swa_part_shift.toml -j 6 --only power,ir --out "$out/swa_part_shift"
) &
step swa_top_build make --no-print-directory swa_top THREADS="$threads"
wait

# ------------------------------- Top, shift and simulations ----------------

# The top's check of levels reads the partition's run, finished above. The
# own layout checks read the top's sign-off run. The top's design rule
# check is most of its run and takes 12 jobs: the shift run and the
# simulations end within its first half hour.
if [ "$(cat "$out/swa_top_build.status")" = 0 ]; then
  (
    step swa_top     signoff run signoff/swa_top.toml -j 12 "${release[@]}" "${part_model[@]}" --out "$out/swa_top"
    step checks      make checks
    step checks-bad  make checks-bad
  ) &
  (
    step swa_top_shift signoff run signoff/swa_top_shift.toml -j 2 "${part_model[@]}" --only power,ir --out "$out/swa_top_shift"
  ) &
  (
    step scan-sim     make scan-sim
    step scan-sim-bad make scan-sim-bad
    step xcheck       make xcheck
    step xcheck-bad   make xcheck-bad
  ) &
  wait
fi

# ------------------------------- Result ------------------------------------

failures=()
for name in swa_part swa_part_shift swa_top_build swa_top checks checks-bad swa_top_shift \
            scan-sim scan-sim-bad xcheck xcheck-bad; do
  if [ ! -f "$out/$name.status" ]; then
    failures+=("$name (not run)")
  elif [ "$(cat "$out/$name.status")" != 0 ]; then
    failures+=("$name")
  fi
done
if [ ${#failures[@]} -ne 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
  exit 1
fi
echo "signoff: every step passed"
