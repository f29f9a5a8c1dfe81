#!/usr/bin/env python3
"""Fail when SLVT cells exceed a share of a netlist's standard cells."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(SL|L|R|SRAM))\s+\S+\s*\(", re.MULTILINE)
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def count(path):
    with open(path) as netlist:
        text = netlist.read()
    counts = {name: 0 for name in FLAVOURS.values()}
    for match in CELL.finditer(text):
        master = match.group(1)
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    counts = count(args.netlist)
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt_share: no standard cells found in {args.netlist}")
        return 1
    share = 100.0 * counts["SLVT"] / total
    detail = ", ".join(f"{name} {number}" for name, number in counts.items() if number)
    verdict = "pass" if share <= args.max_pct else "FAIL"
    print(f"check_vt_share: {verdict}: SLVT {share:.1f}% of {total} cells (limit {args.max_pct}%); {detail}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
