#!/usr/bin/env python3
import argparse
import difflib
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

MODE = "func"
CORNERS = ("slow", "fast")
SHIFT = "shift"


class TableError(Exception):
    pass


def read_ports(path):
    """Rows of a ports.tsv, keyed by (instance, port, pin)."""
    if not path.is_file() or path.stat().st_size == 0:
        raise TableError(f"{path}: missing or empty")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    expected = ["instance", "port", "direction", "pin", "late", "early", "required_late",
                "required_early", "slack_late", "slack_early", "mean"]
    if header != expected:
        raise TableError(f"{path}: unexpected header {header}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(expected):
            raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(expected)}")
        row = dict(zip(expected, fields))
        for key in expected[4:]:
            if row[key] == "-":
                row[key] = None
            else:
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise TableError(f"{path}:{number}: {key} is not a number: {row[key]}")
        rows[(row["instance"], row["port"], row["pin"])] = row
    if not rows:
        raise TableError(f"{path}: no port rows")
    return rows


def read_summary(path):
    if not path.is_file():
        raise TableError(f"{path}: missing")
    text = path.read_text()
    if "ports measured" not in text or "worst all" not in text:
        raise TableError(f"{path}: incomplete summary")
    return text


def read_delays(path):
    """Input and output delays per port from a written SDC, in ps."""
    if not path.is_file():
        raise TableError(f"{path}: missing")
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s.*-(max|min)\b.*\[get_ports \{([^}]*)\}\]\s*$")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        kind, value, side, names = match.groups()
        for name in names.split():
            delays.setdefault(name, {})[(kind, side)] = float(value)
    if not delays:
        raise TableError(f"{path}: no port delays")
    return delays


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


def entry_for(entries, port, key, mode):
    """Index of the first sign-off entry that names the port and sets key."""
    for index, entry in enumerate(entries):
        modes = entry.get("modes")
        if modes is not None and mode not in modes:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if key in entry and any(fnmatch.fnmatchcase(port, name) for name in names):
            return index
    return None


def entry_label(entry):
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    return ", ".join(f"``{name}``" for name in names)


def round_up(value, step):
    return step * math.ceil(value / step - 1e-9)


def round_down(value, step):
    return step * math.floor(value / step + 1e-9)


def equivalents(flat_row, alone_row, budget):
    """Flat figures at one pin, as the budgets that give them in the partition's own timing."""
    late = early = None
    flat_mean = flat_row["mean"]
    alone_mean = alone_row["mean"]
    if flat_row["direction"] == "input":
        maximum, minimum = budget[("input", "max")], budget[("input", "min")]
        if flat_row["late"] is not None and alone_row["late"] is not None:
            late = maximum + (flat_row["late"] - flat_mean) - (alone_row["late"] - alone_mean)
        if flat_row["early"] is not None and alone_row["early"] is not None:
            early = minimum + (flat_row["early"] - flat_mean) - (alone_row["early"] - alone_mean)
    else:
        maximum, minimum = budget[("output", "max")], budget[("output", "min")]
        if flat_row["required_late"] is not None and alone_row["required_late"] is not None:
            late = maximum + (alone_row["required_late"] - alone_mean) - (flat_row["required_late"] - flat_mean)
        if flat_row["required_early"] is not None and alone_row["required_early"] is not None:
            early = minimum - (flat_row["required_early"] - flat_mean) + (alone_row["required_early"] - alone_mean)
    return late, early


def keep(figure, key, value, instance, larger):
    """Keep the worse of the figure's current value and this one, with its instance."""
    if value is None:
        return
    current = figure.get(key)
    if current is None or (value > current[0] if larger else value < current[0]):
        figure[key] = (value, instance)


