#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# Figures are printed in mW to three decimals, so half a unit of the last
# digit is the rounding that the group sums may differ from sign-off's by.
ROUNDING_MW = 0.0005

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# CELL CLASSES OF THE KIT
# Latches (DHL, DLL) are left out on purpose: the design has none, and one
# would need a group of its own.
KIT_SUFFIX = r"_ASAP7_75t_(?:R|L|SL)"
CELL_CLASSES = [
    ("register", r"(?:SDFH|SDFL|DFFHQN|DFFHQ|DFFLQN|DFFLQ|DFFASRHQN)x\w+"),
    ("clock_gate", r"ICGx\w+"),
    ("buffer", r"(?:BUF|HB\d|INV|CKINVDC)x\w+"),
    ("tie", r"TIE(?:HI|LO)x\w+"),
    ("physical", r"(?:FILLER|FILLERxp5|DECAPx\w+|TAPCELL|TAPCELL_WITH_FILLER)"),
    ("logic", r"(?:A2O1A1I|A2O1A1O1I|O2A1O1I|AND\d|OR\d|NAND\d|NOR\d|XOR2|XNOR2|AOI?\d+|OAI?\d+|MAJI?|FA|HA)x\w+"),
]
CELL_PATTERNS = [(name, re.compile(pattern + KIT_SUFFIX)) for name, pattern in CELL_CLASSES]
SRAM_PATTERN = re.compile(r"fakeram\w*")

# Output pins of the kit's standard cells; every other pin is an input.
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK"}

GROUPS = [
    ("sram", "SRAMs"),
    ("partition", "partitions"),
    ("clock", "clock network"),
    ("register", "registers"),
    ("other", "other logic"),
    ("physical", "fill, decap and taps"),
]


class Fault(Exception):
    pass


# SIGN-OFF CONFIGURATION
def read_config(path, root):
    """The configuration with its includes: files.def, power.macro_mw and the macros."""
    if not path.is_file():
        raise Fault(f"{path}: missing")
    config = tomllib.loads(path.read_text())
    merged = {"def": config.get("files", {}).get("def"), "macro_mw": {}, "macros": list(config.get("macro", []))}
    merged["macro_mw"].update(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = read_config(root / include, root)
        merged["def"] = merged["def"] or included["def"]
        merged["macro_mw"].update(included["macro_mw"])
        merged["macros"] += included["macros"]
    return merged


def build_path(name, build):
    """A configuration's path, with build/ pointed at the build folder given."""
    if build is not None and (name == "build" or name.startswith("build/")):
        return Path(build) / name[len("build/"):]
    return Path(name)


# SIGN-OFF REPORT
def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Fault(f"{path}: missing")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if power is None:
        raise Fault(f"{path}: no power check")
    if power.get("status") != "pass":
        raise Fault(f"{path}: the power check did not pass ({power.get('status')})")
    figures = report.get("figures", {})
    for name in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]:
        if not isinstance(figures.get(name), (int, float)):
            raise Fault(f"{path}: no figure {name}")
    return report


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_input(report, key, path, what):
    """The file read must be the one that sign-off read under that name."""
    expected = report.get("inputs", {}).get(key)
    if expected is None:
        raise Fault(f"sign-off report lists no input {key} ({what})")
    if file_digest(path) != expected:
        raise Fault(f"{path} is not the {what} that sign-off read as {key}")


