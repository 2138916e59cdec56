#!/bin/sh
# Backpressure fill check on its own
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$ROOT"
BUILD="$ROOT/build/bench-fill"
CASES=tests/cases/bench-fill/
CELLS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The top's bench takes about 6 GB to compile, so the build waits for the lock on large jobs.
LOCK="${BIG_JOB_LOCK:-$ROOT/build/.bigjob.lock}"

test -f "$CELLS" || { echo "FAIL: clock gate model $CELLS not found"; exit 1; }
mkdir -p "$BUILD"

# Build the top-level testbench, unless a build is newer than every source
SOURCES="$(python3 scripts/design_files.py designs/dlf_top.json) $(ls rtl/macros/*.sv) tb/dlf_tb.sv"
if [ -x "$BUILD/obj/bench" ] && [ -z "$(find $SOURCES -newer "$BUILD/obj/bench")" ]; then
  echo "== build: $BUILD/obj/bench is up to date"
else
  echo "== build"
  flock "$LOCK" verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Wno-SPECIFYIGN --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module dlf_tb -Mdir "$BUILD/obj" -o bench \
    $SOURCES -v "$CELLS" > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; echo "FAIL: build"; exit 1; }
fi

# Run one case and print its fill lines
run_case() {
  log="$BUILD/$1.log"
  timeout 600 "$BUILD/obj/bench" +test="$1" +cases="$CASES" +period_ns=0.724 > "$log" 2>&1 || true
  grep -E "holds .* behind|fill of lane|left ahead|BENCH" "$log" | sed 's/^/   /'
}

status=0

# The fill as the backpressure run makes it must pass.
echo "== fill_reached: must pass"
run_case fill_reached
if grep -q "^BENCH PASS" "$BUILD/fill_reached.log" && ! grep -q "BENCH FAIL" "$BUILD/fill_reached.log"; then
  echo "fill_reached passed"
else
  echo "FAIL: fill_reached did not pass (see $BUILD/fill_reached.log)"
  status=1
fi

# With one neighbour parked, an entry of the lane waits in the skid register, so its FIFO holds seven.
echo "== fill_one_neighbour: must fail its fill check"
run_case fill_one_neighbour
for pattern in "lane 3 holds 8 updates behind 1 of other lanes, where 8 behind 2 were required" \
    "lane 3 holds 8 measurements behind 1 of other lanes, where 8 behind 2 were required" \
    "left ahead of the entries of other lanes" "BENCH FAIL"; do
  if ! grep -q "$pattern" "$BUILD/fill_one_neighbour.log"; then
    echo "FAIL: fill_one_neighbour lacks '$pattern' (see $BUILD/fill_one_neighbour.log)"
    status=1
  fi
done

# Judged before the last beats can have reached the collector, the fill proves nothing.
echo "== fill_judged_early: must fail its fill check"
run_case fill_judged_early
for pattern in "ERROR .* fill of lane 3 judged [0-9]* edges after the last beat, before the [0-9]* edges" "BENCH FAIL"; do
  if ! grep -q "$pattern" "$BUILD/fill_judged_early.log"; then
    echo "FAIL: fill_judged_early lacks '$pattern' (see $BUILD/fill_judged_early.log)"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "bench-fill: passed, and both altered fills failed as they must"
else
  echo "bench-fill: FAILED"
fi
exit $status
