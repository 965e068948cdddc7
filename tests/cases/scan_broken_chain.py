#!/usr/bin/env python3
# Broken scan chains

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


netlist_path, chains_path, out_dir = sys.argv[1:4]
out = Path(out_dir)
definition = Path(chains_path).read_text().splitlines(keepends=True)
lines = Path(netlist_path).read_text().splitlines(keepends=True)

# Index the chains and the netlist
chains = []
for number, line in enumerate(definition):
    if line.startswith("chain "):
        chains.append([])
    elif line.startswith("  ") and chains:
        chains[-1].append((unescape(line.strip()), number))
starts = {}
for number, line in enumerate(lines):
    instance = INSTANCE.match(line)
    if instance:
        token = instance.group(2)
        starts[unescape(token[1:-1] if token.startswith("\\") else token)] = number


def scan_input(name):
    number = starts[name]
    while ".SCD(" not in lines[number]:
        if lines[number].rstrip().endswith(");"):
            sys.exit(f"scan_broken_chain: {name} has no SCD pin")
        number += 1
    return number, re.search(r"\.SCD\(([^)]*)\)", lines[number]).group(1)


# Bypass one flop of chain 3
position = len(chains[3]) // 2
bypassed = chains[3][position][0]
follower = chains[3][position + 1][0]
_, net = scan_input(bypassed)
number, _ = scan_input(follower)
lines[number] = re.sub(r"\.SCD\([^)]*\)", lambda match: f".SCD({net})", lines[number])
print(f"scan_broken_chain: chain 3, flop {position + 1} ({follower}) now takes the scan input of flop {position}")

# Leave one scan input of chain 1 open
position = len(chains[1]) // 4
opened = chains[1][position][0]
number, _ = scan_input(opened)
lines[number] = re.sub(r"\.SCD\([^)]*\)", ".SCD()", lines[number])
print(f"scan_broken_chain: chain 1, flop {position} ({opened}) has its scan input open")

# Swap two neighbours of chain 5 in the definition alone
position = len(chains[5]) // 3
first = chains[5][position][1]
second = chains[5][position + 1][1]
definition[first], definition[second] = definition[second], definition[first]
print(f"scan_broken_chain: chain 5, flops {position} and {position + 1} swapped in the chain definition")

(out / "mpt_broken.v").write_text("".join(lines))
(out / "mpt_broken_chains.txt").write_text("".join(definition))