def port_figures(flat, alone, delays, instances):
    """Worst figures per port bit over the instances, each with its instance.

    late and early are the budgets that give the flat arrival or required time
    at the pin; late_slack and early_slack those that give the flat slack, which
    also counts the clock paths that the launch and capture share."""
    figures = {}
    untimed = set()
    missing = set()
    alone_by_port = {}
    for (_, port, pin), row in alone.items():
        alone_by_port.setdefault(port, {})[pin] = row
    for instance in instances:
        for port, pins in alone_by_port.items():
            if port not in delays:
                continue
            direction = next(iter(pins.values()))["direction"]
            kind = "input" if direction == "input" else "output"
            budget = delays[port]
            if (kind, "max") not in budget or (kind, "min") not in budget:
                continue
            timed = False
            for pin, alone_row in pins.items():
                flat_row = flat.get((instance, port, pin))
                if flat_row is None:
                    missing.add((instance, port))
                    continue
                late, early = equivalents(flat_row, alone_row, budget)
                figure = figures.setdefault(port, {})
                keep(figure, "late", late, instance, True)
                keep(figure, "early", early, instance, False)
                if flat_row["slack_late"] is not None and alone_row["slack_late"] is not None:
                    keep(figure, "late_slack", budget[(kind, "max")] + alone_row["slack_late"] - flat_row["slack_late"],
                         instance, True)
                    keep(figure, "flat_slack", flat_row["slack_late"], instance, False)
                if flat_row["slack_early"] is not None and alone_row["slack_early"] is not None:
                    keep(figure, "early_slack", budget[(kind, "min")] + flat_row["slack_early"] - alone_row["slack_early"],
                         instance, False)
                    keep(figure, "flat_hold", flat_row["slack_early"], instance, False)
                timed = timed or late is not None or early is not None
            if not timed and (instance, port) not in missing:
                untimed.add((instance, port))
    return figures, untimed, missing


def check_seen(groups, entries, instances, untimed, missing, where):
    """Every budget group must be seen in the flat timing of every instance,
    unless every port of it is reported there with no timed path (a port that
    the partition leaves unread, or that the top holds by case analysis)."""
    for (index, kind), group in groups.items():
        for instance in instances:
            absent = {(instance, port) for port in group["ports"]}
            seen = absent - untimed - missing
            if not seen and absent <= untimed:
                continue
            if not seen:
                raise TableError(f"no port of group {entry_label(entries[index])} ({kind}s) is timed at {instance} "
                                 f"in {where}")


def worst_of(figures, ports, key, larger):
    values = [figures[port][key] for port in ports if key in figures.get(port, {})]
    if not values:
        return None
    return (max if larger else min)(values, key=lambda item: item[0])


def alone_slack(alone):
    """The partition's own worst late and early slack per port, over its pins."""
    slack = {}
    for (_, port, _), row in alone.items():
        entry = slack.setdefault(port, {"late": None, "early": None})
        for key, field in (("late", "slack_late"), ("early", "slack_early")):
            value = row[field]
            if value is not None and (entry[key] is None or value < entry[key]):
                entry[key] = value
    return slack


def worse(a, b, larger):
    if a is None:
        return b
    if b is None:
        return a
    return max(a, b) if larger else min(a, b)


def format_ps(value):
    return "" if value is None else f"{value:.0f}"


def bus_label(port, bits):
    indices = sorted(bit_index(name) for name in bits if bit_index(name) is not None)
    if indices:
        return f"{port}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{port}[{indices[0]}]"
    return port


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}" if cell != "" else "     -")
    lines.append("")
    return lines


def bus_pattern(bus, bits):
    return f"{bus}[*]" if any(bit_index(bit) is not None for bit in bits) else bus


def sdc_match(name, pattern):
    """Port name against an SDC pattern, in which only * and ? are wildcards."""
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def patch_sdc(text, port_names, budget_of):
    """The partition's SDC with each delay line set to its ports' revision 2 budgets.

    A line whose ports now have different budgets becomes one line for each
    budget, naming the ports' buses."""
    variables = {}
    for match in re.finditer(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.MULTILINE):
        patterns = match.group(2).split()
        variables[match.group(1)] = [name for name in port_names
                                     if any(sdc_match(name, pattern) for pattern in patterns)]
    lines = text.splitlines(keepends=True)
    line_pattern = re.compile(r"^(set_(input|output)_delay \{\*\}\$outside -(max|min) )(-?\d+) \$(\w+)(\s*)$")
    for number, line in enumerate(lines):
        match = line_pattern.match(line)
        if not match:
            continue
        head, kind, side, value, variable, end = match.groups()
        if variable not in variables:
            raise TableError(f"SDC line {number + 1}: ${variable} is not a list of ports")
        by_budget = {}
        for name in variables[variable]:
            budget = budget_of.get((name, kind))
            if budget is not None:
                by_budget.setdefault(budget[side], {}).setdefault(bus_name(name), []).append(name)
        if not by_budget:
            continue
        if len(by_budget) == 1:
            lines[number] = f"{head}{next(iter(by_budget))} ${variable}{end}"
            continue
        split = []
        for budget, buses in sorted(by_budget.items()):
            names = " ".join(bus_pattern(bus, bits) for bus, bits in sorted(buses.items()))
            split.append(f"{head}{budget} [get_ports {{{names}}}]\n")
        lines[number] = "".join(split)
    return "".join(lines)


