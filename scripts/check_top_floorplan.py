#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

MAX_CHANNEL_UM = 12.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
M6_ORIGIN_UM = 0.016
M6_STEP_UM = 0.064


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def make_value(settings, name):
    """A settings value, with $(shell sed ...) reads of other make files done."""
    value = settings.get(name)
    if value is None:
        raise SystemExit(f"FAIL settings: {name} is not set")
    shell = re.match(r"\$\(shell sed -n 's/\^export (\w+) \*= \*//p' \$\((\w+)\)\)", value)
    if shell:
        other = read_settings(settings[shell.group(2)])
        return make_value(other, shell.group(1))
    return value


def macro_size(lef_path, macro):
    text = open(lef_path).read()
    match = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"FAIL lef: no SIZE for {macro} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def unescape(name):
    return name.replace("\\", "")


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit("FAIL def: no UNITS line")
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(v) / dbu for v in die.groups()]

    components = {}
    for statement in statements(sections(text, "COMPONENTS")):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        location = (int(placed.group(2)) / dbu, int(placed.group(3)) / dbu, placed.group(4)) if placed else None
        components[unescape(words[1])] = (words[2], location)
    design["components"] = components

    pins = {}
    for statement in statements(sections(text, "PINS")):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+\s+LAYER\s+(\w+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        pins[name] = (layer.group(1) if layer else None,
                      (int(placed.group(2)) / dbu, int(placed.group(3)) / dbu) if placed else None,
                      use.group(1) if use else "SIGNAL")
    design["pins"] = pins

    blockages = []
    for match in re.finditer(r"-\s+LAYER\s+(\w+)[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             sections(text, "BLOCKAGES")):
        blockages.append((match.group(1), *[int(v) / dbu for v in match.groups()[1:]]))
    design["blockages"] = blockages

    via_layers = {}
    for statement in statements(sections(text, "VIAS")):
        name = statement.split()[1]
        layers = re.search(r"\+\s+LAYERS\s+(\w+)\s+\w+\s+(\w+)", statement)
        if layers:
            via_layers[name] = {layers.group(1), layers.group(2)}
        else:
            via_layers[name] = set(re.findall(r"RECT\s+(M\d)", statement))
    design["via_layers"] = via_layers

    design["special"] = routes(statements(sections(text, "SPECIALNETS")), dbu, True)
    design["routes"] = routes(statements(sections(text, "NETS")), dbu, False)
    return design


def routes(net_statements, dbu, special):
    """(net, layer, x0, y0, x1, y1, via) for each wire piece and via."""
    pieces = []
    token = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|[A-Za-z_][\w\[\]\\.$]*|-?\d+")
    for statement in net_statements:
        net = unescape(statement.split()[1])
        for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD)\b|\bNEW\b", statement)[1:]:
            words = token.findall(part) and list(token.finditer(part))
            if not words:
                continue
            layer = words[0].group(0)
            last = None
            for word in words[1:]:
                if word.group(0).startswith("("):
                    x = last[0] if word.group(1) == "*" else int(word.group(1)) / dbu
                    y = last[1] if word.group(2) == "*" else int(word.group(2)) / dbu
                    if last is not None:
                        pieces.append((net, layer, last[0], last[1], x, y, None))
                    last = (x, y)
                elif last is not None and not word.group(0).lstrip("-").isdigit() and word.group(0) not in (
                        "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE", "IOWIRE", "PADRING",
                        "BLOCKRING", "FILLWIRE", "DRCFILL", "STYLE", "MASK", "RECT", "VIRTUAL", "TAPER",
                        "TAPERRULE"):
                    pieces.append((net, layer, last[0], last[1], last[0], last[1], word.group(0)))
    return pieces


def via_has(design, via, layer):
    if via in design["via_layers"]:
        return layer in design["via_layers"][via]
    match = re.match(r"VIA(\d)(\d)", via, re.I)
    return bool(match) and layer in (f"M{match.group(1)}", f"M{match.group(2)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    width, height = macro_size(args.lef, "tsu_port")
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    # PARTITION SLOTS AND ORIENTATIONS
    slots = make_value(settings, "TOP_SLOTS").split()
    slot_of = {slots[i]: (slots[i + 1], slots[i + 2]) for i in range(0, len(slots), 3)}
    partitions = {name: location for name, (master, location) in design["components"].items()
                  if master == "tsu_port"}
    if sorted(partitions) != sorted(slot_of):
        fail(f"partitions {sorted(partitions)} against slots {sorted(slot_of)}")
        return report(failures)
    for name, location in partitions.items():
        if location is None:
            fail(f"orientation: {name} is not placed")
            return report(failures)
    left_x = max(loc[0] for name, loc in partitions.items() if slot_of[name][0] == "left")
    for name, (x, y, orientation) in sorted(partitions.items()):
        column, row = slot_of[name]
        expected = "FN" if column == "left" else "N"
        if orientation != expected:
            fail(f"orientation: {name} in the {column} column is {orientation}, not {expected}")
        if (column == "left") != (x <= left_x):
            fail(f"orientation: {name} stands in the wrong column")

    # CHANNEL WIDTHS
    by_slot = {slot_of[name]: loc for name, loc in partitions.items()}
    spine_x0 = spine_x1 = None
    for row in ("near", "far"):
        left, right = by_slot[("left", row)], by_slot[("right", row)]
        spine = right[0] - (left[0] + width)
        print(f"spine width at the {row} pair: {spine:.3f} um")
        if not 0 < spine <= MAX_CHANNEL_UM:
            fail(f"channel: spine at the {row} pair is {spine:.3f} um")
        spine_x0, spine_x1 = left[0] + width, right[0]
    for column in ("left", "right"):
        near, far = by_slot[(column, "near")], by_slot[(column, "far")]
        channel = far[1] - (near[1] + height)
        print(f"channel width in the {column} column: {channel:.3f} um")
        if not 0 < channel <= MAX_CHANNEL_UM:
            fail(f"channel: between the {column} pair is {channel:.3f} um")
    channel_middle = (by_slot[("left", "near")][1] + height + by_slot[("left", "far")][1]) / 2

    # RESERVED M6 BANDS
    count = int(make_value(settings, "TOP_M6_BAND_COUNT"))
    share = float(make_value(settings, "TOP_M6_BAND_SHARE"))
    band_height = height * share / count
    bands = []
    for i in range(count):
        centre = (i + 0.5) * height / count
        edges = [M6_ORIGIN_UM + round((edge - M6_ORIGIN_UM) / M6_STEP_UM) * M6_STEP_UM - M6_STEP_UM / 2
                 for edge in (centre - band_height / 2, centre + band_height / 2)]
        bands.append(edges)
    bands_x0 = min(loc[0] for loc in partitions.values())
    bands_x1 = max(loc[0] for loc in partitions.values()) + width
    regions = []
    for row in ("near", "far"):
        row_y = by_slot[("left", row)][1]
        for low, high in bands:
            regions.append((bands_x0, row_y + low, bands_x1, row_y + high))
    covered = 0
    for x0, y0, x1, y1 in regions:
        if not any(layer == "M6" and bx0 <= x0 + 1e-3 and by0 <= y0 + 1e-3 and bx1 >= x1 - 1e-3 and by1 >= y1 - 1e-3
                   for layer, bx0, by0, bx1, by1 in design["blockages"]):
            fail(f"band: no M6 routing blockage covers {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
        else:
            covered += 1
    print(f"M6 bands with a routing blockage: {covered} of {len(regions)}")

    def in_band(x0, y0, x1, y1):
        return any(min(x0, x1) < rx1 and max(x0, x1) > rx0 and min(y0, y1) < ry1 and max(y0, y1) > ry0
                   for rx0, ry0, rx1, ry1 in regions)

    shapes_in_bands = 0
    for net, layer, x0, y0, x1, y1, via in design["special"] + design["routes"]:
        on_m6 = via_has(design, via, "M6") if via else layer == "M6"
        if on_m6 and in_band(x0 - 1e-3, y0 - 1e-3, x1 + 1e-3, y1 + 1e-3):
            shapes_in_bands += 1
            if shapes_in_bands <= 5:
                fail(f"band: {net} has an M6 shape at {x0:.3f} {y0:.3f} inside a reserved band")
    if shapes_in_bands > 5:
        fail(f"band: {shapes_in_bands} M6 shapes inside reserved bands in all")

    # PIN SIDES
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    sided = {}
    for name, (column, row) in slot_of.items():
        number = re.search(r"(\d+)$", name).group(1)
        y = by_slot[(column, row)][1]
        sided[number] = (column, y, y + height)
    wrong = 0
    for pin, (layer, location, use) in sorted(design["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        if location is None:
            fail(f"pins: {pin} is not placed")
            wrong += 1
            continue
        x, y = location
        outer = re.match(r"(?:mac|rxrec)(\d+)_", pin)
        host = re.match(r"(?:desc|cmpl)(\d+)_", pin)
        scan = re.match(r"scan_(?:in|out)\[(\d+)\]", pin)
        if scan and int(scan.group(1)) < 32:
            host = re.match(r"(\d+)", str(int(scan.group(1)) // 8))
        if outer:
            column, low, high = sided[outer.group(1)]
            edge_x = die_x0 if column == "left" else die_x1
            good = abs(x - edge_x) < 0.5 and low <= y <= high
            where = f"the {column} edge beside its partition"
        elif host and slot_of["u_port" + host.group(1)][1] == "far":
            good = abs(y - die_y1) < 0.5
            where = "the top edge"
        else:
            good = abs(y - die_y0) < 0.5
            where = "the bottom edge"
        if not good:
            wrong += 1
            if wrong <= 5:
                fail(f"pins: {pin} at {x:.3f} {y:.3f} is not on {where}")
        if layer is None or LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
            fail(f"pins: {pin} is on layer {layer}")
    print(f"signal pins checked: {sum(1 for p in design['pins'].values() if p[2] not in ('POWER', 'GROUND'))}, "
          f"off their side: {wrong}")

    # SPINE CELLS AT THE CHANNEL
    region_half = float(make_value(settings, "TOP_SPINE_REGION_WIDTH")) / 2
    spine_middle = (spine_x0 + spine_x1) / 2
    channel_low = by_slot[("left", "near")][1] + height
    channel_high = by_slot[("left", "far")][1]
    for pattern in make_value(settings, "TOP_SPINE_CELLS").split():
        cells = [(name, loc) for name, (master, loc) in design["components"].items() if fnmatch.fnmatchcase(name, pattern)]
        if not cells:
            fail(f"spine: no cell matches {pattern}")
        outside = [name for name, loc in cells if loc is None or not (
            abs(loc[0] - spine_middle) <= region_half and channel_low <= loc[1] <= channel_high)]
        print(f"spine cells {pattern}: {len(cells)}, outside the fence where the spine crosses the channel: {len(outside)}")
        if outside:
            fail(f"spine: {len(outside)} cells of {pattern} outside the fence at the channel, such as {outside[0]}")

    # ROUTING LAYERS
    top_layer = make_value(settings, "TOP_MAX_ROUTING_LAYER")
    if top_layer != "M7":
        fail(f"layers: the flow routes signals up to {top_layer}, not M7")
    for net, layer, x0, y0, x1, y1, via in design["routes"]:
        if via is None and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
            fail(f"layers: signal net {net} is routed on {layer}")
            break
    supply_layers = {}
    for net, layer, x0, y0, x1, y1, via in design["special"]:
        if via is None:
            supply_layers.setdefault(layer, set()).add(net)
    for layer in ("M7", "M8", "M9"):
        if supply_layers.get(layer, set()) != {"VDD", "VSS"}:
            fail(f"layers: {layer} carries supply nets {sorted(supply_layers.get(layer, set()))}, not VDD and VSS")
    for layer in ("M8", "M9"):
        others = supply_layers.get(layer, set()) - {"VDD", "VSS"}
        if others:
            fail(f"layers: {layer} carries {sorted(others)}")
    return report(failures)


def report(failures):
    if failures:
        print(f"TOP FLOORPLAN CHECK FAIL ({len(failures)} findings)")
        return 1
    print("TOP FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
