#!/usr/bin/env python3
# Scan shift bench generator

import re
import sys
from pathlib import Path

HEADER = re.compile(r"chain (\d+) clock (\S+) scan_in scan_in\[(\d+)\] scan_out scan_out\[(\d+)\] length (\d+)$")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_$]*)(\s+)(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
CLOCKS = ("clk", "pclk")


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def quote(name):
    return name.replace("\\", "\\\\").replace('"', '\\"')


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = HEADER.match(line)
        if header:
            index, clock, scan_in, scan_out, length = header.groups()
            if clock not in CLOCKS:
                fail(f"{path}:{number}: chain {index} is on '{clock}', not on clk or pclk")
            chains.append({"index": int(index), "clock": clock, "in": int(scan_in), "out": int(scan_out),
                           "length": int(length), "flops": []})
        elif line.startswith("  ") and len(line.split()) == 1 and chains:
            chains[-1]["flops"].append(unescape(line.strip()))
        elif line.strip():
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        fail(f"{path} defines no chain")
    return chains


def read_cell_ports(model_path, cell):
    text = Path(model_path).read_text()
    module = re.search(rf"^module {cell}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"no model of {cell} in {model_path}")
    ports = [port.strip() for port in module.group(1).split(",")]
    outputs = []
    for names in re.findall(r"^\s*output\s+([^;]*);", module.group(2), re.M):
        outputs += [name.strip() for name in names.split(",")]
    return ports, outputs


def main():
    netlist_path, chains_path, model_path, out_dir = sys.argv[1:5]
    out = Path(out_dir)
    chains = read_chains(chains_path)

    # Check the definition itself
    positions = {}
    for chain in chains:
        print(f"scan_shift: chain {chain['index']} on {chain['clock']}, scan_in[{chain['in']}] to "
              f"scan_out[{chain['out']}], length {chain['length']}")
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {chain['index']} states length {chain['length']} but lists {len(chain['flops'])} flops")
        for position, name in enumerate(chain["flops"]):
            if name in positions:
                fail(f"{name} is listed twice, in chains {positions[name][0]} and {chain['index']}")
            positions[name] = (chain["index"], position)
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        fail("chains are not numbered 0, 1, 2 and on in their order")
    for key in ("in", "out"):
        ports = [chain[key] for chain in chains]
        if len(set(ports)) != len(ports) or max(ports) > 7:
            fail(f"scan_{key} ports {ports} are repeated or beyond the 8 scan ports")

    # Read the netlist and put a delay on every flop's outputs
    cells = {}
    tokens = {}
    flop_types = set()
    lines = []
    for line in Path(netlist_path).read_text().splitlines(keepends=True):
        instance = INSTANCE.match(line)
        if instance and instance.group(2) not in KEYWORDS:
            indent, cell, space, token = instance.groups()
            name = unescape(token[1:-1] if token.startswith("\\") else token)
            cells[name] = cell
            tokens[name] = token
            if re.match(r"sg13g2_s?df", cell):
                flop_types.add(cell)
                line = indent + cell + "_delayed" + space + line[len(indent) + len(cell) + len(space):]
        lines.append(line)
    if not cells:
        fail(f"no cell instance found in {netlist_path}")
    (out / "mpt_delayed.v").write_text("".join(lines))

    # Check every flop against the chains
    flops = [name for name, cell in cells.items() if re.match(r"sg13g2_s?df", cell)]
    outside = [name for name in flops if name not in positions]
    for name in outside[:10]:
        print(f"scan_shift: flop {name} ({cells[name]}) is in no chain")
    if outside:
        fail(f"{len(outside)} of {len(flops)} flops of the netlist are in no chain")
    for name, (index, position) in positions.items():
        if name not in cells:
            fail(f"chain {index} position {position}: {name} is not in the netlist")
        if not cells[name].startswith("sg13g2_sdf"):
            fail(f"chain {index} position {position}: {name} is a {cells[name]}, not a scan flop")
    print(f"scan_shift: {len(flops)} flops in {len(chains)} chains, all listed in the netlist")

    # Write the delayed flop models
    # Each wraps the kit's model and delays its outputs by 0.1 ns. The kit's
    # models have no delays, so under Icarus a flop further down the clock tree
    # would take its neighbour's new value in the same time step. SDF through
    # -gspecify gives the same result but ran four times slower.
    wrappers = ["`timescale 1ns/10ps\n"]
    for cell in sorted(flop_types):
        ports, outputs = read_cell_ports(model_path, cell)
        inputs = [port for port in ports if port not in outputs]
        connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in ports)
        wrappers.append(f"\nmodule {cell}_delayed ({', '.join(ports)});\n")
        wrappers.append(f"  output {', '.join(outputs)};\n")
        wrappers.append(f"  input {', '.join(inputs)};\n")
        wrappers.append(f"  wire {', '.join(port + '_cell' for port in outputs)};\n\n")
        wrappers.append(f"  {cell} flop ({connections});\n")
        for port in outputs:
            wrappers.append(f"  assign #0.1 {port} = {port}_cell;\n")
        wrappers.append("endmodule\n")
    (out / "scan_flops.v").write_text("".join(wrappers))

    # Write the chain tables for the testbench
    longest = max(chain["length"] for chain in chains)
    bench = [f"localparam integer CHAINS = {len(chains)};\n",
             f"localparam integer MAX_LENGTH = {longest};\n\n"]
    for function, key in (("chain_length", "length"), ("chain_in", "in"), ("chain_out", "out")):
        bench.append(f"function automatic integer {function}(input integer chain);\n  case (chain)\n")
        bench += [f"    {number}: {function} = {chain[key]};\n" for number, chain in enumerate(chains)]
        bench.append(f"    default: {function} = 0;\n  endcase\nendfunction\n\n")
    bench.append("function automatic integer chain_on_pclk(input integer chain);\n  case (chain)\n")
    bench += [f"    {number}: chain_on_pclk = {int(chain['clock'] == 'pclk')};\n" for number, chain in enumerate(chains)]
    bench.append("    default: chain_on_pclk = 0;\n  endcase\nendfunction\n\n")
    bench.append("function automatic string flop_name(input integer chain, input integer position);\n"
                 "  flop_name = \"\";\n  case (chain)\n")
    for number, chain in enumerate(chains):
        bench.append(f"    {number}:\n      case (position)\n")
        bench += [f"        {position}: flop_name = \"{quote(name)}\";\n" for position, name in enumerate(chain["flops"])]
        bench.append("      endcase\n")
    bench.append("  endcase\nendfunction\n\n")
    bench.append("task automatic sample_chain(input integer chain, output reg [MAX_LENGTH-1:0] state);\n"
                 "  state = 0;\n  case (chain)\n")
    for number, chain in enumerate(chains):
        bench.append(f"    {number}: begin\n")
        for position, name in enumerate(chain["flops"]):
            token = tokens[name]
            bench.append(f"      state[{position}] = dut.{token}{'' if token.endswith(' ') else ' '}.Q;\n")
        bench.append("    end\n")
    bench.append("  endcase\nendtask\n")
    (out / "scan_chains.svh").write_text("".join(bench))

    # List the memory models that the netlist needs
    macros = sorted({cell for cell in cells.values() if not cell.startswith("sg13g2_")})
    (out / "macros.txt").write_text("".join(macro + "\n" for macro in macros))


if __name__ == "__main__":
    main()
