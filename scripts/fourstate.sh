#!/bin/bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# elaborate the RTL to plain Verilog, since Icarus reads only part of it
echo "fourstate: elaborating the RTL"
TMPDIR=/tmp yosys -q -p "read_liberty -lib $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $cells; \
  read_slang $files --top mpt; hierarchy -top mpt; proc; opt_clean; write_verilog -noattr $out/mpt_rtl.v"

# compile with the memories' functional models
echo "fourstate: compiling with Icarus"
iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" tests/cases/fourstate_tb.v tests/cases/fourstate_clock_gate.v \
  "$out/mpt_rtl.v" "$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# run, and pass only on the closing line
echo "fourstate: simulating $*"
vvp -n "$out/sim.vvp" "$@" | tee "$out/sim.log"
grep -q "^fourstate: PASS" "$out/sim.log"
