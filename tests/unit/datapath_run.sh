#!/bin/bash
# Datapath unit bench run

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit
vectors=${VECTORS:-2000}
seed=${SEED:-1}
cd "$root"
package=rtl/lane/dlf_lane_pkg.sv

# take another array size from a copy of the lane package
if [ -n "${MULTIPLIERS:-}" ]; then
  out=$out/m$MULTIPLIERS
  mkdir -p "$out"
  sed -E "s/(localparam int MULTIPLIERS = )[0-9]+;/\1$MULTIPLIERS;/" $package > "$out/dlf_lane_pkg.sv"
  package=$out/dlf_lane_pkg.sv
  grep -q "MULTIPLIERS = $MULTIPLIERS;" "$package"
fi
mkdir -p "$out"

# generate the cases from the reference model
python3 tests/unit/gen_datapath_cases.py --out "$out" --vectors "$vectors" --seed "$seed"
count=$(cat "$out/datapath_count.txt")

# build the bench
echo "datapath_run: building the bench"
verilator --binary --timing -j 4 -Wno-fatal --top-module datapath_tb -Mdir "$out/datapath_obj" \
  "$package" \
  rtl/lane/dlf_datapath_pkg.sv \
  rtl/lane/dlf_booth_encode.sv \
  rtl/lane/dlf_booth_rows.sv \
  rtl/lane/dlf_csa_tree.sv \
  rtl/lane/dlf_row_register.sv \
  rtl/lane/dlf_mul_array.sv \
  rtl/lane/dlf_operands.sv \
  rtl/lane/dlf_divider_step.sv \
  rtl/lane/dlf_gain_term.sv \
  rtl/lane/dlf_divider.sv \
  rtl/lane/dlf_sat_pair.sv \
  rtl/lane/dlf_loop_filter.sv \
  rtl/lane/dlf_slope.sv \
  rtl/lane/dlf_datapath.sv \
  tests/unit/datapath_tb.sv > "$out/datapath_build.log" 2>&1 || { tail -40 "$out/datapath_build.log"; exit 1; }

# run it and require its pass line
echo "datapath_run: running $count vectors"
"$out/datapath_obj/Vdatapath_tb" +vectors="$count" \
  +stimulus="$out/datapath_stimulus.hex" +expected="$out/datapath_expected.hex" | tee "$out/datapath_run.log"
grep -q "^datapath_tb: PASS" "$out/datapath_run.log"
