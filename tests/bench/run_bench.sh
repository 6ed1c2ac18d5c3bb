#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench and run its runs
# ============================================================================
set -euo pipefail

root=$(git rev-parse --show-toplevel 2>/dev/null || pwd)
cd "$root"
out=build/bench
mkdir -p "$out/logs"

# Files and runs from design.json; BENCH_RTL replaces the design files
read_json() {
  python3 -c "import json,sys; d=json.load(open('design.json')); $1"
}
rtl=${BENCH_RTL:-$(read_json "print(' '.join(d['files']))")}
bench=$(read_json "print(' '.join(d['bench']['files']))")
includes=$(read_json "print(' '.join('-I'+i for i in d['bench']['inc']))")
period=$(read_json "print(d['clocks'][0]['period_ns'])")

# Build, unless BENCH_NO_BUILD is set; BENCH_FLAGS adds simulator options
if [ -z "${BENCH_NO_BUILD:-}" ]; then
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  ${BENCH_FLAGS:-} --top-module cse_tb $includes --build-jobs 4 -Mdir "$out/obj" -o cse_tb \
  $rtl tb/macros/*.v tb/cells/*.v $bench > "$out/logs/build.log" 2>&1 || {
  tail -40 "$out/logs/build.log"
  echo "build failed, see $out/logs/build.log"
  exit 1
}
fi

# Runs: the arguments, or every run of design.json
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(read_json "print('\n'.join(p.lstrip('+').replace(' +', ' ') for p in d['bench']['plusargs']))")
fi
# One run: its log, then a line with its time and verdict.
one_run() {
  local run=$1 args=() word name start seconds verdict last figure
  for word in $run; do
    args+=("+${word#+}")
  done
  name=$(echo "$run" | tr -d '+' | tr ' /' ',_')
  start=$(date +%s.%N)
  "$out/obj/cse_tb" "${args[@]}" "+period_ns=$period" > "$out/logs/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/logs/$name.log" | tail -1 || true)
  last=$(grep -v "^- " "$out/logs/$name.log" | tail -1)
  figure=$(grep "^FIGURE" "$out/logs/$name.log" || true)
  printf "%-36s %6.1f s  %s %s\n" "$name" "$seconds" "${verdict:-no verdict: $last}" "$figure"
}
export -f one_run
export out period

# BENCH_JOBS runs go side by side (default 1).
printf "%s\n" "${runs[@]}" | xargs -P "${BENCH_JOBS:-1}" -I{} bash -c 'one_run "$@"' _ {} | tee "$out/logs/summary.txt"
! grep -qv "BENCH PASS" "$out/logs/summary.txt"
