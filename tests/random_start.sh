#!/bin/sh
# Testbench runs from random start states
set -e

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD="$ROOT/build/random_start"
CELLS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
RUNS="${RUNS:-reset_core reset_reg reset_both workload}"
SEEDS="${SEEDS:-1 2 3}"

test -f "$CELLS" || { echo "FAIL: clock gate model $CELLS not found"; exit 1; }
mkdir -p "$BUILD"
cd "$ROOT"

# Build the bench with every register and memory bit random at time zero
echo "random_start: building"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module dlf_tb -Mdir "$BUILD/obj" -o dlf_tb \
  $(python3 scripts/design_files.py designs/dlf_top.json) rtl/macros/*.sv tb/dlf_tb.sv \
  -v "$CELLS" > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; echo "FAIL: build"; exit 1; }

# Run each reset run from several random starts; the bench's last line before the
# simulator's own report must be BENCH PASS, with no failure or error anywhere
status=0
for seed in $SEEDS; do
  for run in $RUNS; do
    log="$BUILD/$run.$seed.log"
    if timeout 300 "$BUILD/obj/dlf_tb" +test="$run" +verilator+seed+"$seed" +verilator+rand+reset+2 \
        +period_ns=0.724 > "$log" 2>&1 \
        && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      echo "random_start: $run seed $seed passed"
    else
      echo "random_start: $run seed $seed FAILED"
      tail -n 5 "$log"
      status=1
    fi
  done
done
exit $status
