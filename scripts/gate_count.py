#!/usr/bin/env python3
import argparse
import re
import sys

from top_gates import GATE_LINE, HOLD_LINE, NO_RESET, read_lines, top_gates

PORTS = 4
BANKS = 4
KIND_NAMES = {"256x64": "deadline bank", "256x128": "completion ring"}
LINE = re.compile(
    r"SRAM_GATE macro=(?P<macro>\S+) kind=(?P<kind>\S+) total=(?P<total>\d+) "
    r"access=(?P<access>\d+) enabled=(?P<enabled>\d+) missed=(?P<missed>\d+)"
)


def expected_macros(scope):
    macros = {}
    for port in range(PORTS):
        prefix = f"{scope}.u_port{port}"
        for bank in range(BANKS):
            macros[f"{prefix}.u_enqueue.g_bank[{bank}].u_bank.u_sram"] = "256x64"
        macros[f"{prefix}.u_cmpl.u_ring"] = "256x128"
    return macros


def read_counts(path, faults):
    counts = {}
    with open(path, errors="replace") as log:
        for number, text in enumerate(log, 1):
            text = text.rstrip("\n")
            if not text.startswith("SRAM_GATE"):
                continue
            match = LINE.fullmatch(text)
            if not match:
                faults.append(f"FAULT line {number} does not parse: {text}")
                continue
            macro = match["macro"]
            if macro in counts:
                faults.append(f"FAULT {macro}: more than one line")
                continue
            counts[macro] = {
                "kind": match["kind"],
                "total": int(match["total"]),
                "access": int(match["access"]),
                "enabled": int(match["enabled"]),
                "missed": int(match["missed"]),
            }
    return counts


def check(counts, expected, ratio_limit, faults):
    if len(counts) != len(expected):
        faults.append(f"FAULT {len(counts)} macros reported, {len(expected)} expected")

    for macro in counts:
        if macro not in expected:
            faults.append(f"FAULT {macro}: not one of the design's SRAM macros")

    for macro, kind in expected.items():
        count = counts.get(macro)
        if count is None:
            faults.append(f"FAULT {macro}: no line")
            continue
        if count["kind"] != kind:
            faults.append(f"FAULT {macro}: kind {count['kind']}, expected {kind}")
        if count["access"] == 0:
            faults.append(f"FAULT {macro}: no access")
        if count["missed"] > 0:
            faults.append(f"FAULT {macro}: {count['missed']} accesses found the gate closed")
        if count["enabled"] > ratio_limit * count["access"]:
            faults.append(
                f"FAULT {macro}: {count['enabled']} enabled cycles exceed {ratio_limit:g} times "
                f"{count['access']} accesses"
            )
        if count["access"] > count["total"] or count["enabled"] > count["total"]:
            faults.append(f"FAULT {macro}: counts exceed the run's {count['total']} cycles")


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def ratio(enabled, access):
    return f"{enabled / access:.3f}" if access else "-"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def report(counts, expected):
    header = ["macro", "kind", "access cycles", "enabled cycles", "total cycles", "enabled share (%)",
              "enabled / access"]
    rows = []
    sums = {kind: {"macros": 0, "access": 0, "enabled": 0, "total": 0} for kind in KIND_NAMES}
    for macro, kind in expected.items():
        count = counts.get(macro)
        if count is None:
            rows.append([macro, kind, "-", "-", "-", "-", "-"])
            continue
        rows.append([macro, kind, count["access"], count["enabled"], count["total"],
                     share(count["enabled"], count["total"]), ratio(count["enabled"], count["access"])])
        for key in ("access", "enabled", "total"):
            sums[kind][key] += count[key]
        sums[kind]["macros"] += 1

    kind_header = ["macro kind", "macros", "access cycles", "enabled cycles", "total cycles",
                   "enabled share (%)", "enabled / access"]
    kind_rows = []
    for kind, name in KIND_NAMES.items():
        total = sums[kind]
        kind_rows.append([f"{name} ({kind})", total["macros"], total["access"], total["enabled"], total["total"],
                          share(total["enabled"], total["total"]), ratio(total["enabled"], total["access"])])

    return ("SRAM clock gate counts\n======================\n\n" + rst_table(header, rows)
            + "\n\nTotals per macro kind\n---------------------\n\n" + rst_table(kind_header, kind_rows) + "\n")


def check_top_gates(path, scope, faults):
    """Hold each of the top's gates to its load condition's cycles, with the reset's where it has the term."""
    gates = read_lines(path, "CLOCK_GATE", GATE_LINE, faults)
    holds = read_lines(path, "GATE_HOLD", HOLD_LINE, faults)
    expected = [f"{scope}.{gate}" for gate in top_gates()]
    if not any(gate in gates or gate in holds for gate in expected):
        faults.append(f"FAULT no line for any of the top's {len(expected)} clock gates")
        return {}, {}

    for gate in expected:
        count = gates.get(gate)
        hold = holds.get(gate)
        if count is None or hold is None:
            faults.append(f"FAULT {gate}: no {'CLOCK_GATE' if count is None else 'GATE_HOLD'} line")
            continue
        if count["total"] != hold["total"]:
            faults.append(f"FAULT {gate}: {count['total']} cycles counted at the gate, {hold['total']} at its registers")
        if hold["failed"] > 0:
            faults.append(f"FAULT {gate}: registers differ from the ungated description in {hold['failed']} cycles")
        if count["enabled"] != hold["expected"]:
            faults.append(f"FAULT {gate}: {count['enabled']} enabled cycles, {hold['expected']} expected "
                          f"({hold['load']} load cycles, {hold['reset_cycles']} reset cycles)")
    return gates, holds


def top_report(gates, holds, scope):
    header = ["gate", "load cycles", "reset cycles", "enabled cycles", "total cycles", "enabled share (%)"]
    rows = []
    for gate in top_gates():
        count = gates.get(f"{scope}.{gate}")
        hold = holds.get(f"{scope}.{gate}")
        if count is None or hold is None:
            rows.append([gate, "-", "-", "-", "-", "-"])
            continue
        rows.append([gate, hold["load"], hold["reset_cycles"] if gate not in NO_RESET else "no term",
                     count["enabled"], count["total"], share(count["enabled"], count["total"])])
    return ("\nTop clock gates on event-driven registers\n-----------------------------------------\n\n"
            + rst_table(header, rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Judge the SRAM and top clock gate counts of a bench run.")
    parser.add_argument("log", help="simulation log with the monitor's lines")
    parser.add_argument("--scope", default="tsu_tb.dut", help="hierarchical name of tsu_top in the bench")
    parser.add_argument("--ratio-limit", type=float, default=1.05,
                        help="largest allowed ratio of enabled cycles to access cycles")
    parser.add_argument("--table", help="also write the table to this file")
    args = parser.parse_args()

    faults = []
    expected = expected_macros(args.scope)
    try:
        counts = read_counts(args.log, faults)
    except OSError as error:
        print(f"FAULT cannot read {args.log}: {error.strerror}")
        return 1

    check(counts, expected, args.ratio_limit, faults)
    gates, holds = check_top_gates(args.log, args.scope, faults)
    table = report(counts, expected) + top_report(gates, holds, args.scope)
    print(table)
    if args.table:
        with open(args.table, "w") as output:
            output.write(table)

    for fault in faults:
        print(fault)
    if faults:
        print(f"gate count: FAIL, {len(faults)} faults")
        return 1
    print(f"gate count: PASS, {len(counts)} macros, {len(top_gates())} top clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
