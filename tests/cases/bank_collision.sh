#!/bin/bash
# Same-row monitor on a crossbar that grants colliding reads
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${MPT_CASE_DIR:-build/bank_collision}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rm -rf "$out"
mkdir -p "$out/rtl"

# Hold eval_clear of bank 3 at 1 in a copy of the RTL, as the surviving
# mutant of the mutant check does
echo "bank_collision: copying the RTL with eval_clear[3] held at 1"
cp $files "$out/rtl/"
sed -i 's/^\( *\)\(eval_clear\[bank\] = .*;\)$/\1\2\n\1if (bank == 3) eval_clear[bank] = 1'"'"'b1;/' \
  "$out/rtl/mpt_crossbar.sv"
if ! grep -q "if (bank == 3) eval_clear\[bank\] = 1'b1;" "$out/rtl/mpt_crossbar.sv"; then
  echo "bank_collision: the eval_clear assignment was not found in mpt_crossbar.sv"
  exit 1
fi
copies=""
for file in $files; do
  copies="$copies $out/rtl/$(basename "$file")"
done

# Build without assertions, so that the bank wrapper's own check is off
echo "bank_collision: building the testbench without assertions"
verilator --binary --timing --timescale 1ns/1ps --no-assert -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --Mdir "$out/obj" --top-module mpt_tb -o bench -j 4 \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" tb/bank_macro_model.sv \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/cases/fourstate_clock_gate.v $copies model/mpt_model_pkg.sv tb/mpt_tb.sv > "$out/build.log" 2>&1

# Run the evaluation test, which must stop at the monitor
echo "bank_collision: running test=eval"
"$out/obj/bench" +test=eval +period_ns=7.518 > "$out/sim.log" 2>&1 || true
grep "BENCH" "$out/sim.log" || true
if grep -q "^BENCH FAIL .*u_ram: port A and port B access row" "$out/sim.log"; then
  echo "bank_collision: the same-row read was detected"
else
  echo "bank_collision: the same-row read went undetected"
  exit 1
fi
