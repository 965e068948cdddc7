#!/bin/bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${MPT_NETLIST:-build/flow/results/ihp-sg13g2/mpt/base/6_final.v}
chains=${MPT_CHAINS:-build/flow/results/ihp-sg13g2/mpt/base/mpt_scan_chains.txt}
out=${MPT_SCAN_DIR:-build/scan}
stdcell=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

# Check the tools
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# Icarus 12 leaves the kit models' delayed_* nets undriven, so every flop
# would stay unknown. Version 13 connects them to the pins.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus $version is too old for the kit's models, 13 or later is needed"

# Check the inputs
for file in "$netlist" "$chains" "$stdcell/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out"

# Check the chains against the netlist and write the bench tables
echo "scan_shift: reading $chains and $netlist"
python3 scripts/scan_shift_bench.py "$netlist" "$chains" "$stdcell/sg13g2_stdcell.v" "$out" ||
  fail "the bench could not be built from the chains and the netlist"

# Find the memory models
memories=()
while read -r macro; do
  [ -f "$sram/$macro.v" ] || fail "no model of $macro in $sram"
  memories+=("$sram/$macro.v")
done < "$out/macros.txt"

# Compile with the kit's models
# Icarus is used because it keeps four states, so a scan path that is open or
# unknown reaches scan_out as X. Verilator would give it a random level.
echo "scan_shift: compiling with Icarus"
iverilog -g2012 -DFUNCTIONAL -I "$out" -s scan_shift_tb -o "$out/scan_shift.vvp" \
    scripts/scan_shift_tb.sv "$out/mpt_delayed.v" "$out/scan_flops.v" \
    "$stdcell/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v" "${memories[@]}" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$out/compile.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  fail "Icarus could not compile the netlist (see $out/compile.log)"
}

# Shift, and give the verdict after the run time
echo "scan_shift: simulating"
timeout 1800 vvp -n "$out/scan_shift.vvp" | tee "$out/scan_shift.log" | grep -Ev "^scan_shift: (PASS|FAIL),"
status=${PIPESTATUS[0]}
verdict=$(tail -n 1 "$out/scan_shift.log")
echo "scan_shift: $((SECONDS - start)) s in all"
case "$verdict" in
  "scan_shift: PASS,"*)
    [ "$status" -eq 0 ] || fail "vvp ended with exit status $status"
    echo "$verdict" ;;
  "scan_shift: FAIL,"*) echo "$verdict"; exit 1 ;;
  *) fail "the simulation ended without a verdict (exit status $status)" ;;
esac
