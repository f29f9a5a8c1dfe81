#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

EPSILON = 0.0005


def read_lef(path):
    """Macros of a LEF, each with class, size, symmetry and its pins' shapes in um."""
    macros = {}
    macro = None
    pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"name": words[1], "pins": {}, "class": None, "size": None, "symmetry": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "CLASS" and section is None:
            macro["class"] = " ".join(words[1:])
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "SYMMETRY":
            macro["symmetry"] = words[1:]
        elif keyword == "PIN":
            pin = {"use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and section == "pin":
            pin["shapes"].append((layer, *[float(value) for value in words[1:5]]))
        elif keyword == "END" and len(words) > 1 and section == "pin" and pin is not None \
                and words[1] in macro["pins"]:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
        elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
    return macros


def read_def_pins(path):
    """Die box and each signal pin's drawn shapes, in um."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not block:
        raise SystemExit(f"FAIL {path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = {}
    for entry in block.group(1).split(";"):
        head = re.search(r"- (\S+) \+ NET", entry)
        if not head or re.search(r"USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise SystemExit(f"FAIL {path}: pin {head.group(1)} is not placed")
        if place.group(3) != "N":
            raise SystemExit(f"FAIL {path}: pin {head.group(1)} has orientation {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, (x + int(x1)) / scale, (y + int(y1)) / scale,
                           (x + int(x2)) / scale, (y + int(y2)) / scale))
        pins[head.group(1)] = shapes
    return box, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the partition's routed DEF")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--outer", action="append", default=[],
                        help="pin pattern of the outer (MAC) edge; every other signal pin is on the spine edge")
    parser.add_argument("--spine-m6-depth", type=float, required=True,
                        help="drawn depth of the spine-edge M6 pins, um")
    args = parser.parse_args()

    faults = []
    macros = read_lef(args.lef)
    if list(macros) != [args.macro]:
        raise SystemExit(f"FAIL {args.lef}: macros {list(macros)}, expected only {args.macro}")
    macro = macros[args.macro]
    die, drawn = read_def_pins(args.def_path)

    # OUTLINE
    width = die[2] - die[0]
    height = die[3] - die[1]
    if macro["class"] != "BLOCK":
        faults.append(f"CLASS {macro['class']}, expected BLOCK")
    if macro["size"] is None or abs(macro["size"][0] - width) > EPSILON or abs(macro["size"][1] - height) > EPSILON:
        faults.append(f"SIZE {macro['size']}, the partition's die is {width:.3f} x {height:.3f} um")
    if "Y" not in macro["symmetry"]:
        faults.append(f"SYMMETRY {' '.join(macro['symmetry']) or 'none'} does not allow the MY placement")

    # PINS ON THEIR EDGES
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(drawn) - set(signal)):
        faults.append(f"pin {name} of the DEF is not in the LEF")
    for name in sorted(set(signal) - set(drawn)):
        faults.append(f"pin {name} of the LEF is not in the DEF")

    counts = Counter()
    depths = {}
    reaching = []
    for name in sorted(set(signal) & set(drawn)):
        outer = any(fnmatch.fnmatch(name, pattern) for pattern in args.outer)
        edge = "outer" if outer else "spine"
        edge_x = die[2] if outer else die[0]
        on_edge = [shape for shape in signal[name]["shapes"]
                   if abs((shape[3] if outer else shape[1]) - edge_x) < EPSILON]
        if not on_edge:
            faults.append(f"pin {name} has no shape on the {edge} edge")
            continue
        for layer, x1, y1, x2, y2 in drawn[name]:
            inside = any(shape[0] == layer and shape[1] <= x1 + EPSILON and shape[2] <= y1 + EPSILON
                         and shape[3] >= x2 - EPSILON and shape[4] >= y2 - EPSILON for shape in on_edge)
            if not inside:
                faults.append(f"pin {name}: the drawn {layer} shape {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} "
                              f"is not covered by an edge shape of the LEF")
            depth = round(x2 - x1, 3)
            depths.setdefault((edge, layer), Counter())[depth] += 1
            if edge == "spine" and layer == "M6" and abs(depth - args.spine_m6_depth) > EPSILON:
                faults.append(f"pin {name}: spine-edge M6 pin drawn {depth} um deep, "
                              f"{args.spine_m6_depth} expected")
        counts[edge] += 1

        # How far the abstract's pin reaches into the partition past the drawn pin
        reach = max((edge_x - shape[1]) if outer else (shape[3] - edge_x) for shape in signal[name]["shapes"])
        drawn_reach = max((edge_x - shape[1]) if outer else (shape[3] - edge_x) for shape in drawn[name])
        if reach - drawn_reach > EPSILON:
            reaching.append((reach - drawn_reach, reach, name))

    for name in ("VDD", "VSS"):
        if name not in supply or not any(shape[0] == "M6" for shape in supply[name]["shapes"]):
            faults.append(f"supply pin {name} has no M6 shape")

    # FIGURES
    print(f"LEF {args.lef}: macro {args.macro}, CLASS {macro['class']}, SIZE {macro['size'][0]:.3f} "
          f"BY {macro['size'][1]:.3f}, SYMMETRY {' '.join(macro['symmetry'])}")
    print(f"LEF pins: {counts['spine']} on the spine edge, {counts['outer']} on the outer edge, "
          f"supply {' '.join(sorted(supply))}")
    for (edge, layer), depth in sorted(depths.items()):
        listed = ", ".join(f"{count} at {value:.3f} um" for value, count in sorted(depth.items()))
        print(f"LEF drawn depth, {edge} edge {layer}: {listed}")
    if reaching:
        past, reach, name = max(reaching)
        print(f"LEF pins reaching past their drawn shape: {len(reaching)}, "
              f"{sum(1 for entry in reaching if entry[0] > 1.0)} by more than 1 um, "
              f"furthest {name} to {reach:.3f} um from its edge")
    else:
        print("LEF pins reaching past their drawn shape: 0")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"FAIL {len(faults)} faults in {args.lef}")
        sys.exit(1)
    print(f"PASS {args.lef}")


if __name__ == "__main__":
    main()
