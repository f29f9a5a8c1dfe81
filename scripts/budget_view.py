#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


class ViewError(Exception):
    pass


# BUDGETS
def read_budgets(path, mode):
    """Latest and least arrival (inputs) or external delay (outputs) per pattern, in ps."""
    config = tomllib.loads(Path(path).read_text())
    budgets = []
    for entry in config.get("timing", {}).get("port", []):
        if mode not in entry.get("modes", []):
            continue
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key in entry:
                early, late = entry[key]
                for pattern in entry["name"]:
                    if pattern == "*":
                        continue
                    budgets.append((pattern, direction, 1000.0 * early, 1000.0 * late))
    if not budgets:
        raise ViewError(f"{path}: no port budget for mode {mode}")
    return budgets


def read_clock(path, mode, clock):
    """Period and setup and hold uncertainty of a clock, in ps, from the included limits."""
    config = tomllib.loads(Path(path).read_text())
    for include in [config.get("include")] if config.get("include") else []:
        limits = tomllib.loads(Path(include).read_text())
        for entry in limits.get("timing", {}).get("clock", []):
            if clock in entry["name"] and mode in entry["modes"]:
                hold, setup = entry["uncertainty_ns"]
                return 1000.0 * entry["period_ns"], 1000.0 * setup, 1000.0 * hold
    raise ViewError(f"{path}: no {clock} clock in mode {mode} among its limits")


def budget_of(budgets, pin, direction):
    found = {(early, late) for pattern, side, early, late in budgets
             if side == direction and fnmatch.fnmatchcase(pin, pattern)}
    if len(found) > 1:
        raise ViewError(f"{pin}: {len(found)} different {direction} budgets")
    return found.pop() if found else None


