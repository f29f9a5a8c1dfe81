#!/usr/bin/env python3
"""Static drop in the top's side-margin rows, from sign-off's ir check.

Reads the per-instance voltages that the ir check writes (NET.voltage.csv)
and the top's DEF, and prints the worst drop of each rail among the cells of
the side margins (left and right of every partition), over all their rows and
over the rows at the reserved bands' heights. Exits 1 when an input is
missing or can't be read.
"""

import argparse
import csv
import re
import sys


def fail(message):
    sys.exit(f"margin_drop: {message}")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract, for its size")
    parser.add_argument("--macro", default="tsu_port")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        text = open(args.def_path).read()
        lef = open(args.lef).read()
    except OSError as error:
        fail(error)
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    size = re.search(rf"MACRO\s+{args.macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
    if not size:
        fail(f"no SIZE of {args.macro} in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    partitions = []
    cells = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if not words:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if words[0] != "-" or not placed:
            fail(f"unparsed component: {statement.strip()[:80]}")
        x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
        if words[2] == args.macro:
            partitions.append((x, y, x + width, y + height))
        cells[words[1].replace("\\", "")] = (x, y)
    if not partitions:
        fail(f"no {args.macro} in {args.def_path}")
    left = min(box[0] for box in partitions)
    right = max(box[2] for box in partitions)

    bands = set()
    for match in re.finditer(r"-\s+LAYER\s+M6[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "BLOCKAGES")):
        bands.add((int(match.group(2)) / dbu, int(match.group(4)) / dbu))
    if not bands:
        fail("no M6 routing blockage marks a band")

    print(f"{args.label}side margins x < {left:.3f} and x > {right:.3f} um, {len(bands)} band heights")
    log = f"{args.ir}/VDD.log"
    try:
        supply = re.search(r"Supply voltage\s*:\s*(\S+)", open(log).read())
    except OSError as error:
        fail(error)
    if not supply or float(supply.group(1)) <= 0:
        fail(f"no supply voltage in {log}")
    volts = float(supply.group(1))
    for net in ("VDD", "VSS"):
        worst = {"all": None, "band": None}
        count = {"all": 0, "band": 0}
        try:
            rows = list(csv.DictReader(open(f"{args.ir}/{net}.voltage.csv")))
        except OSError as error:
            fail(error)
        for row in rows:
            name = row["Instance"].replace("\\", "")
            if name not in cells:
                fail(f"{net}.voltage.csv: instance {name} is not in the DEF")
            x, y = cells[name]
            if left <= x < right:
                continue
            voltage = float(row["Voltage"])
            drop = volts - voltage if net == "VDD" else voltage
            keys = ["all"] + (["band"] if any(low <= float(row["Y location"]) <= high for low, high in bands) else [])
            for key in keys:
                count[key] += 1
                if worst[key] is None or drop > worst[key][0]:
                    worst[key] = (drop, name)
        if not count["all"] or not count["band"]:
            fail(f"{net}: no side-margin cell read")
        for key, what in (("all", "every side-margin row"), ("band", "side-margin rows at the bands")):
            drop, name = worst[key]
            print(f"{args.label}{net} {what}: worst drop {drop * 1000:.2f} mV ({drop / volts * 100:.2f}%) at {name},"
                  f" {count[key]} cell pins")


if __name__ == "__main__":
    main()
