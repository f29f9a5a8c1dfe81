#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist.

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
SCAN_FLOP = re.compile(r"^SDFH")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
STITCH_LINE = re.compile(r"^Scan chain (\d+)(?: on (\S+))?: (\d+) flops, first (\S+), last (\S+)\s*$")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def width_of(width):
    match = re.match(r"\[(\d+):(\d+)\]", width)
    return abs(int(match.group(1)) - int(match.group(2))) + 1 if match else 1


class Netlist:
    def __init__(self, path, blocks=None):
        self.path = path
        with open(path) as file:
            self.text = file.read()
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", self.text, re.S)
        if not module:
            raise SystemExit(f"{path}: no module")
        self.name, body = module.group(1), module.group(3)

        self.ports = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.split(","):
                self.ports.append((direction, width or "", clean(port)))
        self.port_names = {name for _, _, name in self.ports}

        # Bus pins of a block's instances are split into one pin a bit.
        blocks = blocks or {}
        self.instances = {}
        statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
        for match in statement.finditer(body):
            cell, inst, connections = match.group(1), clean(match.group(2)), match.group(3)
            if cell in ("input", "output", "wire", "assign", "module"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                if cell in blocks and pin in blocks[cell]:
                    pins.update(self.split_bus(inst, pin, net, blocks[cell][pin]))
                else:
                    pins[pin] = clean(net)
            self.instances[inst] = (cell, pins)
        self.assigns = [(clean(a), clean(b)) for a, b in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M)]

    def split_bus(self, inst, pin, net, width):
        if width == 1:
            return {pin: clean(net)}
        net = net.strip()
        if net.startswith("{"):
            bits = [clean(bit) for bit in net.strip("{}").split(",")]
        elif re.fullmatch(r"\\?[\w$.]+", net):
            bits = [f"{clean(net)}[{index}]" for index in reversed(range(width))]
        else:
            raise SystemExit(f"{self.path}: {inst}.{pin}: connection not read: {net[:80]}")
        if len(bits) != width:
            raise SystemExit(f"{self.path}: {inst}.{pin} has {len(bits)} bits, not {width}")
        return {f"{pin}[{width - 1 - index}]": bit for index, bit in enumerate(bits)}

    def port_widths(self):
        return {name: width_of(width) for _, width, name in self.ports}

    def outputs(self):
        return {name for direction, _, name in self.ports if direction == "output"}

    def scan_width(self):
        widths = self.port_widths()
        for required in ("scan_in", "scan_out"):
            if required not in widths:
                raise SystemExit(f"{self.path}: no port {required}")
        return widths["scan_in"]


