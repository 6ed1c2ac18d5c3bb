#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the chain unit test
# ============================================================================
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${BUILD:-$root/build}/chain/unit"
seed="${SEED:-11}"

mkdir -p "$work"

python3 "$here/gen.py" --out "$work/cases" --seed "$seed"

verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-LATCH \
  --top-module chain_tb -Mdir "$work/obj" -o chain_tb \
  "$here/chain_tb.sv" \
  "$root/rtl/cse_clkgen.v" "$root/rtl/cse_clock_mux.v" "$root/rtl/cse_reset_sync.v" \
  "$root/rtl/cse_test_mux.v" "$root/tb/cells/INVx1_ASAP7_75t_L.v" "$root/tb/cells/AO22x1_ASAP7_75t_L.v" \
  "$root/tb/cells/NAND2x2_ASAP7_75t_SL.v" \
  "$root/rtl/cse_sync.v" "$root/rtl/cse_clock_gate.v" "$root/rtl/cse_sram_128x64.v" \
  "$root/rtl/cse_estimator.v" "$root/rtl/cse_cordic.v" "$root/rtl/cse_transform.v" \
  "$root/rtl/cse_twiddle.v" "$root/rtl/cse_sss.v" \
  "$root/tb/macros/fakeram7_128x64.v" "$root/tb/cells/ICGx1_ASAP7_75t_L.v" \
  > "$work/verilator.log" 2>&1 || { cat "$work/verilator.log"; echo "0 passed, 1 failed"; exit 1; }

(cd "$work/cases" && "$work/obj/chain_tb" +out="$work/chain_tb.out" +verilator+seed+"$seed") \
  > "$work/sim.log" 2>&1 || { tail -20 "$work/sim.log"; echo "0 passed, 1 failed"; exit 1; }

# The estimator's assertion must stop a run with an admission into a busy chain
if (cd "$work/cases" && "$work/obj/chain_tb" +out="$work/bad.out" +bad_admission) > "$work/bad.log" 2>&1 \
  || ! grep -q "cse_estimator" "$work/bad.log"; then
  echo "an admission into a busy chain was not reported"
  echo "0 passed, 1 failed"
  exit 1
fi

# The comparison must reject an output with one derotated sample changed
python3 - "$work/chain_tb.out" "$work/corrupted.out" <<'FLIP'
import sys
lines = open(sys.argv[1]).read().splitlines()
index = next(i for i, line in enumerate(lines) if line.startswith("D 0 5 "))
kind, symbol, sample, word = lines[index].split()
lines[index] = f"{kind} {symbol} {sample} {int(word, 16) ^ 1:016x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
FLIP
if cmp -s "$work/chain_tb.out" "$work/corrupted.out" \
  || python3 "$here/check.py" --out "$work/corrupted.out" --cases "$work/cases" > "$work/corrupted.log" 2>&1; then
  echo "check.py accepted a corrupted output"
  echo "0 passed, 1 failed"
  exit 1
fi

python3 "$here/check.py" --out "$work/chain_tb.out" --cases "$work/cases"
