#!/usr/bin/env python3
import argparse
import re
import sys

from top_gates import HOLD_LINE, NO_RESET, read_lines, top_gates


def main():
    parser = argparse.ArgumentParser(description="Judge the hold checks of the top's clock gates in one run's log.")
    parser.add_argument("log", help="simulation log with the checks' lines")
    parser.add_argument("--name", required=True, help="the run's name, for the result line")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--scope", default="tsu_tb.dut", help="hierarchical name of tsu_top in the bench")
    args = parser.parse_args()

    faults = []
    try:
        with open(args.log, errors="replace") as log:
            text = log.read()
        lines = read_lines(args.log, "GATE_HOLD", HOLD_LINE, faults)
    except OSError as error:
        print(f"FAIL {args.name} (cannot read {args.log}: {error.strerror})")
        return 1

    if args.status != 0:
        faults.append(f"the simulator exited {args.status}")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        faults.append("no BENCH PASS")
    first_error = re.search(r"^(ERROR.*|watchdog.*)$", text, re.M)
    if first_error:
        faults.append(first_error.group(1))

    expected = {f"{args.scope}.{gate}": gate for gate in top_gates()}
    for path in lines:
        if path not in expected:
            faults.append(f"{path}: not one of the top's gates")
    checks = 0
    for path, gate in expected.items():
        line = lines.get(path)
        if line is None:
            faults.append(f"{path}: no line")
            continue
        if line["reset"] != (gate not in NO_RESET):
            faults.append(f"{path}: reset term {line['reset']} in the check")
        if line["checked"] == 0:
            faults.append(f"{path}: no cycle checked")
        if line["failed"] > 0:
            faults.append(f"{path}: {line['failed']} of {line['checked']} cycles failed")
        checks += line["checked"]

    if faults:
        print(f"FAIL {args.name} ({args.log}: {'; '.join(faults)})")
        return 1
    print(f"PASS {args.name} ({len(expected)} gates, {checks} gate cycles checked)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
