#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Print the bench runs of a design file, one plusargs line a run.")
parser.add_argument("design", help="design JSON file")
parser.add_argument("--test", help="print only the one run of this test, and fail unless there is exactly one")
args = parser.parse_args()

with open(args.design) as design_file:
    runs = json.load(design_file)["bench"]["plusargs"]

if args.test:
    runs = [run for run in runs if f"+test={args.test}" in run.split()]
    if len(runs) != 1:
        print(f"{args.design}: {len(runs)} runs of test {args.test}, expected one", file=sys.stderr)
        sys.exit(1)

if not runs:
    print(f"{args.design}: no bench run", file=sys.stderr)
    sys.exit(1)

for run in runs:
    print(run)
