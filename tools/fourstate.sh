#!/usr/bin/env bash
# ============================================================================
# fourstate.sh : four-state simulation hook for the project's own checks
# ============================================================================
# tools/fourstate.sh FILES.f TOP LOG [netlist] [+plusargs...]
# Runs the file list from an unknown start. A netlist runs without its
# cells' specify blocks. Only exit status 0 with the testbench's PASS line
# passes.
set -uo pipefail

files=$1
top=$2
log=$3
shift 3
options=()
if [ "${1:-}" = netlist ]; then
  options+=(-nospecify)
  shift
fi

if [ ! -f "$files" ]; then
  echo "FAIL $top: file list $files is missing"
  exit 2
fi
mkdir -p "$(dirname "$log")"

poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads 4 "${options[@]}" "$@" > "$log" 2>&1
status=$?
grep -E '^(MISS|PASS|FAIL|resets|values|unknown|chain|shifting)' "$log" | head -n 60
# A testbench that judged and failed prints its FAIL line; any other end is
# a simulation that could not run.
if [ $status -ne 0 ]; then
  grep -E '^(ERROR|poppy: error)' "$log" | tail -n 6
  echo "FAIL $top: the simulator ended with status $status, log in $log"
  if grep -q '^FAIL ' "$log"; then
    exit 1
  fi
  exit 2
fi
if ! grep -q '^PASS ' "$log"; then
  tail -n 6 "$log"
  echo "FAIL $top: no PASS line in $log"
  exit 2
fi
