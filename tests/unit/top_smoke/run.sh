#!/bin/sh
# Build and run the top-level unit bench
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD="$ROOT/build/unit_top"
CELLS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
TESTS="${TESTS:-burst lanes invalid random stall axi reset_timing reset_traffic}"
SEEDS="${SEEDS:-1 2 3}"

test -f "$CELLS" || { echo "FAIL: clock gate model $CELLS not found"; exit 1; }
mkdir -p "$BUILD"

echo "== build"
verilator --binary --timing --assert -j 4 --threads 1 \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --x-assign unique --x-initial unique \
  --timescale 1ps/1ps --top-module tb_top -Mdir "$BUILD/obj" -o tb_top \
  "$ROOT/rtl/lane/dlf_lane_pkg.sv" \
  "$ROOT/rtl/common/clock_gate.sv" "$ROOT/rtl/common/synchronizer.sv" \
  "$ROOT"/rtl/top/*.sv \
  "$ROOT/tests/unit/top_smoke/dlf_lane.sv" \
  "$ROOT/tests/unit/top_smoke/tb_top.sv" \
  -v "$CELLS" > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; echo "FAIL: build"; exit 1; }

status=0
for seed in $SEEDS; do
  for test in $TESTS; do
    log="$BUILD/$test.$seed.log"
    printf '== %s seed %s: ' "$test" "$seed"
    if timeout 900 "$BUILD/obj/tb_top" +test="$test" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 \
       && grep -q "^PASS $test" "$log"; then
      echo "pass"
    else
      echo "FAIL (see $log)"
      status=1
    fi
    grep -E "FIGURE|^  " "$log" | sed 's/^/   /' || true
  done
done
exit $status