def write_entries(entries, bus_budgets, path):
    """The sign-off entries with one entry for each set of buses that share a budget."""
    lines = []
    for index, entry in enumerate(entries):
        split = [item for item in bus_budgets if item["entry"] == index]
        if not split:
            lines.append("[[timing.port]]")
            lines += [f"{key} = {toml_value(value)}" for key, value in entry.items()]
            lines.append("")
            continue
        merged = {}
        for item in split:
            key = (item["kind"], item["min"], item["max"])
            merged.setdefault(key, []).append(item["pattern"])
        for (kind, low, high), names in merged.items():
            lines.append("[[timing.port]]")
            lines.append(f"name = {toml_value(sorted(names))}")
            if "modes" in entry:
                lines.append(f"modes = {toml_value(entry['modes'])}")
            lines.append(f"{kind}_ns = {toml_value([round(low / 1000.0, 3), round(high / 1000.0, 3)])}")
            if "against" in entry:
                lines.append(f"against = {toml_value(entry['against'])}")
            lines.append("")
    path.write_text("\n".join(lines))


def toml_value(value):
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, str):
        return f'"{value}"'
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def propose(args):
    """The one-time rebudget that revision 2 was taken with.

    It reads the budgets in force as revision 1 and proposes revision 2 from
    the same flat figures, so it can never find a budget short. Since the
    freeze, only check() judges the budgets."""
    instances = args.instances.split()
    config = tomllib.loads(args.entries.read_text())
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        raise TableError(f"{args.entries}: no [[timing.port]] entries")

    # REVISION 1 BUDGETS
    # The constraints as the partition's own session read them must give every
    # port with a budget exactly the sign-off entry's delays.
    delays = read_delays(args.alone / f"{MODE}_slow" / "constraints.sdc")
    groups = {}
    for port in sorted(delays):
        for kind in ("input", "output"):
            key = f"{kind}_ns"
            index = entry_for(entries, port, key, MODE)
            if index is None:
                continue
            low, high = (value * 1000.0 for value in entries[index][key])
            applied_max = delays[port].get((kind, "max"))
            applied_min = delays[port].get((kind, "min"))
            if applied_max is None or applied_min is None:
                continue
            if abs(applied_max - high) > 0.01 or applied_min > low + 0.01:
                raise TableError(f"{port}: the constraints give {kind} delays {applied_min:g} and {applied_max:g} ps, "
                                 f"the sign-off entry {low:g} and {high:g} ps")
            groups.setdefault((index, kind), {"min": low, "max": high, "ports": set()})["ports"].add(port)
    if not groups:
        raise TableError("no port has a budget in the functional mode")

    # FLAT FIGURES AS BUDGETS
    estimate = []
    sessions = {}
    figures = {}
    untimed = set()
    missing = set()
    own_slack = {}
    for corner in CORNERS:
        session = f"{MODE}_{corner}"
        summary = read_summary(args.flat / session / "summary.txt")
        read_summary(args.alone / session / "summary.txt")
        if re.search(r"^estimate ", summary, re.MULTILINE):
            estimate.append(session)
        sessions[session] = summary
        flat = read_ports(args.flat / session / "ports.tsv")
        alone = read_ports(args.alone / session / "ports.tsv")
        session_figures, session_untimed, session_missing = port_figures(flat, alone, delays, instances)
        untimed |= session_untimed
        missing |= {(session,) + item for item in session_missing}
        for port, figure in session_figures.items():
            total = figures.setdefault(port, {})
            for key, value in figure.items():
                larger = key in ("late", "late_slack")
                keep(total, key, value[0], value[1] + ("" if corner == "slow" else ", fast"), larger)
        for port, slack in alone_slack(alone).items():
            total = own_slack.setdefault(port, {"late": None, "early": None})
            total["late"] = worse(total["late"], slack["late"], False)
            total["early"] = worse(total["early"], slack["early"], False)

    check_seen(groups, entries, instances, untimed, {item[1:] for item in missing}, args.flat)
    if missing:
        session, instance, port = sorted(missing)[0]
        raise TableError(f"{args.flat / session}: {instance}/{port} is missing ({len(missing)} ports in all)")

    # REVISION 2
    # Each bus gets its own budget: its worst flat figure, or the figure that
    # gives its worst flat slack where that is larger, plus the margin. The
    # second counts the clock paths that launch and capture share, where the
    # partition's own timing counts those of its reference register.
    bus_budgets = []
    notes = []
    uncovered = []
    budget_of = {}
    for (index, kind), group in sorted(groups.items()):
        by_bus = {}
        for port in group["ports"]:
            by_bus.setdefault(bus_name(port), []).append(port)
        for bus, bits in sorted(by_bus.items()):
            label = f"``{bus_label(bus, bits)}`` ({kind})"
            pattern = bus
            if any(bit_index(bit) is not None for bit in bits):
                pattern = f"{bus}*"
                others = [name for name in delays if fnmatch.fnmatchcase(name, pattern) and bus_name(name) != bus]
                if others:
                    raise TableError(f"{pattern} would also name {others[0]}")
            item = {"entry": index, "kind": kind, "bus": bus, "bits": bits, "pattern": pattern,
                    "label": bus_label(bus, bits), "old_max": group["max"], "old_min": group["min"]}
            for key in ("late", "late_slack", "early", "early_slack", "flat_slack", "flat_hold"):
                item[key] = worst_of(figures, bits, key, key in ("late", "late_slack"))
            own_late = min((own_slack[port]["late"] for port in bits
                            if own_slack.get(port, {}).get("late") is not None), default=None)
            own_early = min((own_slack[port]["early"] for port in bits
                             if own_slack.get(port, {}).get("early") is not None), default=None)

            need_late = max((value[0] for value in (item["late"], item["late_slack"]) if value), default=None)
            maximum = group["max"] if need_late is None else round_up(need_late + args.margin, args.round)
            item["credit"] = (need_late - item["late"][0]) if item["late"] and need_late is not None else None
            if own_late is not None and own_late - (maximum - group["max"]) < 0:
                held = group["max"] + round_down(own_late, args.round)
                notes.append(f"{label}: the flat timing with the margin needs {maximum:.0f} ps, but the partition "
                             f"meets only {group['max'] + own_late:.0f} ps, so the budget is held at {held:.0f} ps")
                maximum = held
            if need_late is not None and need_late > maximum:
                uncovered.append(f"{label}: the flat timing needs {need_late:.0f} ps, above {maximum:.0f} ps")

            need_early = min((value[0] for value in (item["early"], item["early_slack"]) if value), default=None)
            minimum = group["min"]
            if need_early is not None:
                minimum = min(group["min"], round_down(need_early - args.margin, args.round))
            if own_early is not None and own_early - (group["min"] - minimum) < 0:
                held = group["min"] - round_down(own_early, args.round)
                notes.append(f"{label}: the flat hold timing with the margin needs a least delay of {minimum:.0f} ps, "
                             f"but the partition's hold slack allows only {held:.0f} ps")
                minimum = held
            if need_early is not None and need_early < minimum:
                uncovered.append(f"{label}: the flat hold timing needs a least delay of {need_early:.0f} ps, "
                                 f"below {minimum:.0f} ps")
            item["max"], item["min"] = int(round(maximum)), int(round(minimum))
            item["own_late"] = None if own_late is None else own_late - (maximum - group["max"])
            item["own_early"] = None if own_early is None else own_early - (group["min"] - minimum)
            bus_budgets.append(item)
            for port in bits:
                budget_of[(port, kind)] = item

    # SHIFT MODE
    shift_lines = []
    for corner in CORNERS:
        session = f"{SHIFT}_{corner}"
        flat_dir, alone_dir = args.flat / session, args.alone / session
        read_summary(flat_dir / "summary.txt")
        read_summary(alone_dir / "summary.txt")
        if re.search(r"^estimate ", (flat_dir / "summary.txt").read_text(), re.MULTILINE):
            estimate.append(session)
        sessions[session] = (flat_dir / "summary.txt").read_text()
        shift_delays = read_delays(alone_dir / "constraints.sdc")
        shift_figures, _, shift_missing = port_figures(read_ports(flat_dir / "ports.tsv"),
                                                       read_ports(alone_dir / "ports.tsv"), shift_delays, instances)
        if shift_missing:
            raise TableError(f"{flat_dir}: {len(shift_missing)} ports are missing")
        worst = None
        for port, figure in shift_figures.items():
            if "late" not in figure:
                continue
            kind = "input" if ("input", "max") in shift_delays[port] else "output"
            room = shift_delays[port][(kind, "max")] - figure["late"][0]
            if worst is None or room < worst[0]:
                worst = (room, port, figure["late"][1], figure["late"][0], shift_delays[port][(kind, "max")])
        if worst is None:
            raise TableError(f"{flat_dir}: no port is timed in the shift mode")
        shift_lines.append(worst + (corner,))

    # TABLE
    rows = []
    hold_rows = []
    for item in bus_budgets:
        name = f"``{item['label']}``"
        late, early = item["late"], item["early"]
        rows.append([name, item["kind"], format_ps(item["old_max"]),
                     format_ps(late[0]) if late else "not timed", late[1] if late else "",
                     format_ps(item["credit"]), str(item["max"]),
                     format_ps(item["max"] - late[0]) if late else "",
                     format_ps(item["flat_slack"][0]) if item["flat_slack"] else "",
                     format_ps(item["own_late"])])
        hold_rows.append([name, item["kind"], format_ps(item["old_min"]),
                          format_ps(early[0]) if early else "not timed", early[1] if early else "",
                          str(item["min"]), format_ps(item["flat_hold"][0]) if item["flat_hold"] else "",
                          format_ps(item["own_early"])])

    slack_rows = []
    for session, summary in sessions.items():
        for line in summary.splitlines():
            match = re.match(r"^worst (\S+) setup (\S+) hold (\S+)", line)
            if match:
                slack_rows.append([session.replace("_", ", "), match.group(1), match.group(2), match.group(3)])

    hashes = []
    for path in (args.flat / f"{MODE}_slow" / "inputs.sha256", args.alone / f"{MODE}_slow" / "inputs.sha256"):
        if path.is_file():
            for line in path.read_text().splitlines():
                digest, name = line.split(maxsplit=1)
                if not name.endswith((".tcl", ".sdc")) and (digest[:12], name) not in hashes:
                    hashes.append((digest[:12], name))

    title = "Revision 2 port budgets"
    if estimate:
        title += " (estimate)"
    lines = [title, "=" * len(title), ""]
    lines += [
        "Generated by ``scripts/budget_table.py`` from the flat timing of ``flow/flat.mk``"
        " (``make budget-table``). Do not edit by hand.",
        "",
    ]
    if estimate:
        lines += [
            f"The top's parasitics in {', '.join(sorted(set(estimate)))} are estimated from placement, not "
            "extracted, so every figure here is an estimate and no budget may be taken from it.",
            "",
        ]
    if hashes:
        lines += ["The flat timing read these files (first 12 digits of SHA-256):", ""]
        lines += [f"* ``{name}`` {digest}" for digest, name in hashes]
        lines += [""]
    lines += [
        "Each flat figure is the partition's budget that gives, in the partition's own timing, the same arrival "
        "(inputs) or required time (outputs) at the partition's first or last cell as the flat timing does, "
        "counted from the mean clock arrival at that instance's registers. The worst figure over the four "
        "instances and both corners is shown, with its instance (the fast corner is named). Clock credit is what "
        "the partition's own timing gains on the port's paths from the clock path that its launch or capture "
        "shares with its reference register, beyond what the flat paths share. The revision 2 budget is the "
        f"worst flat figure plus the clock credit plus {args.margin:g} ps, rounded up to {args.round:g} ps. The top "
        "keeps the difference between the revision 2 budget and the worst flat figure. Flat slack is the worst "
        "slack on the port's paths in the flat timing. Partition slack is the partition's own worst slack on the "
        "port's paths at the revision 2 budget.",
        "",
    ]
    lines += list_table("Latest arrival and required time, functional mode (ps)",
                        ["port", "direction", "revision 1", "worst flat", "instance", "clock credit", "revision 2",
                         "top keeps", "flat slack", "partition slack"], rows)
    lines += [
        "The least delays are taken the same way from the earliest flat arrival and the earliest required time. "
        f"A least delay that the flat timing stays above by {args.margin:g} ps is kept.",
        "",
    ]
    lines += list_table("Least delays, functional mode (ps)",
                        ["port", "direction", "revision 1", "earliest flat", "instance", "revision 2",
                         "flat hold slack", "partition hold slack"], hold_rows)
    shift_text = []
    for room, port, instance, figure, budget, corner in shift_lines:
        shift_text.append(f"at the {corner} corner the worst port is ``{port}`` of ``{instance}`` at "
                          f"{figure:.0f} ps against {budget:.0f} ps")
    lines += [
        "The shift mode keeps its budgets of 40% of the period. " + "; ".join(shift_text)[:1].upper()
        + "; ".join(shift_text)[1:] + ".",
        "",
    ]
    if untimed:
        names = sorted({port for _, port in untimed})
        lines += [
            "Ports with no timed path in the flat timing at some instance (constant or unread): "
            + ", ".join(f"``{name}``" for name in names) + ".",
            "",
        ]
    if notes:
        lines += ["Budgets held below the flat figure plus the full margin by the partition's own timing:", ""]
        lines += [f"* {note}" for note in notes]
        lines += [""]
    if uncovered:
        lines += ["Ports whose revision 2 budget does not cover the flat slack:", ""]
        lines += [f"* {item}" for item in uncovered]
        lines += [""]
    lines += list_table("Flat slack by session (ps)", ["mode, corner", "endpoints", "setup", "hold"], slack_rows)
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(lines))

    # PROPOSAL
    args.proposal.parent.mkdir(parents=True, exist_ok=True)
    write_entries(entries, bus_budgets, args.proposal.with_suffix(".toml"))
    sdc_text = args.sdc.read_text()
    patched = patch_sdc(sdc_text, sorted(delays), budget_of)
    args.proposal.with_suffix(".sdc").write_text(patched)
    diff = difflib.unified_diff(sdc_text.splitlines(keepends=True), patched.splitlines(keepends=True),
                                fromfile=str(args.sdc), tofile=str(args.sdc))
    args.proposal.with_suffix(".diff").write_text("".join(diff))

    for item in bus_budgets:
        print(f"BUDGET {item['label']} {item['kind']}: revision 1 [{item['old_min']:.0f}, {item['old_max']:.0f}] ps,"
              f" revision 2 [{item['min']}, {item['max']}] ps")
    for note in notes:
        print(f"HELD {note}")
    for item in uncovered:
        print(f"UNCOVERED {item}")
    print(f"TABLE {args.table}{' (estimate)' if estimate else ''}; entries and SDC in {args.proposal}.*")
    if uncovered:
        raise TableError(f"{len(uncovered)} ports not covered by their revision 2 budget; see {args.table}")


