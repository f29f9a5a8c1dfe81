#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

MAC_PORTS = re.compile(r"^(mac_|rxrec_)")
PIN_LAYERS = {"M4", "M6"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# Partition floorplan targets of the specification
UTILIZATION = 0.52
ASPECT = 1.2


# READERS

def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "inputs": 0, "class": None}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT" and pin != "clk":
                    macros[name]["inputs"] += 1
                elif name and words[:2] == ["END", pin]:
                    pin = None
    return macros


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    design["dbu"] = float(units.group(1))
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design["die"] = tuple(int(value) for value in die.groups())

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    design["rows"] = [(site, int(x), int(y), int(nx), int(ny), int(sx), int(sy)) for site, x, y, nx, ny, sx, sy in rows]

    components = []
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        component = {"name": words[1], "master": words[2], "placed": place is not None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)), orient=place.group(4))
        components.append(component)
    design["components"] = components

    pins = []
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+\s*NET\s+(\S+)", statement).group(1)
        special = "+ SPECIAL" in statement or "+ USE POWER" in statement or "+ USE GROUND" in statement
        for port in re.split(r"\+\s*PORT", statement) if "+ PORT" in statement else [statement]:
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            for layer, x1, y1, x2, y2 in re.findall(r"\+\s*LAYER\s+(\S+)\s*(?:MASK \d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                if not place:
                    continue
                x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
                box = oriented_box((int(x1), int(y1), int(x2), int(y2)), orient)
                pins.append({"name": name, "net": net, "special": special, "layer": layer,
                             "box": (x + box[0], y + box[1], x + box[2], y + box[3])})
    design["pins"] = pins
    design["pin_names"] = [statement.split()[1] for statement in def_statements(text, "PINS")]

    design["blockages"] = []
    for statement in re.findall(r"^\s*-\s*LAYER\s+(\S+)(.*?);", section_text(text, "BLOCKAGES"), re.S | re.M):
        layer, rest = statement
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
            design["blockages"].append((layer, tuple(int(value) for value in box)))

    design["special_shapes"] = special_shapes(section_text(text, "SPECIALNETS"))
    design["nets"] = {}
    design["wire_layers"] = set()
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    return design


def section_text(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    return match.group(1) if match else ""


def special_shapes(text):
    shapes = []
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s*SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text):
        half = int(width) // 2
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if y1 == y2:
            shapes.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
        else:
            shapes.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
    for layer, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+\d+\s+\+\s*SHAPE\s+\S+\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
    return shapes


def oriented_box(box, orient):
    x1, y1, x2, y2 = box
    if orient in ("N", "FN"):
        return box if orient == "N" else (-x2, y1, -x1, y2)
    if orient in ("S", "FS"):
        return (-x2, -y2, -x1, -y1) if orient == "S" else (x1, -y2, x2, -y1)
    if orient == "E":
        return (y1, -x2, y2, -x1)
    return (-y2, x1, -y1, x2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# CHECKS

class Report:
    def __init__(self):
        self.faults = []

    def check(self, passed, what):
        print(("pass: " if passed else "FAIL: ") + what)
        if not passed:
            self.faults.append(what)


def check_outline(report, design, floorplan, macros, settings):
    dbu = design["dbu"]
    rows = floorplan["rows"]
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[5] for row in rows), max(row[2] + row[4] * row[6] + 270 for row in rows))
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    aspect = height / width
    report.check(abs(aspect - ASPECT) <= 0.05, f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} tall ({ASPECT} wanted)")

    utilization = float(settings.get("PORT_CORE_UTILIZATION", "0"))
    aspect_setting = float(settings.get("PORT_CORE_ASPECT", "0"))
    report.check(utilization == UTILIZATION and aspect_setting == ASPECT,
                 f"outline settings: utilization {utilization}, aspect {aspect_setting} ({UTILIZATION} and {ASPECT} wanted)")

    die = floorplan["die"]
    ring = float(settings.get("PORT_CORE_RING", "0"))
    sides = [(core[0] - die[0]) / dbu, (core[1] - die[1]) / dbu, (die[2] - core[2]) / dbu, (die[3] - core[3]) / dbu]
    report.check(ring > 0 and all(abs(side - ring) < 1e-3 for side in sides),
                 f"ring round the core {', '.join(f'{side:.3f}' for side in sides)} um ({ring} wanted on every side)")

    cells = macro_area = 0.0
    for component in floorplan["components"]:
        master = macros.get(component["master"])
        if master is None:
            report.check(False, f"no LEF for {component['master']}")
            return
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cells += area
    core_box_area = width * height
    utilization = (cells + macro_area) / core_box_area
    report.check(abs(utilization - UTILIZATION) <= 0.02,
                 f"starting utilization {100 * utilization:.1f}% (cells {cells:.0f} um2, macros {macro_area:.0f} um2, "
                 f"core {core_box_area:.0f} um2; {100 * UTILIZATION:.0f}% wanted)")
    return core


