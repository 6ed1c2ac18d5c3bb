#!/bin/sh
# ============================================================================
# run.sh : build and run the core datapath unit test
# ============================================================================
# Usage: tests/unit/array/run.sh [case ...]   (default: every case)
#
# SIMULATOR, when set, is a command that takes "-f FILES --top TOP +case=DIR"
# and runs the testbench in one step. Without it the testbench is built with
# Verilator. RTL, when set, names another folder of RTL files.
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/array
BUILD=${BUILD:-$ROOT/build/array/unit}
PYTHON=${PYTHON:-python3}
CASES=${*:-"workload overload stopstart limit fast reset sequences replica"}

mkdir -p "$BUILD"
cd "$ROOT"

# File list, with the RTL folder replaced when RTL is set
if [ -n "$RTL" ]; then
  sed "s|^rtl/|$RTL/|" "$HERE/files.f" > "$BUILD/files.f"
else
  cp "$HERE/files.f" "$BUILD/files.f"
fi

# Simulator build
if [ -z "$SIMULATOR" ]; then
  verilator --binary --timing --assert -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_array --Mdir "$BUILD/obj" -o tb_array -f "$BUILD/files.f" \
    > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
fi

# Cases
status=0
for name in $CASES; do
  "$PYTHON" "$HERE/generate.py" "$name" "$BUILD/$name"
  if [ -z "$SIMULATOR" ]; then
    "$BUILD/obj/tb_array" +case="$BUILD/$name" > "$BUILD/$name/run.log" 2>&1 && result=0 || result=1
  else
    $SIMULATOR -f "$BUILD/files.f" --top tb_array +case="$BUILD/$name" > "$BUILD/$name/run.log" 2>&1 && result=0 || result=1
  fi
  if [ $result -ne 0 ]; then
    echo "FAIL $name: simulation stopped"
    grep -i -m 5 "error\|assert" "$BUILD/$name/run.log" || tail -5 "$BUILD/$name/run.log"
    status=1
    continue
  fi
  "$PYTHON" "$HERE/check.py" "$BUILD/$name" || status=1
done
exit $status