# LIBERTY TEXT
def block_end(text, start):
    """Index just past the brace that closes the block opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\((\w+)\)\s*\{", text):
        body = text[match.end():block_end(text, match.start()) - 1]
        indexes = []
        for number in (1, 2):
            found = re.search(rf'index_{number}\s*\(\s*"([^"]*)"', body)
            if found:
                indexes.append(numbers(found.group(1)))
        templates[match.group(1)] = indexes
    return templates


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    for i in range(len(index) - 1):
        if x <= index[i + 1] or i == len(index) - 2:
            x0, x1 = index[i], index[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def table_value(templates, template, values, first, second):
    indexes = templates[template]
    if len(indexes) == 1:
        return interpolate(indexes[0], values, first)
    width = len(indexes[1])
    rows = [values[row * width:(row + 1) * width] for row in range(len(indexes[0]))]
    column = [interpolate(indexes[1], row, second) for row in rows]
    return interpolate(indexes[0], column, first)


def mean_insertion(path):
    """The registers' mean clock arrival of the partition's own timing session
    (the column mean of its port table)."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ViewError(f"{path}: empty")
    header = lines[0].split("\t")
    if "mean" not in header:
        raise ViewError(f"{path}: no column mean")
    column = header.index("mean")
    means = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ViewError(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
        means.add(float(fields[column]))
    if len(means) != 1:
        raise ViewError(f"{path}: {len(means)} different means")
    return means.pop()


TABLE = re.compile(r"(\b(?:rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\((\w+)\)\s*\{\s*values\s*\()"
                   r"([^;]*?)(\)\s*;)", re.S)


def shift_tables(group, templates, target, first, second):
    """Shifts every delay or constraint table of a timing group so that its
    value at (first, second) equals target."""
    def rewrite(match):
        template = match.group(2)
        values = numbers(match.group(3))
        offset = target - table_value(templates, template, values, first, second)
        width = len(templates[template][-1]) if templates[template] else len(values)
        rows = [values[row:row + width] for row in range(0, len(values), width)]
        lines = ['"' + ",".join(f"{value + offset:.2f}" for value in row) + '"' for row in rows]
        return match.group(1) + ",\\\n ".join(lines) + match.group(4)
    changed, count = TABLE.subn(rewrite, group)
    if count == 0:
        raise ViewError("a timing group without a table")
    return changed


# VIEW AT THE BUDGETS
def budget_view(text, budgets, corner, period, setup_uncertainty, hold_uncertainty, margin,
                clock_slew, data_slew, load, insertion, hold_budgets=None, hold_margin=None):
    """hold_budgets, where given, is a list of (budgets, hold uncertainty) of
    every mode whose least delays the fast view takes: an input's hold is then
    set at the strictest of them."""
    templates = read_templates(text)
    out = []
    position = 0
    moved = {"input": 0, "output": 0}
    unbudgeted = []
    for match in re.finditer(r'\bpin\s*\(\s*"([^"]+)"\s*\)\s*\{', text):
        name = match.group(1)
        end = block_end(text, match.start())
        body = text[match.start():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction or direction.group(1) not in ("input", "output") or "timing()" not in body:
            continue
        if 'related_pin : "clk_core"' not in body or name == "clk_core":
            continue
        budget = budget_of(budgets, name, direction.group(1))
        if budget is None:
            unbudgeted.append(name)
            continue
        early, late = budget
        # An output's delay tables count the pin's own wire into its load.
        own = re.search(r"\bcapacitance\s*:\s*([-0-9.eE]+)", body)
        total_load = load + (float(own.group(1)) if own else 0.0)
        pieces = []
        last = 0
        for group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group_end = block_end(body, group.start())
            timing = body[group.start():group_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            is_early = "sdf_cond" in timing
            target = None
            if corner == "slow" and kind == "setup_rising":
                target = period - setup_uncertainty - insertion - late + margin
                first, second = clock_slew, data_slew
            elif corner == "slow" and kind == "rising_edge" and not is_early:
                target = insertion + period - setup_uncertainty - late + margin
                first, second = clock_slew, total_load
            elif kind == "hold_rising" and (corner == "fast" or hold_margin is not None):
                least = early - hold_uncertainty
                for mode_budgets, mode_hold in hold_budgets or []:
                    mode_budget = budget_of(mode_budgets, name, direction.group(1))
                    if mode_budget is not None:
                        least = max(least, mode_budget[0] - mode_hold)
                target = insertion + least + (margin if corner == "fast" else hold_margin)
                first, second = clock_slew, data_slew
            if target is not None:
                pieces.append(body[last:group.start()])
                pieces.append(shift_tables(timing, templates, target, first, second))
                last = group_end
        if pieces:
            pieces.append(body[last:])
            out.append(text[position:match.start()])
            out.append("".join(pieces))
            position = end
            moved[direction.group(1)] += 1
    out.append(text[position:])
    return "".join(out), moved, unbudgeted


# TOP PORTS
def top_port_delays(path, mode):
    """Least and latest input and output delays of the top's ports, in ps, by pattern."""
    limits = tomllib.loads(Path(path).read_text())
    delays = []
    for entry in limits.get("timing", {}).get("port", []):
        if mode not in entry.get("modes", []):
            continue
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key in entry:
                for pattern in entry["name"]:
                    delays.append((pattern, direction, 1000.0 * entry[key][0], 1000.0 * entry[key][1]))
    if not delays:
        raise ViewError(f"{path}: no port delay for mode {mode}")
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="the partition's timing view")
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--budgets", required=True, help="sign-off configuration with the port budgets")
    parser.add_argument("--top-limits", help="the top's limits, with its port delays")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--hold-least", nargs="+", default=[], metavar="MODE=NS",
                        help="least input delay of every input in a further mode (as its constraints give it), "
                             "which the fast view also keeps")
    parser.add_argument("--hold-least-ports", nargs="+", default=["*"],
                        help="inputs, as patterns, that --hold-least applies to")
    parser.add_argument("--derate", type=float, required=True,
                        help="on-chip variation derate of the clock paths; the margin taken from the top's share is "
                             "the late less the early derate times the insertion")
    parser.add_argument("--hold-margin", action="store_true",
                        help="at the slow corner, also set the inputs' hold at their least delays, with the fast "
                             "corner's margin")
    parser.add_argument("--clock-slew", type=float, default=20.0)
    parser.add_argument("--data-slew", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=5.0, help="fF outside the pin, as in the partition's own timing")
    parser.add_argument("--output", required=True)
    parser.add_argument("--ports", help="Tcl table of the top's port delays and the insertion")
    parser.add_argument("--insertion-from", required=True,
                        help="port table of the partition's own timing at this corner, whose mean clock arrival is "
                             "taken as the insertion")
    parser.add_argument("--hold-insertion-from", help="the same at the fast corner, for the table's hold insertion "
                        "and the slow view's hold margin")
    args = parser.parse_args()
    if args.ports and not (args.top_limits and args.hold_insertion_from):
        parser.error("--ports needs --top-limits and --hold-insertion-from")
    if args.hold_margin and not args.hold_insertion_from:
        parser.error("--hold-margin needs --hold-insertion-from")
    try:
        text = Path(args.view).read_text()
        budgets = read_budgets(args.budgets, args.mode)
        period, setup_uncertainty, hold_uncertainty = read_clock(args.budgets, args.mode, "clk_core")
        hold_budgets = []
        for mode_least in args.hold_least:
            mode, least_ns = mode_least.split("=")
            least_budgets = [(pattern, "input", 1000.0 * float(least_ns), None)
                             for pattern in args.hold_least_ports]
            hold_budgets.append((least_budgets, read_clock(args.budgets, mode, "clk_core")[2]))
        insertion = mean_insertion(args.insertion_from)
        margin = 2.0 * args.derate * insertion
        hold_insertion = mean_insertion(args.hold_insertion_from) if args.hold_insertion_from else None
        hold_margin = 2.0 * args.derate * hold_insertion if args.hold_margin else None
        view, moved, unbudgeted = budget_view(
            text, budgets, args.corner, period, setup_uncertainty, hold_uncertainty, margin,
            args.clock_slew, args.data_slew, args.load, insertion, hold_budgets, hold_margin)
        delays = top_port_delays(args.top_limits, args.mode) if args.ports else []
    except (OSError, ViewError, KeyError, ValueError) as error:
        print(f"budget view: {error}", file=sys.stderr)
        return 1
    if moved["input"] == 0 or (args.corner == "slow" and moved["output"] == 0):
        print(f"budget view: no {'input' if moved['input'] == 0 else 'output'} pin moved", file=sys.stderr)
        return 1
    view = re.sub(r"library\s*\(\s*(\w+)\s*\)", r"library (\1_budget)", view, count=1)
    source = f"generated by scripts/budget_view.py from {args.view} and {args.budgets}"
    Path(args.output).write_text(f"/* {source} */\n" + view)
    if args.ports:
        table = [f"# generated by scripts/budget_view.py from {args.insertion_from}, {args.hold_insertion_from} "
                 f"and {args.top_limits}",
                 f"set top_budget_insertion {insertion:.1f}", f"set top_budget_hold_insertion {hold_insertion:.1f}",
                 "set top_budget_port_delays {"]
        table += [f"  {{{pattern}}} {direction} {least:.1f} {latest:.1f}" for pattern, direction, least, latest in delays]
        table.append("}")
        Path(args.ports).write_text("\n".join(table) + "\n")
    print(f"budget view {args.corner}: insertion {insertion:.1f} ps, {moved['input']} inputs and "
          f"{moved['output']} outputs at their budgets, margin {margin:.1f} ps")
    if unbudgeted:
        print(f"budget view {args.corner}: without a budget, left as built: {' '.join(unbudgeted)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