# INSTANCE TABLE
def read_instances(path):
    if not path.is_file():
        raise Fault(f"{path}: missing")
    text = path.read_text()
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise Fault(f"{path} line 1: not the header {' '.join(TABLE_HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER):
            raise Fault(f"{path} line {number}: {len(fields)} fields, not {len(TABLE_HEADER)}: {line[:120]}")
        name, cell = fields[:2]
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Fault(f"{path} line {number}: a power figure is not a number: {line[:120]}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise Fault(f"{path} line {number}: a power figure is not finite: {line[:120]}")
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            raise Fault(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if not name or not cell:
            raise Fault(f"{path} line {number}: no instance or cell name")
        if name in instances:
            raise Fault(f"{path} line {number}: instance {name} listed twice")
        instances[name] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3)
    if not text.endswith("\n"):
        raise Fault(f"{path} line {len(lines)}: no line end, so the table may be cut short")
    return instances


# LAYOUT
def def_statements(path, section):
    """Statements of one DEF section, each up to its semicolon, and the count that the section declares."""
    declared = None
    statements = []
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            text = line.strip()
            if declared is None:
                match = re.fullmatch(rf"{section}\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                continue
            if text == f"END {section}":
                if statement:
                    raise Fault(f"{path} line {number}: {section} ends inside a statement")
                if len(statements) != declared:
                    raise Fault(f"{path}: {len(statements)} {section.lower()} read, {declared} declared")
                return statements
            if not text:
                continue
            statement.append(text)
            if text.endswith(";"):
                statements.append((number, " ".join(statement)))
                statement = []
    raise Fault(f"{path}: no complete {section} section")


def read_layout(path):
    """Each component's cell, and for each net its connections and whether it is a clock net."""
    if not path.is_file():
        raise Fault(f"{path}: missing")
    components = {}
    for number, statement in def_statements(path, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(?:\s|;)", statement)
        if not match:
            raise Fault(f"{path} line {number}: component not understood: {statement[:120]}")
        name = match.group(1).replace("\\", "")
        if name in components:
            raise Fault(f"{path} line {number}: component {name} twice (after removing escapes)")
        components[name] = match.group(2)

    nets = []
    for number, statement in def_statements(path, "NETS"):
        head = re.split(r"\s\+\s|\s\+$|;$", statement, maxsplit=1)[0]
        match = re.fullmatch(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*", head)
        if not match:
            raise Fault(f"{path} line {number}: net not understood: {statement[:120]}")
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        nets.append((match.group(1), pins, use is not None and use.group(1) == "CLOCK"))
    return components, nets


# GROUPS
def cell_class(cell, blocks):
    if SRAM_PATTERN.fullmatch(cell):
        return "sram"
    if cell in blocks:
        return "partition"
    for name, pattern in CELL_PATTERNS:
        if pattern.fullmatch(cell):
            return name
    return None


def assign_groups(instances, components, nets, blocks):
    classes = {}
    unknown = sorted({cell for cell, *_ in instances.values() if cell_class(cell, blocks) is None})
    if unknown:
        raise Fault(f"no cell class for {len(unknown)} cells: {' '.join(unknown[:8])}")
    for name, (cell, *_) in instances.items():
        classes[name] = cell_class(cell, blocks)

    # Clock network: every clock gate, and every other non-register standard
    # cell whose output drives a net that the layout marks as a clock net.
    clock_drivers = set()
    clock_nets = 0
    for net, pins, is_clock in nets:
        if not is_clock:
            continue
        clock_nets += 1
        for instance, pin in pins:
            if pin in OUTPUT_PINS and classes.get(instance) in ("buffer", "logic", "tie"):
                clock_drivers.add(instance)
    if not clock_nets:
        raise Fault("the layout marks no net as a clock net (USE CLOCK)")

    # A register clock pin off the marked nets would mean that the marks miss part of the tree.
    for net, pins, is_clock in nets:
        if is_clock:
            continue
        for instance, pin in pins:
            if pin in CLOCK_PINS and classes.get(instance) in ("register", "clock_gate"):
                raise Fault(f"clock pin {instance}/{pin} is on net {net}, which the layout does not mark as a clock net")

    groups = {}
    for name, kind in classes.items():
        if kind in ("sram", "partition", "register", "physical"):
            groups[name] = kind
        elif kind == "clock_gate" or name in clock_drivers:
            groups[name] = "clock"
        else:
            groups[name] = "other"
    return groups, clock_nets


def fixed_power(config, instances, report, build, block_reports):
    """Power that sign-off adds to each macro instance: power.macro_mw, or a block's own run."""
    fixed = {}
    blocks = {}
    for macro in config["macros"]:
        name = macro.get("name")
        if SRAM_PATTERN.fullmatch(name or "") or not (macro.get("lef") or macro.get("lib")):
            continue
        given = block_reports.get(name)
        key = macro.get("report")
        if given is None and key is None:
            raise Fault(f"hardened block {name} names no report of its own run; give --block-report {name}=PATH")
        path = Path(given) if given else build_path(key, build)
        if not path.is_file():
            raise Fault(f"{path}: missing (the run of hardened block {name})")
        if key is not None:
            check_input(report, key, path, f"report of block {name}")
        figure = json.loads(path.read_text()).get("figures", {}).get("power_mw")
        if not isinstance(figure, (int, float)):
            raise Fault(f"{path}: no figure power_mw")
        blocks[name] = (figure, str(path))
    cells = {cell for cell, *_ in instances.values()}
    for cell in cells:
        if cell in blocks:
            fixed[cell] = blocks[cell][0]
        elif cell in config["macro_mw"]:
            fixed[cell] = float(config["macro_mw"][cell])
    return fixed, blocks


# TABLE
def print_table(name, sums, total, level_mw):
    print(f".. list-table:: {name}: power by group on the workload (mW)")
    print("   :header-rows: 1")
    print()
    columns = ["group", "cells", "internal", "switching", "leakage", "fixed", "total", "share"]
    print("   * - " + "\n     - ".join(columns))
    for key, label in GROUPS:
        row = sums[key]
        if key in ("sram", "partition") and not row[0]:
            continue
        group_mw = sum(row[1:])
        values = [label, f"{row[0]:,}"] + [f"{value:.3f}" for value in row[1:]]
        print("   * - " + "\n     - ".join(values + [f"{group_mw:.3f}", f"{100 * group_mw / level_mw:.1f} %"]))
    values = ["all", f"{total[0]:,}"] + [f"{value:.3f}" for value in total[1:]]
    print("   * - " + "\n     - ".join(values + [f"{level_mw:.3f}", "100.0 %"]))
    print()


def item_text(report, name):
    items = report["checks"]["power"].get("items", [])
    return next((item.get("text", "") for item in items if item.get("name") == name), "")


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off level by group, from sign-off's instance table.")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder, build/signoff/NAME")
    parser.add_argument("--config", required=True, type=Path, help="the level's sign-off configuration")
    parser.add_argument("--def", dest="layout", type=Path, help="the level's DEF (default: the configuration's files.def)")
    parser.add_argument("--build", help="folder that the configuration's build/ paths stand for")
    parser.add_argument("--root", type=Path, default=Path("."), help="project root, for included configurations")
    parser.add_argument("--block-report", action="append", default=[], metavar="CELL=PATH",
                        help="sign-off report of a hardened block's own run")
    parser.add_argument("--name", help="level name in the table (default: sign-off's)")
    parser.add_argument("--own-max-mw", type=float,
                        help="most that the level may take itself, all but its hardened blocks (mW)")
    args = parser.parse_args()

    try:
        block_reports = {}
        for entry in args.block_report:
            cell, separator, path = entry.partition("=")
            if not separator:
                raise Fault(f"--block-report {entry}: not CELL=PATH")
            block_reports[cell] = path

        config = read_config(args.config, args.root)
        report = read_report(args.signoff)
        figures = report["figures"]
        name = args.name or report.get("name", args.signoff.name)

        if args.layout is None and not config["def"]:
            raise Fault(f"{args.config}: no files.def, and no --def given")
        layout = args.layout or build_path(config["def"], args.build)
        if config["def"]:
            check_input(report, config["def"], layout, "layout")

        power_folder = args.signoff / "power"
        instances = read_instances(power_folder / "instances.tsv")
        unannotated_path = power_folder / "unannotated.txt"
        if not unannotated_path.is_file():
            raise Fault(f"{unannotated_path}: missing")
        unannotated = [line for line in unannotated_path.read_text().splitlines() if line.strip()]

        components, nets = read_layout(layout)
        missing = sorted(set(components) - set(instances))
        extra = sorted(set(instances) - set(components))
        if missing or extra:
            raise Fault(f"{layout} and the instance table differ: {len(missing)} instances only in the layout "
                        f"({' '.join(missing[:3])}), {len(extra)} only in the table ({' '.join(extra[:3])})")
        recast = [instance for instance, (cell, *_) in instances.items() if components[instance] != cell]
        if recast:
            first = recast[0]
            raise Fault(f"{len(recast)} instances have another cell in {layout}, e.g. {first}: "
                        f"{components[first]} against {instances[first][0]}")

        fixed, blocks = fixed_power(config, instances, report, args.build, block_reports)
        groups, clock_nets = assign_groups(instances, components, nets, set(blocks))
    except (Fault, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"power-groups: FAULT {error}", file=sys.stderr)
        return 1

    # SUMS BY GROUP
    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in GROUPS}
    for instance, (cell, internal, switching, leakage) in instances.items():
        row = sums[groups[instance]]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += fixed.get(cell, 0.0)
    total = [sum(row[index] for row in sums.values()) for index in range(5)]
    level_mw = sum(total[1:])

    faults = []
    comparisons = [
        ("total", level_mw, figures["power_mw"]),
        ("internal", total[1], figures["internal_power_mw"]),
        ("switching", total[2], figures["switching_power_mw"]),
        ("leakage", total[3], figures["leakage_power_mw"]),
        ("macro", sum(sum(sums[key][1:]) for key in ("sram", "partition")), figures["macro_power_mw"]),
    ]
    for label, ours, theirs in comparisons:
        if abs(ours - theirs) > ROUNDING_MW:
            faults.append(f"{label} power of the groups is {ours:.4f} mW, sign-off gives {theirs:.4f} mW")

    print_table(name, sums, total, level_mw)

    # CHECKS AND NOTES
    print(f"POWER sign-off: {figures['power_mw']:.3f} mW ({item_text(report, 'total')}); groups: {level_mw:.3f} mW")
    split = [("clock", "clock", "clock_power_mw"), ("registers", "register", "sequential_power_mw"),
             ("other logic", "other", "combinational_power_mw")]
    compared = []
    for label, key, figure in split:
        if isinstance(figures.get(figure), (int, float)):
            group_mw = sum(sums[key][1:])
            compared.append(f"{label} {group_mw:.3f}, sign-off's {figure} {figures[figure]:.3f}")
    print(f"POWER groups against sign-off's own split: {'; '.join(compared) or 'sign-off gives no split'}")
    print(f"POWER activity: {item_text(report, 'annotated')}; {len(unannotated)} pins listed as unannotated")
    print(f"POWER layout: {layout}, {len(components):,} instances, {clock_nets} clock nets")
    for cell, mw in sorted(fixed.items()):
        source = f"run {blocks[cell][1]}" if cell in blocks else "power.macro_mw"
        print(f"POWER fixed: {cell} {mw:.3f} mW an instance ({source})")
    own_mw = level_mw - sum(sums["partition"][1:])
    if args.own_max_mw is not None:
        print(f"POWER own share: {own_mw:.3f} mW, at most {args.own_max_mw:.3f} mW")
        if own_mw > args.own_max_mw:
            faults.append(f"own share {own_mw:.3f} mW is above {args.own_max_mw:.3f} mW")
    for fault in faults:
        print(f"power-groups: FAULT {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
