#!/bin/sh
# ============================================================================
# run.sh : build and run the control unit tests
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD:-$root/build}/control/unit
mkdir -p "$work"

python3 "$root/tests/unit/control/generate.py" "$work"

verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-LATCH \
  --assert --top-module tb_control -Mdir "$work/obj" \
  "$root/tests/unit/control/tb_control.sv" \
  -y "$root/rtl" -y "$root/tb/macros" -y "$root/tb/cells" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }

scenarios="ring resets short_resets fairness sequences combining hold measure alternation eviction
  eviction_phase threshold turn turn_far turn_once turn_moving"
for name in $scenarios; do
  "$work/obj/Vtb_control" +commands="$work/$name.txt" +log="$work/$name.log" > "$work/$name.out" 2>&1 \
    || echo "simulation of $name ended with an error"
done

python3 "$root/tests/unit/control/check.py" "$work" $scenarios fairness:fairness_metric \
  sequences:sequences_shared
