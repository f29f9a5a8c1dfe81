#!/usr/bin/env python3
"""Cell and connection difference between two flat netlists of one module.

Lists the cells that only one netlist has, the cells whose master changed, and
the pins of common cells whose net changed. Physical-only cells (fill, decap,
taps) are left out. Exits 1 when a netlist can't be read.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*(?:,|$))", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"netlist_diff: {error}")
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
    if not match:
        sys.exit(f"netlist_diff: {path} has no module {top}")
    body = match.group(1)
    body = body[body.index(");") + 2:]
    cells = {}
    for master, name, connections in STATEMENT.findall(body):
        if master in KEYWORDS or PHYSICAL.match(master):
            continue
        pins = {}
        for pin, net in PIN.findall(connections):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = clean(net)
        cells[clean(name)] = (master, pins)
    if not cells:
        sys.exit(f"netlist_diff: no cells read in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    before = read(args.before, args.top)
    after = read(args.after, args.top)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    rewired = []
    for name in sorted(set(before) & set(after)):
        old_pins, new_pins = before[name][1], after[name][1]
        for pin in sorted(set(old_pins) | set(new_pins)):
            if old_pins.get(pin) != new_pins.get(pin):
                rewired.append(f"{name}/{pin}: {old_pins.get(pin, '-')} -> {new_pins.get(pin, '-')}")

    print(f"cells: {len(before)} before, {len(after)} after (fill, decap and taps left out)")
    print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, pins rewired {len(rewired)}")
    for name in added:
        master, pins = after[name]
        print(f"+ {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
    for name in removed:
        master, pins = before[name]
        print(f"- {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
    for name in resized:
        print(f"~ {name} {before[name][0]} -> {after[name][0]}")
    for line in rewired:
        print(f"> {line}")


if __name__ == "__main__":
    main()
