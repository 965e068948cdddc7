#!/bin/bash
# Stepped commits on a weight store that flags rows outside a fetch
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${MPT_CASE_DIR:-build/weight_valid_fault}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rm -rf "$out"
mkdir -p "$out/rtl"

# Flag a row as fetch data whenever the step count is 2 or more, in a copy
# of the RTL, so that a commit or host read also raises weight_data_valid
echo "weight_valid_fault: copying the RTL with weight_data_valid set outside a fetch"
cp $files "$out/rtl/"
sed -i 's/^\( *weight_data_valid <= owner == FETCH\) && \(step >= 5'"'"'d2;\)$/\1 || \2/' \
  "$out/rtl/mpt_weight_store.sv"
if ! grep -q "weight_data_valid <= owner == FETCH || step >= 5'd2;" "$out/rtl/mpt_weight_store.sv"; then
  echo "weight_valid_fault: the weight_data_valid assignment was not found in mpt_weight_store.sv"
  exit 1
fi
copies=""
for file in $files; do
  copies="$copies $out/rtl/$(basename "$file")"
done

# Build the testbench as sign-off does, with the bank model
echo "weight_valid_fault: building the testbench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --Mdir "$out/obj" --top-module mpt_tb -o bench -j 4 \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" tb/bank_macro_model.sv \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/cases/fourstate_clock_gate.v $copies model/mpt_model_pkg.sv tb/mpt_tb.sv > "$out/build.log" 2>&1

# Run the sharing test, which must stop at an error word
echo "weight_valid_fault: running test=sharing"
"$out/obj/bench" +verilator+seed+1 +test=sharing +period_ns=7.518 > "$out/sim.log" 2>&1 || true
grep "BENCH" "$out/sim.log" || true
if grep -q "^BENCH FAIL error word of bin " "$out/sim.log"; then
  echo "weight_valid_fault: the stray weight row was detected"
else
  echo "weight_valid_fault: the stray weight row went undetected"
  exit 1
fi
