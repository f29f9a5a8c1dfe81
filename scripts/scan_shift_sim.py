#!/usr/bin/env python3
"""Scan shift simulation of a routed partition netlist.

Traces every scan chain in the netlist from its scan_in port to its scan_out
port, then simulates the netlist with the platform's cell models in shift mode
(scan_en = 1, test_mode = 1), shifting a random pattern into every chain at once,
and checks that each scan_out gives back its pattern after the chain's length,
inverted once for each inversion along the chain.
"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

BUFFER = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"{path}: no module")
    name, body = module.group(1), module.group(3)

    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for port in names.split(","):
            ports.append((direction, width or "", clean(port)))

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        cell, inst, connections = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            pins[pin] = clean(net)
        instances[inst] = (cell, pins)
    assigns = [(clean(a), clean(b)) for a, b in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M)]
    return name, ports, instances, assigns, text


def trace_chains(instances, assigns, chain_count):
    loads = {}
    for inst, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or net.startswith("{"):
                continue
            loads.setdefault(net, []).append((inst, cell, pin))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)

    chains = []
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        ended = False
        visited = set()
        while not ended:
            # Breadth-first through buffers and inverters to the next SI pin or scan_out.
            frontier = [(net, 0)]
            found = None
            seen = {net}
            while frontier and found is None:
                next_frontier = []
                for current, parity in frontier:
                    if current == f"scan_out[{chain}]":
                        found = ("end", None, parity)
                        break
                    for alias in aliases.get(current, []):
                        if alias not in seen:
                            seen.add(alias)
                            next_frontier.append((alias, parity))
                    for inst, cell, pin in loads.get(current, []):
                        if pin == "SI" and cell.startswith("SDFH"):
                            found = ("flop", inst, parity)
                            break
                        if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                            output = instances[inst][1].get("Y")
                            if output and output not in seen:
                                seen.add(output)
                                next_frontier.append((output, parity ^ bool(INVERTER.match(cell))))
                    if found:
                        break
                frontier = next_frontier
            if found is None:
                raise SystemExit(f"chain {chain}: the trace stops at net {net} after {len(flops)} flops")
            kind, inst, parity = found
            inversions += parity
            if kind == "end":
                ended = True
                break
            if inst in visited:
                raise SystemExit(f"chain {chain}: loops at {inst}")
            visited.add(inst)
            flops.append(inst)
            inversions += 1
            net = instances[inst][1].get("QN")
            if not net:
                raise SystemExit(f"chain {chain}: {inst} has no QN")
        chains.append((flops, inversions % 2))
    return chains


def merged_models(model_files, path):
    # The platform's files each carry the same primitives: keep the first of each.
    defined = set()
    out = []
    block = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*(endmodule|endprimitive)\b", re.M | re.S)
    for model in model_files:
        with open(model) as file:
            text = file.read()
        for match in block.finditer(text):
            key = (match.group(1), match.group(2))
            if key in defined:
                continue
            defined.add(key)
            out.append(match.group(0))
    with open(path, "w") as file:
        file.write("`timescale 1ns/10ps\n")
        file.write("\n\n".join(out))
        file.write("\n")


def write_testbench(path, top, ports, cycles, chain_count):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"  reg {width} {name} = 0;")
        else:
            lines.append(f"  wire {width} {name};")
    lines.append(f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} dut ({connections});")
    lines.append("  always #5 clk_core = ~clk_core;")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append("    scan_en = 1;")
    lines.append("    test_mode = 1;")
    lines.append("    rst_n = 1;")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      @(negedge clk_core);")
    lines.append('      $display("SHIFT %0d %b", cycle, scan_out);')
    lines.append("      scan_in = pattern[cycle];")
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", action="append", required=True, help="cell model file (repeat)")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--simulator", required=True, help="command that takes a file list as its last argument")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--extra", type=int, default=128, help="cycles compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, help="cut one link of this chain first (a bad input)")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    top, ports, instances, assigns, text = read_netlist(args.netlist)
    for required in ("scan_en", "test_mode", "clk_core", "rst_n", "scan_in", "scan_out"):
        if required not in {name for _, _, name in ports}:
            raise SystemExit(f"{args.netlist}: no port {required}")
    chains = trace_chains(instances, assigns, args.chains)
    for chain, (flops, parity) in enumerate(chains):
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}")

    # Cell names: the models cover one threshold flavour, which shifting does not need.
    netlist = re.sub(r"\b(\w+_ASAP7_75t)_(L|SL)\b", r"\1_R", text)
    if args.break_chain is not None:
        flops = chains[args.break_chain][0]
        victim = flops[len(flops) // 2]
        start = re.search(r"\\?" + re.escape(victim) + r"\s*\(", netlist)
        link = re.compile(r"\.SI\(\s*[^)]*\)").search(netlist, start.end()) if start else None
        if not link:
            raise SystemExit(f"could not cut the scan input of {victim}")
        netlist = netlist[:link.start()] + ".SI(1'b0)" + netlist[link.end():]
        print(f"bad input: chain {args.break_chain} cut at {victim} (scan input tied low)")
    netlist_path = os.path.join(args.work, "netlist.v")
    with open(netlist_path, "w") as file:
        file.write("`timescale 1ns/10ps\n" + netlist)

    # Stand-ins for the SRAMs, whose outputs play no part in shifting.
    macros = {}
    for cell, pins in instances.values():
        if cell.startswith("fakeram_"):
            macros[cell] = pins
    stub_path = os.path.join(args.work, "macros.v")
    with open(stub_path, "w") as file:
        file.write("`timescale 1ns/10ps\n")
        for cell in sorted(macros):
            width = int(re.search(r"x(\d+)$", cell).group(1))
            file.write(f"module {cell} (input clk, input ce_in, input we_in, input [7:0] addr_in, "
                       f"input [{width - 1}:0] wd_in, output [{width - 1}:0] rd_out);\n"
                       f"  assign rd_out = {{{width}{{1'b0}}}};\nendmodule\n")

    models_path = os.path.join(args.work, "cells.v")
    merged_models(args.model, models_path)

    longest = max(len(flops) for flops, _ in chains)
    cycles = longest + args.extra
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
    with open(os.path.join(args.work, "pattern.mem"), "w") as file:
        for row in pattern:
            file.write("".join(str(row[chain]) for chain in reversed(range(args.chains))) + "\n")
    write_testbench(os.path.join(args.work, "tb.v"), top, ports, cycles, args.chains)
    with open(os.path.join(args.work, "files.f"), "w") as file:
        file.write("\n".join(["cells.v", "macros.v", "netlist.v", "tb.v"]) + "\n")

    command = shlex.split(args.simulator) + ["files.f"]
    print("running: " + " ".join(command))
    result = subprocess.run(command, cwd=args.work, capture_output=True, text=True)
    with open(os.path.join(args.work, "sim.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    samples = {}
    done = False
    for line in result.stdout.splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
        elif line.strip() == "SHIFT DONE":
            done = True
    if result.returncode != 0 or not done or len(samples) != cycles:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"simulation did not run to the end (exit {result.returncode}, {len(samples)} of {cycles} samples)")

    failed = 0
    for chain, (flops, parity) in enumerate(chains):
        length = len(flops)
        mismatches = []
        for cycle in range(length, cycles):
            expected = str(pattern[cycle - length][chain] ^ parity)
            seen = samples[cycle][chain]
            if seen != expected:
                mismatches.append(cycle)
        compared = cycles - length
        status = "PASS" if not mismatches else "FAIL"
        if mismatches:
            failed += 1
        print(f"chain {chain}: {status}, {compared} bits compared after {length} cycles, "
              f"{len(mismatches)} wrong" + (f", first at cycle {mismatches[0]}" if mismatches else ""))
    print(f"{len(chains) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