def trace_chains(netlist, chain_list, block=None):
    """Each chain as (own flops, block passes, inversions); a pass is (instance, block chain)."""
    block_outputs = block.netlist.outputs() if block else set()
    loads = {}
    for inst, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net.startswith("{"):
                continue
            if block and cell == block.netlist.name:
                if pin.split("[")[0] in block_outputs:
                    continue
            elif pin in OUTPUT_PINS:
                continue
            loads.setdefault(net, []).append((inst, cell, pin))
    aliases = {}
    for left, right in netlist.assigns:
        aliases.setdefault(right, []).append(left)

    chains = {}
    for chain in chain_list:
        net = f"scan_in[{chain}]"
        flops = []
        passes = []
        inversions = 0
        visited = set()
        while True:
            # Breadth-first through buffers and inverters: every scan input or
            # scan output that the net reaches. More than one is a fork.
            frontier = [(net, 0)]
            seen = {net}
            found = []
            while frontier:
                next_frontier = []
                for current, parity in frontier:
                    if current == f"scan_out[{chain}]":
                        found.append(("end", None, None, parity))
                    for alias in aliases.get(current, []):
                        if alias not in seen:
                            seen.add(alias)
                            next_frontier.append((alias, parity))
                    for inst, cell, pin in loads.get(current, []):
                        if pin == "SI" and SCAN_FLOP.match(cell):
                            found.append(("flop", inst, None, parity))
                        elif block and cell == block.netlist.name and re.fullmatch(r"scan_in\[\d+\]", pin):
                            found.append(("block", inst, int(pin[8:-1]), parity))
                        elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                            output = netlist.instances[inst][1].get("Y")
                            if output and output not in seen:
                                seen.add(output)
                                next_frontier.append((output, parity ^ bool(INVERTER.match(cell))))
                frontier = next_frontier
            if not found:
                raise SystemExit(f"chain {chain}: the trace stops at net {net} after {len(flops)} flops")
            if len(found) > 1:
                names = ", ".join(f"{inst}.{'SI' if kind == 'flop' else kind}" for kind, inst, _, _ in found)
                raise SystemExit(f"chain {chain}: net {net} reaches {len(found)} scan inputs or outputs: {names}")
            kind, inst, block_chain, parity = found[0]
            inversions += parity
            if kind == "end":
                break
            key = (inst, block_chain)
            if key in visited:
                raise SystemExit(f"chain {chain}: loops at {inst}")
            visited.add(key)
            if kind == "block":
                passes.append((inst, block_chain))
                inversions += block.chains[block_chain][2]
                net = netlist.instances[inst][1].get(f"scan_out[{block_chain}]")
                if not net:
                    raise SystemExit(f"chain {chain}: {inst} has no scan_out[{block_chain}]")
                continue
            flops.append(inst)
            inversions += 1
            net = netlist.instances[inst][1].get("QN")
            if not net:
                raise SystemExit(f"chain {chain}: {inst} has no QN")
        chains[chain] = (flops, passes, inversions % 2)
    return chains


