#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def read_session(folder):
    """Worst setup and hold in ps, and the faults that the session found."""
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL {path}: missing")
    text = open(path).read()
    slack = re.search(r"^worst setup (-?[\d.]+) hold (-?[\d.]+)$", text, re.M)
    count = re.search(r"^faults (\d+)$", text, re.M)
    if not slack or not count:
        raise SystemExit(f"FAIL {path}: no worst setup and hold, or no count of faults")
    faults = []
    if int(count.group(1)):
        log = os.path.join(folder, "session.log")
        faults = re.findall(r"^READBACK FAULT: (.*)$", open(log).read(), re.M) if os.path.isfile(log) else []
        faults = faults or [f"{count.group(1)} faults, none listed in {log}"]
    return float(slack.group(1)), float(slack.group(2)), faults


def read_flow_log(path):
    """The last setup and hold figure of each corner in the top flow's log, in ps."""
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL {path}: missing")
    found = {}
    for match in re.finditer(r"^Slack (\w+): setup WNS (-?[\d.]+) TNS \S+, hold WNS (-?[\d.]+)", open(path).read(), re.M):
        found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return found


def read_signoff(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL {path}: missing")
    return json.load(open(path)).get("figures", {})


def cell(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--readback", required=True, help="folder with one MODE_CORNER folder a session")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--flow-log", required=True, help="the top flow's final log, functional mode")
    parser.add_argument("--signoff", required=True, help="the top's sign-off report")
    args = parser.parse_args()

    flow = read_flow_log(args.flow_log)
    signoff = read_signoff(args.signoff)
    faults = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            setup, hold, found = read_session(os.path.join(args.readback, f"{mode}_{corner}"))
            faults += [f"{mode} {corner}: {fault}" for fault in found]
            flow_setup = flow_hold = None
            if mode == "func":
                if corner not in flow:
                    faults.append(f"{args.flow_log}: no Slack line for the {corner} corner")
                else:
                    flow_setup, flow_hold = flow[corner]
            keys = [f"{kind}_slack_{mode}_{CORNER_NAMES[corner]}_ns" for kind in ("setup", "hold")]
            if not all(key in signoff for key in keys):
                faults.append(f"{args.signoff}: no {' or '.join(keys)}")
                signoff_setup = signoff_hold = None
            else:
                signoff_setup, signoff_hold = (1000.0 * signoff[key] for key in keys)
            if setup < 0 or hold < 0:
                faults.append(f"{mode} {corner}: read-back slack setup {setup:.1f} hold {hold:.1f} ps is negative")
            rows.append((mode, corner, setup, hold, flow_setup, flow_hold, signoff_setup, signoff_hold))

    header = ("mode", "corner", "setup", "hold", "flow setup", "flow hold", "sign-off setup", "sign-off hold")
    print("  ".join(f"{title:>14}" for title in header))
    for mode, corner, *figures in rows:
        print("  ".join([f"{mode:>14}", f"{corner:>14}"] + [f"{cell(value):>14}" for value in figures]))
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"FAIL {len(faults)} faults")
        sys.exit(1)
    print("PASS no fault and no negative slack in any mode and corner")


if __name__ == "__main__":
    main()