def read_period(path):
    periods = re.findall(r"^create_clock\s.*-period\s+([\d.]+)", path.read_text(), re.MULTILINE)
    if len(periods) > 1:
        raise TableError(f"{path}: {len(periods)} clocks, expected one")
    return float(periods[0]) if periods else None


def frozen_budgets(entries, delays, mode, period):
    """Budgets of one mode from the sign-off entries, by entry and direction.

    The first entry that names a port and sets its direction binds, in ns or
    in percent of the period. The constraints that the partition's own session
    read must carry that budget: the same latest delay and a least delay no
    larger."""
    groups = {}
    for port in sorted(delays):
        for kind in ("input", "output"):
            found = []
            for key, scale in ((f"{kind}_ns", 1000.0), (f"{kind}_pct", period and period / 100.0)):
                index = entry_for(entries, port, key, mode)
                if index is not None:
                    found.append((index, key, scale))
            applied_max = delays[port].get((kind, "max"))
            applied_min = delays[port].get((kind, "min"))
            if not found or applied_max is None or applied_min is None:
                continue
            index, key, scale = min(found)
            if scale is None:
                raise TableError(f"{port}: a budget in percent of the period, but the {mode} constraints have no clock")
            low, high = (value * scale for value in entries[index][key])
            if abs(applied_max - high) > 0.01 or applied_min > low + 0.01:
                raise TableError(f"{port}: the {mode} constraints give {kind} delays {applied_min:g} and "
                                 f"{applied_max:g} ps, the sign-off entry {low:g} and {high:g} ps")
            groups.setdefault((index, kind), {"min": low, "max": high, "ports": set()})["ports"].add(port)
    if not groups:
        raise TableError(f"no port has a budget in the {mode} mode")
    return groups