def clock_port(netlist, drivers, net):
    """The port behind a clock net, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net in netlist.port_names:
            return net
        driver = drivers.get(net)
        if not driver:
            return None
        cell, pins = netlist.instances[driver]
        net = pins.get("CLK") if cell.startswith("ICG") else pins.get("A")
        if not net:
            return None
    return None


def read_stitch_log(path):
    if not os.path.exists(path):
        raise SystemExit(f"{path}: no stitch log")
    entries = {}
    with open(path) as file:
        for line in file:
            if not line.startswith("Scan chain "):
                continue
            match = STITCH_LINE.match(line)
            if not match:
                raise SystemExit(f"{path}: line not read: {line.strip()}")
            chain = int(match.group(1))
            first, last = (name.replace("\\", "") for name in match.group(4, 5))
            if chain in entries:
                raise SystemExit(f"{path}: chain {chain} named twice")
            entries[chain] = {"clock": match.group(2), "length": int(match.group(3)), "first": first, "last": last}
    if not entries:
        raise SystemExit(f"{path}: no scan chain lines")
    return entries


def check_against_log(label, netlist, chains, log_path):
    """Compares the traced chains with the stitch log; returns the list of faults."""
    faults = []
    log = read_stitch_log(log_path)
    for chain in sorted(set(log) - set(chains)):
        faults.append(f"{label}: stitch log names chain {chain}, which is not traced")
    drivers = {}
    for inst, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = inst
    for chain, (flops, _, _) in sorted(chains.items()):
        entry = log.get(chain)
        if entry is None:
            if flops:
                faults.append(f"{label} chain {chain}: {len(flops)} flops, but the stitch log has no such chain")
            continue
        if len(flops) != entry["length"]:
            faults.append(f"{label} chain {chain}: {len(flops)} flops traced, {entry['length']} in the stitch log")
        elif flops and (flops[0] != entry["first"] or flops[-1] != entry["last"]):
            faults.append(f"{label} chain {chain}: ends {flops[0]} .. {flops[-1]} traced, "
                          f"{entry['first']} .. {entry['last']} in the stitch log")
        if entry["clock"]:
            for flop in flops:
                port = clock_port(netlist, drivers, netlist.instances[flop][1].get("CLK", ""))
                if port != entry["clock"]:
                    faults.append(f"{label} chain {chain}: {flop} is clocked from {port}, not {entry['clock']}")
                    break
    return faults


def unchained_flops(netlist, chains):
    chained = set()
    for flops, _, _ in chains.values():
        chained.update(flops)
    return sorted(inst for inst, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell) and inst not in chained)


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
    return {name for _, name in defined}


def write_testbench(path, top, ports, cycles, chain_count, clocks, resets):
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
    for clock in clocks:
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append("    scan_en = 1;")
    lines.append("    test_mode = 1;")
    for reset in resets:
        lines.append(f"    {reset} = 1;")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append(f"      @(negedge {clocks[0]});")
    lines.append('      $display("SHIFT %0d %b", cycle, scan_out);')
    lines.append("      scan_in = pattern[cycle];")
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def any_vt(text):
    # The models cover one threshold flavour, which shifting does not need.
    return re.sub(r"\b(\w+_ASAP7_75t)_(L|SL)\b", r"\1_R", text)


def cut_scan_input(text, victim):
    start = re.search(r"(?<=\s)\\?" + re.escape(victim) + r"\s*\(", text)
    link = re.compile(r"\.SI\(\s*[^)]*\)").search(text, start.end()) if start else None
    if not link:
        raise SystemExit(f"could not cut the scan input of {victim}")
    return text[:link.start()] + ".SI(1'b0)" + text[link.end():]


class Block:
    def __init__(self, path):
        self.netlist = Netlist(path)
        self.chains = trace_chains(self.netlist, range(self.netlist.scan_width()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", action="append", required=True, help="cell model file (repeat)")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--simulator", required=True, help="command that takes a file list as its last argument")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", action="append", help="clock port, toggled at 100 MHz (repeat; clk_core if none)")
    parser.add_argument("--reset", action="append", help="active-low reset port, held high (repeat; rst_n if none)")
    parser.add_argument("--stitch-log", help="stitch log of the netlist's own chains: each chain's length, clock "
                        "and end flops must be as traced")
    parser.add_argument("--block", help="netlist of a module that the netlist instantiates, with chains of its "
                        "own: a chain that enters scan_in[j] of an instance goes on at its scan_out[j]")
    parser.add_argument("--block-stitch-log", help="stitch log of the block's chains")
    parser.add_argument("--extra", type=int, default=128, help="cycles compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    parser.add_argument("--break-chain", type=int, help="cut one link of this chain first (a bad input)")
    args = parser.parse_args()
    clocks = args.clock or ["clk_core"]
    resets = args.reset or ["rst_n"]

    if args.block_stitch_log and not args.block:
        raise SystemExit("--block-stitch-log needs --block")
    os.makedirs(args.work, exist_ok=True)
    block = Block(args.block) if args.block else None
    blocks = {block.netlist.name: block.netlist.port_widths()} if block else {}
    design = Netlist(args.netlist, blocks)
    for required in ["scan_en", "test_mode", "scan_in", "scan_out"] + clocks + resets:
        if required not in design.port_names:
            raise SystemExit(f"{args.netlist}: no port {required}")
    if design.scan_width() != args.chains:
        raise SystemExit(f"{args.netlist}: scan_in has {design.scan_width()} bits, not {args.chains}")
    if block and not any(cell == block.netlist.name for cell, _ in design.instances.values()):
        raise SystemExit(f"{args.netlist}: no instance of {block.netlist.name}")

    # TRACE AND STRUCTURAL CHECKS
    chains = trace_chains(design, range(args.chains), block)
    faults = []
    for flop in unchained_flops(design, chains)[:10]:
        faults.append(f"scan flop {flop} is on no chain")
    if args.stitch_log:
        faults += check_against_log(design.name, design, chains, args.stitch_log)
    if block:
        for flop in unchained_flops(block.netlist, block.chains)[:10]:
            faults.append(f"{block.netlist.name}: scan flop {flop} is on no chain")
        if args.block_stitch_log:
            faults += check_against_log(block.netlist.name, block.netlist, block.chains, args.block_stitch_log)
        entered = [key for _, passes, _ in chains.values() for key in passes]
        instances = sorted(inst for inst, (cell, _) in design.instances.items() if cell == block.netlist.name)
        for inst in instances:
            missing = [chain for chain in block.chains if (inst, chain) not in entered]
            if missing:
                faults.append(f"{inst}: chains {missing} are not on any chain of {design.name}")

    lengths = {}
    for chain, (flops, passes, parity) in chains.items():
        length = len(flops) + sum(len(block.chains[block_chain][0]) for _, block_chain in passes)
        lengths[chain] = length
        route = "".join(f", through {inst} chain {block_chain}" for inst, block_chain in passes)
        print(f"chain {chain}: {length} flops ({len(flops)} own{route}), {'inverting' if parity else 'not inverting'}")
    for fault in faults:
        print("FAULT " + fault)
    if faults:
        raise SystemExit(f"{len(faults)} faults in the chains' structure")

    # NETLISTS FOR THE SIMULATOR
    design_text = any_vt(design.text)
    block_text = any_vt(block.netlist.text) if block else ""
    if args.break_chain is not None:
        flops, passes, _ = chains[args.break_chain]
        if flops:
            design_text = cut_scan_input(design_text, flops[len(flops) // 2])
            where = flops[len(flops) // 2]
        else:
            # Every instance of the block shares its netlist: the cut shows in
            # each chain that passes through that block chain.
            block_chain = passes[0][1]
            block_flops = block.chains[block_chain][0]
            where = f"{block.netlist.name} chain {block_chain} at {block_flops[len(block_flops) // 2]}"
            block_text = cut_scan_input(block_text, block_flops[len(block_flops) // 2])
        print(f"bad input: chain {args.break_chain} cut at {where} (scan input tied low)")
    files = ["cells.v", "macros.v"]
    if block:
        with open(os.path.join(args.work, "block.v"), "w") as file:
            file.write("`timescale 1ns/10ps\n" + block_text)
        files.append("block.v")
    with open(os.path.join(args.work, "netlist.v"), "w") as file:
        file.write("`timescale 1ns/10ps\n" + design_text)
    files += ["netlist.v", "tb.v"]

    # Stand-ins for the SRAMs, whose outputs play no part in shifting, and
    # empty modules for the physical cells (tap, fill, decap), which have no pins.
    modelled = merged_models(args.model, os.path.join(args.work, "cells.v"))
    macros = {}
    physical = set()
    for netlist in [design] + ([block.netlist] if block else []):
        for cell, pins in netlist.instances.values():
            cell = any_vt(cell)
            if cell.startswith("fakeram_"):
                macros[cell] = pins
            elif cell not in modelled and not pins and (not block or cell != block.netlist.name):
                physical.add(cell)
    with open(os.path.join(args.work, "macros.v"), "w") as file:
        file.write("`timescale 1ns/10ps\n")
        for cell in sorted(macros):
            width = int(re.search(r"x(\d+)$", cell).group(1))
            file.write(f"module {cell} (input clk, input ce_in, input we_in, input [7:0] addr_in, "
                       f"input [{width - 1}:0] wd_in, output [{width - 1}:0] rd_out);\n"
                       f"  assign rd_out = {{{width}{{1'b0}}}};\nendmodule\n")
        for cell in sorted(physical):
            file.write(f"module {cell};\nendmodule\n")

    longest = max(lengths.values())
    cycles = longest + args.extra
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
    with open(os.path.join(args.work, "pattern.mem"), "w") as file:
        for row in pattern:
            file.write("".join(str(row[chain]) for chain in reversed(range(args.chains))) + "\n")
    write_testbench(os.path.join(args.work, "tb.v"), design.name, design.ports, cycles, args.chains, clocks, resets)
    with open(os.path.join(args.work, "files.f"), "w") as file:
        file.write("\n".join(files) + "\n")

    # SIMULATION
    command = shlex.split(args.simulator) + ["files.f"]
    print("running: " + " ".join(command))
    try:
        result = subprocess.run(command, cwd=args.work, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"simulation did not end within {args.timeout} s")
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

    # COMPARISON
    failed = 0
    for chain, (_, _, parity) in chains.items():
        length = lengths[chain]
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
