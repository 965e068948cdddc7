#!/bin/bash
# Broken scan chain case
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${MPT_NETLIST:-build/flow/results/ihp-sg13g2/mpt/base/6_final.v}
chains=${MPT_CHAINS:-build/flow/results/ihp-sg13g2/mpt/base/mpt_scan_chains.txt}
out=build/scan/broken
mkdir -p "$out"
rm -f "$out/scan_shift.log"

# Break chains 1, 3 and 5 in copies of the netlist and the definition
python3 tests/cases/scan_broken_chain.py "$netlist" "$chains" "$out" || exit 1

# Shift, which must fail on exactly those chains
MPT_NETLIST=$out/mpt_broken.v MPT_CHAINS=$out/mpt_broken_chains.txt MPT_SCAN_DIR=$out scripts/scan_shift.sh
status=$?
verdict=$(tail -n 1 "$out/scan_shift.log" 2>/dev/null)
if [ "$status" -ne 0 ] && [ "$verdict" = "scan_shift: FAIL, chains 1 3 5" ]; then
  echo "scan_broken_chain: PASS, the scan shift failed on chains 1, 3 and 5 and on no other"
else
  echo "scan_broken_chain: FAIL, expected the scan shift to fail on chains 1, 3 and 5 alone"
  exit 1
fi