def flat_need(figures, bits, late):
    """Worst flat figure of a bus over the instances, with its clock credit.

    Late: the largest of the flat figure and the figure that gives the flat
    slack. Early: the smallest of the two. The credit is their distance from
    the flat figure alone, and the instance is where the result is worst."""
    flat_key, slack_key = ("late", "late_slack") if late else ("early", "early_slack")
    flat = worst_of(figures, bits, flat_key, late)
    slack = worst_of(figures, bits, slack_key, late)
    found = [item for item in (flat, slack) if item]
    if not found:
        return None
    value, instance = (max if late else min)(found, key=lambda item: item[0])
    return {"flat": flat[0] if flat else None, "credit": abs(value - flat[0]) if flat else None,
            "need": value, "instance": instance}


def simple_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. rubric:: {title}", "", rule]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        cells = [str(cell) for cell in row]
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines += [rule, ""]
    return lines


def format_tenth(value):
    return "" if value is None else f"{value:.1f}"


def check(args):
    """Each frozen budget against the worst instance, by mode, corner and side."""
    instances = args.instances.split()
    config = tomllib.loads(args.entries.read_text())
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        raise TableError(f"{args.entries}: no [[timing.port]] entries")

    rows = []
    failures = []
    violations = []
    estimate = []
    slack_rows = []
    for mode in (MODE, SHIFT):
        for corner in CORNERS:
            session = f"{mode}_{corner}"
            flat_dir, alone_dir = args.flat / session, args.alone / session

            # SESSION
            summary = read_summary(flat_dir / "summary.txt")
            read_summary(alone_dir / "summary.txt")
            if re.search(r"^estimate ", summary, re.MULTILINE):
                estimate.append(session)
            for line in summary.splitlines():
                match = re.match(r"^worst (\S+) setup (\S+) hold (\S+)", line)
                if match:
                    slack_rows.append([mode, corner] + list(match.groups()))
            match = re.search(r"^worst all setup (-?[\d.]+) hold (-?[\d.]+)", summary, re.MULTILINE)
            if not match:
                raise TableError(f"{flat_dir / 'summary.txt'}: no worst slack of all endpoints")
            for check_name, slack in zip(("setup", "hold"), match.groups()):
                if float(slack) < 0:
                    violations.append(f"{mode} {corner}: flat {check_name} slack {slack} ps")
            constraints = alone_dir / "constraints.sdc"
            delays = read_delays(constraints)
            groups = frozen_budgets(entries, delays, mode, read_period(constraints))
            figures, untimed, missing = port_figures(read_ports(flat_dir / "ports.tsv"),
                                                     read_ports(alone_dir / "ports.tsv"), delays, instances)
            check_seen(groups, entries, instances, untimed, missing, flat_dir)
            if missing:
                instance, port = sorted(missing)[0]
                raise TableError(f"{flat_dir}: {instance}/{port} is missing ({len(missing)} ports in all)")

            # BUSES
            for (index, kind), group in sorted(groups.items()):
                by_bus = {}
                for port in group["ports"]:
                    by_bus.setdefault(bus_name(port), []).append(port)
                for bus, bits in sorted(by_bus.items()):
                    for side, budget in (("late", group["max"]), ("early", group["min"])):
                        need = flat_need(figures, bits, side == "late")
                        row = {"port": bus_label(bus, bits), "kind": kind, "mode": mode, "corner": corner,
                               "side": side, "budget": budget, "need": need, "room": None}
                        if need is not None:
                            room = budget - need["need"] if side == "late" else need["need"] - budget
                            row["room"] = round(room, 1)
                        rows.append(row)
                        if row["room"] is not None and row["room"] < 0:
                            failures.append(row)

    # REPORT
    def cells(row, with_place):
        need = row["need"] or {}
        place = [row["mode"], row["corner"]] if with_place else [row["corner"]]
        return ([f"``{row['port']}``", row["kind"]] + place + [f"{row['budget']:.0f}",
                format_tenth(need.get("flat")) if need else "not timed", format_tenth(need.get("credit")),
                format_tenth(need.get("need")), need.get("instance", ""), format_tenth(row["room"])])

    title = "Revision 2 port budgets against the flat timing"
    if estimate:
        title += " (estimate)"
    lines = [title, "=" * len(title), ""]
    lines += [
        "Generated by ``scripts/budget_table.py check`` from the flat timing of ``flow/flat.mk`` "
        "(``make budget-check``). Do not edit by hand.",
        "",
    ]
    if estimate:
        lines += [
            f"The top's parasitics in {', '.join(estimate)} are estimated from placement, not extracted, so "
            "every figure here is an estimate.",
            "",
        ]
    hashes = []
    for path in (args.flat / f"{MODE}_slow" / "inputs.sha256", args.alone / f"{MODE}_slow" / "inputs.sha256"):
        if path.is_file():
            for line in path.read_text().splitlines():
                digest, name = line.split(maxsplit=1)
                if not name.endswith((".tcl", ".sdc")) and (digest[:12], name) not in hashes:
                    hashes.append((digest[:12], name))
    if hashes:
        lines += ["The flat timing read these files (first 12 digits of SHA-256):", ""]
        lines += [f"* ``{name}`` {digest}" for digest, name in hashes]
        lines += [""]
    lines += [
        f"The revision 2 budgets are the frozen entries of ``{args.entries}``, which the partition's constraints "
        "carry. A flat figure is the budget under which the partition's own timing sees the flat arrival "
        "(inputs) or required time (outputs) at its first or last cell. Clock credit is what the partition's "
        "own timing gains from the clock path that a port's register shares with its reference register: the "
        "latest figure is raised, and the earliest lowered, to the figure that gives the flat slack where that "
        "is worse. Over the four instances, the latest figure plus its credit must not exceed the revision 2 "
        "latest delay, and the earliest figure less its credit must not fall below the revision 2 least delay. "
        "Room is the distance to the budget, negative where it is not covered. The instance is where the "
        "figure with its credit is worst.",
        "",
    ]
    header = ["port", "direction", "corner", "revision 2", "flat", "credit", "flat with credit", "instance", "room"]
    if violations:
        lines += ["The flat timing does not meet:", ""]
        lines += [f"* {item}" for item in violations]
        lines += [""]
    if failures:
        lines += ["Budgets that do not cover their worst instance:", ""]
        lines += simple_table("Uncovered (ps)", header[:2] + ["mode"] + header[2:],
                              [cells(row, True) for row in failures])
    else:
        lines += ["Every revision 2 budget covers its worst instance in both modes at both corners.", ""]
    for mode in (MODE, SHIFT):
        for side, name in (("late", "Latest delay"), ("early", "Least delay")):
            selected = [cells(row, False) for row in rows if row["mode"] == mode and row["side"] == side]
            lines += simple_table(f"{name}, {'functional' if mode == MODE else 'shift'} mode (ps)", header, selected)
    lines += simple_table("Flat slack by session (ps)", ["mode", "corner", "endpoints", "setup", "hold"], slack_rows)
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(lines))

    for row in failures:
        need = row["need"]
        sign = "+" if row["side"] == "late" else "-"
        credit = "" if need["credit"] is None else f" {sign} credit {need['credit']:.1f}"
        flat = "" if need["flat"] is None else f"flat {need['flat']:.1f}{credit} = "
        what = "latest delay" if row["side"] == "late" else "least delay"
        print(f"UNCOVERED {row['port']} ({row['kind']}) {row['mode']} {row['corner']} {need['instance']}: "
              f"revision 2 {what} {row['budget']:.0f} ps, {flat}{need['need']:.1f} ps")
    for item in violations:
        print(f"VIOLATED {item}")
    print(f"CHECK {args.table}{' (estimate)' if estimate else ''}: {len(rows)} rows, {len(failures)} uncovered, "
          f"{len(violations)} flat slacks negative")
    if failures or violations:
        raise TableError(f"{len(failures)} rows not covered by their revision 2 budget, {len(violations)} negative "
                         f"flat slacks; see {args.table}")


def main():
    parser = argparse.ArgumentParser(description="Port budgets of the partition against the flat timing.")
    commands = parser.add_subparsers(dest="command", required=True)

    proposal = commands.add_parser("propose", help="revision 2 from the first flat timing (history)")
    proposal.add_argument("--sdc", required=True, type=Path, help="partition functional constraints")
    proposal.add_argument("--margin", required=True, type=float, help="ps added to the worst flat figure")
    proposal.add_argument("--round", required=True, type=float, help="ps to which budgets are rounded")
    proposal.add_argument("--proposal", required=True, type=Path, help="prefix of the proposed entries and SDC")
    frozen = commands.add_parser("check", help="the frozen budgets against the flat timing")

    for command in (proposal, frozen):
        command.add_argument("--entries", required=True, type=Path, help="partition sign-off configuration")
        command.add_argument("--flat", required=True, type=Path, help="folder of the flat sessions")
        command.add_argument("--alone", required=True, type=Path, help="folder of the partition's own sessions")
        command.add_argument("--instances", required=True)
        command.add_argument("--table", required=True, type=Path)
    args = parser.parse_args()

    if args.command == "propose":
        propose(args)
    else:
        check(args)


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"budget table: {error}", file=sys.stderr)
        sys.exit(1)
