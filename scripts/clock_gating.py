#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT_SUFFIX = r"_ASAP7_75t_(?:R|L|SL)"
REGISTER = re.compile(r"(?:SDFH|SDFL|DFFHQN|DFFHQ|DFFLQN|DFFLQ|DFFASRHQN)x\w+" + KIT_SUFFIX)
GATE = re.compile(r"ICGx\w+" + KIT_SUFFIX)
BUFFER = re.compile(r"(?:BUF|HB\d|INV|CKINVDC)x\w+" + KIT_SUFFIX)
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}


class Fault(Exception):
    pass


# DEF READING
def read_def(path):
    """Components as {name: master} and nets as {name: [(instance, pin)]}."""
    if not path.is_file():
        raise Fault(f"{path}: missing")
    text = path.read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Fault(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        components[match.group(1)] = match.group(2)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Fault(f"{path}: no NETS section")
    for block in section.group(1).split(";"):
        header = re.match(r"\s*- (\S+)", block)
        if not header:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0].split("+ USE")[0])
        nets[header.group(1)] = connections
    return components, nets


def unit_of(instance, depth):
    parts = instance.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else "(level)"


def register_group(instance):
    """The register's name without bit indices and synthesis suffixes."""
    name = re.sub(r"\$_\w+$", "", instance)
    name = re.sub(r"\\\[\d+\\\]", "[*]", name)
    return re.sub(r"\[\d+\]", "[*]", name)


# CLOCK TRACE
def trace(components, clock_net_of, driver_of, input_net_of, instance):
    """The first clock gate above a register, or None where the clock comes from a port."""
    net = clock_net_of.get(instance)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = driver_of.get(net)
        if driver is None:
            return None
        master = components[driver]
        if GATE.fullmatch(master):
            return driver
        if not BUFFER.fullmatch(master):
            raise Fault(f"clock of {instance}: net {net} is driven by {driver} ({master}), neither gate nor buffer")
        net = input_net_of.get(driver)
    raise Fault(f"clock of {instance}: no driver found above net {net}")


def main():
    parser = argparse.ArgumentParser(description="Share of registers behind a clock gate, by unit, from a routed DEF.")
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--name", required=True, help="level name in the table")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--ungated", type=Path, help="write the ungated register groups here")
    args = parser.parse_args()

    try:
        components, nets = read_def(args.layout)
        driver_of = {}
        input_net_of = {}
        clock_net_of = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if instance not in components:
                    raise Fault(f"net {net}: instance {instance} is not a component")
                master = components[instance]
                if pin in OUTPUT_PINS:
                    driver_of[net] = instance
                elif BUFFER.fullmatch(master) and pin == "A":
                    input_net_of[instance] = net
                elif GATE.fullmatch(master) and pin == "CLK":
                    input_net_of[instance] = net
                elif REGISTER.fullmatch(master) and pin == "CLK":
                    clock_net_of[instance] = net
        registers = [name for name, master in components.items() if REGISTER.fullmatch(master)]
        if not registers:
            raise Fault(f"{args.layout}: no registers")
        units = defaultdict(lambda: [0, 0, set()])
        ungated = defaultdict(int)
        for instance in registers:
            if instance not in clock_net_of:
                raise Fault(f"register {instance} has no clock net")
            gate = trace(components, clock_net_of, driver_of, input_net_of, instance)
            row = units[unit_of(instance, args.depth)]
            row[0] += 1
            if gate is not None:
                row[1] += 1
                row[2].add(gate)
            else:
                ungated[register_group(instance)] += 1
    except Fault as error:
        print(f"clock-gating: FAULT {error}", file=sys.stderr)
        return 1

    print(f".. list-table:: {args.name}: registers behind a clock gate, by unit ({args.layout.name})")
    print("   :header-rows: 1")
    print()
    print("   * - unit\n     - registers\n     - behind a gate\n     - share\n     - gates")
    total = [0, 0, 0]
    for unit in sorted(units):
        count, gated, gates = units[unit]
        total[0] += count
        total[1] += gated
        total[2] += len(gates)
        print(f"   * - ``{unit}``\n     - {count:,}\n     - {gated:,}\n     - {100 * gated / count:.1f} %\n     - {len(gates)}")
    print(f"   * - all\n     - {total[0]:,}\n     - {total[1]:,}\n     - {100 * total[1] / total[0]:.1f} %\n     - {total[2]}")
    print()
    if args.ungated:
        with args.ungated.open("w") as listing:
            for group, count in sorted(ungated.items()):
                listing.write(f"{count}\t{group}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