def check_macros(report, design, macros, settings, core):
    dbu = design["dbu"]
    placed = [c for c in design["components"] if macros.get(c["master"], {}).get("class") == "BLOCK"]
    completion = [c for c in placed if c["master"] == "fakeram_256x128"]
    deadline = [c for c in placed if c["master"] == "fakeram_256x64"]
    report.check(len(completion) == 1 and len(deadline) == 4,
                 f"SRAMs: {len(completion)} of 256x128 and {len(deadline)} of 256x64 (1 and 4 wanted)")
    if not placed:
        return
    facing_west = [c for c in placed if c["orient"] == "N"]
    facing_east = [c for c in placed if c["orient"] == "FN"]
    report.check(all(c["orient"] in ("N", "FN") for c in placed) and len(facing_east) == 3
                 and all(c["master"] == "fakeram_256x64" for c in facing_east)
                 and sorted(c["master"] for c in facing_west) == ["fakeram_256x128", "fakeram_256x64"],
                 "orientations: completion and one deadline SRAM in R0 (pins west), three deadline SRAMs in MY (pins east)")
    centre = (core[0] + core[2]) / 2
    boxes = {c["name"]: component_box(c, {k: {"size": (v["size"][0] * dbu, v["size"][1] * dbu)} for k, v in macros.items() if v["size"]}) for c in placed}
    report.check(all(box[2] <= centre for box in boxes.values()), "every SRAM lies west of the core's centre")
    if facing_west and facing_east:
        report.check(max(boxes[c["name"]][2] for c in facing_west) <= min(boxes[c["name"]][0] for c in facing_east),
                     "the west-facing column stands west of the east-facing column")

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    report.check(halo_x >= 1 * dbu and halo_y >= 1 * dbu, f"SRAM keep-out {halo_x / dbu:.2f} x {halo_y / dbu:.2f} um (1 um at least)")
    intruders = []
    cell_boxes = []
    for component in design["components"]:
        master = macros.get(component["master"])
        if not master or master["class"] == "BLOCK" or not component.get("placed"):
            continue
        box = component_box(component, {component["master"]: {"size": (master["size"][0] * dbu, master["size"][1] * dbu)}})
        cell_boxes.append(box)
        for name, macro in boxes.items():
            keep_out = (macro[0] - halo_x, macro[1] - halo_y, macro[2] + halo_x, macro[3] + halo_y)
            if overlaps(box, keep_out):
                intruders.append(f"{component['name']} in the keep-out of {name}")
    report.check(not intruders, f"no standard cell inside an SRAM keep-out ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # Room for about five hold buffers (BUFx2, 0.0875 um2) an input in front of each pin edge.
    room = float(settings.get("PORT_SRAM_PIN_ROOM", "0")) * dbu
    for component in placed:
        box = boxes[component["name"]]
        if component["orient"] == "N":
            strip = (box[0] - halo_x - room, box[1], box[0] - halo_x, box[3])
        else:
            strip = (box[2] + halo_x, box[1], box[2] + halo_x + room, box[3])
        strip_area = (strip[2] - strip[0]) * (strip[3] - strip[1])
        used = sum(max(0, min(b[2], strip[2]) - max(b[0], strip[0])) * max(0, min(b[3], strip[3]) - max(b[1], strip[1])) for b in cell_boxes)
        free = (strip_area - used) / dbu / dbu
        needed = 5 * macros[component["master"]]["inputs"] * 0.0875
        report.check(free >= needed, f"{component['name']}: {free:.0f} um2 free in front of its pins for {needed:.0f} um2 of hold buffers")


def check_pins(report, design, settings):
    dbu = design["dbu"]
    die = design["die"]
    signal = [pin for pin in design["pins"] if not pin["special"]]
    west = [p for p in signal if p["box"][0] <= die[0]]
    east = [p for p in signal if p["box"][2] >= die[2]]
    unplaced = set(name for name in design["pin_names"]) - set(p["name"] for p in design["pins"])
    report.check(not unplaced, f"every port has a pin shape ({len(unplaced)} without)")
    wrong_side = [p["name"] for p in east if not MAC_PORTS.match(p["name"])] + [p["name"] for p in west if MAC_PORTS.match(p["name"])]
    off_edge = [p["name"] for p in signal if p not in west and p not in east]
    report.check(not wrong_side and not off_edge,
                 f"MAC and RX record pins on the east edge, all others on the west ({len(wrong_side)} on the wrong side, {len(off_edge)} off both)")
    layers = sorted(set(p["layer"] for p in signal) - PIN_LAYERS)
    report.check(not layers, f"signal pins on M4 and M6 only{' (also ' + ', '.join(layers) + ')' if layers else ''}")
    depth = float(settings.get("PORT_M6_PIN_DEPTH", "0"))
    shallow = [p["name"] for p in west if p["layer"] == "M6" and (p["box"][2] - p["box"][0]) / dbu < max(2.0, depth) - 1e-3]
    m6_west = len([p for p in west if p["layer"] == "M6"])
    report.check(m6_west > 0 and not shallow and depth >= 2.0,
                 f"{m6_west} spine-edge M6 pins at least {max(2.0, depth):.1f} um deep ({len(shallow)} shallower)")


def check_bands(report, design, settings):
    dbu = design["dbu"]
    die = design["die"]
    height = die[3] - die[1]
    count = int(settings.get("PORT_M6_BANDS", "0"))
    blockages = sorted(box for layer, box in design["blockages"] if layer == "M6")
    total = sum(box[3] - box[1] for box in blockages)
    report.check(count > 0 and len(blockages) == count, f"{len(blockages)} M6 routing blockages for {count} reserved bands")
    report.check(abs(total / height - 1 / 3) <= 0.02, f"reserved M6 bands cover {100 * total / height:.1f}% of the height (a third wanted)")
    full_width = bool(blockages) and all(box[0] <= die[0] and box[2] >= die[2] for box in blockages)
    report.check(full_width, "every reserved band spans the full width")
    step = 0.064 * dbu
    even = len(blockages) == count and all(
        abs((box[1] + box[3]) / 2 - (die[1] + (i + 0.5) * height / count)) <= step for i, box in enumerate(blockages))
    report.check(even, "reserved bands spread evenly over the height")
    # Intrusions are judged against the bands that the settings ask for, whatever the blockages say.
    share = float(settings.get("PORT_M6_BAND_SHARE", "0.3333"))
    nominal = []
    for i in range(count):
        centre = die[1] + (i + 0.5) * height / count
        half = height * share / count / 2 - step
        nominal.append((die[0], centre - half, die[2], centre + half))
    intruding = [("pin " + p["name"]) for p in design["pins"] if p["layer"] == "M6" and any(overlaps(p["box"], b) for b in nominal)]
    intruding += [f"M6 shape at y {box[1] / dbu:.2f}" for layer, box in design["special_shapes"] if layer == "M6" and any(overlaps(box, b) for b in nominal)]
    report.check(count > 0 and not intruding, f"no M6 pin, strap or route inside a reserved band ({len(intruding)} found{': ' + intruding[0] if intruding else ''})")
    supply_pins = [p for p in design["pins"] if p["special"]]
    report.check(supply_pins and all(p["layer"] == "M6" for p in supply_pins), f"{len(supply_pins)} supply pin shapes, all on M6 straps")


def check_layers(report, design, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.check(low in ("M1", "M2") and high == "M6", f"routing layers {low} to {high} (M1 or M2 to M6 wanted)")
    used = set(design["wire_layers"]) | set(layer for layer, box in design["special_shapes"]) | set(p["layer"] for p in design["pins"])
    above = sorted(layer for layer in used if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M6"))
    report.check(not above, f"no shape above M6{' (found ' + ', '.join(above) + ')' if above else ''}")


def check_scan(report, design, settings):
    wanted = int(settings.get("PORT_SCAN_CHAINS", "0"))
    masters = {c["name"]: c["master"] for c in design["components"]}
    plain = [name for name, master in masters.items() if re.match(r"^DFF", master)]
    report.check(not plain, f"no flop without scan ({len(plain)} found{': ' + plain[0] if plain else ''})")
    scan = set(name for name, master in masters.items() if master.startswith("SDFH"))
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    def next_hops(net, depth=0):
        """Scan inputs and scan_out ports reached from a net, through buffers only."""
        found = []
        for component, pin in design["nets"].get(net, []):
            if component == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif component in scan and pin == "SI":
                found.append((component, pin))
            elif depth < 4 and pin == "A" and masters.get(component, "").startswith(("BUF", "HB")):
                found += next_hops(net_of.get((component, "Y")), depth + 1)
        return found

    chains = []
    seen = set()
    for index in range(wanted):
        net = net_of.get(("PIN", f"scan_in[{index}]")) or net_of.get(("PIN", f"scan_in\\[{index}\\]"))
        length = 0
        ended = None
        while net is not None:
            hops = next_hops(net)
            if len(hops) != 1:
                break
            component, pin = hops[0]
            if component == "PIN":
                ended = pin
                break
            if component in seen:
                break
            seen.add(component)
            length += 1
            net = net_of.get((component, "QN"))
        chains.append((index, length, ended))
    stitched = [c for c in chains if c[2] is not None and c[1] > 0]
    report.check(len(stitched) == wanted, f"{len(stitched)} scan chains from scan_in to scan_out ({wanted} wanted); lengths {[c[1] for c in chains]}")
    report.check(len(seen) == len(scan) and len(scan) > 0, f"{len(seen)} of {len(scan)} scan flops on a chain")
    if stitched:
        lengths = [c[1] for c in stitched]
        report.check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan, for the starting utilization")
    parser.add_argument("--placed", required=True, help="DEF after placement and scan stitching")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    macros = read_lef(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    report = Report()
    core = check_outline(report, placed, floorplan, macros, settings)
    if core:
        check_macros(report, placed, macros, settings, core)
    check_pins(report, placed, settings)
    check_bands(report, placed, settings)
    check_layers(report, placed, settings)
    check_scan(report, placed, settings)
    print(f"check_floorplan: {len(report.faults)} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
