#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import klayout.db as db

# DEF orientation to KLayout's rotation and mirror code, and the name used in the notes
ORIENTATIONS = {
    "N": (db.DTrans.R0, "R0"),
    "S": (db.DTrans.R180, "R180"),
    "W": (db.DTrans.R90, "R90"),
    "E": (db.DTrans.R270, "R270"),
    "FN": (db.DTrans.M90, "MY"),
    "FS": (db.DTrans.M0, "MX"),
    "FW": (db.DTrans.M45, "MX90"),
    "FE": (db.DTrans.M135, "MY90"),
}


def read_def(path, master):
    """Die box and the placed instances of one master, in um."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise SystemExit(f"FAIL {path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    placed = {}
    pattern = rf"^\s*- (\S+) {re.escape(master)} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in re.finditer(pattern, text, re.M):
        name, x, y, orientation = match.groups()
        placed[name] = (int(x) / scale, int(y) / scale, orientation)
    return box, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--instances", type=int, required=True, help="partition instances expected")
    parser.add_argument("--no-layout", action="append", default=[],
                        help="cell pattern that is known to have no layout in the kit")
    args = parser.parse_args()

    faults = []

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)
    if top is None:
        for fault in faults:
            print(f"FAULT {fault}")
        raise SystemExit(f"FAIL {args.gds}: no cell {args.top}")

    # EVERY REFERENCED CELL EXISTS AND HAS SHAPES
    referenced = [layout.cell(index) for index in top.called_cells()]
    no_layout = []
    for cell in referenced:
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.no_layout):
            no_layout.append(cell.name)
            continue
        if cell.is_ghost_cell():
            faults.append(f"cell {cell.name} is referenced but not defined")
        elif cell.bbox().empty():
            faults.append(f"cell {cell.name} has no shapes")
    own_shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())

    # PARTITION INSTANCES AGAINST THE TOP DEF
    partition_box, _ = read_def(args.partition_def, args.partition)
    width = partition_box[2] - partition_box[0]
    height = partition_box[3] - partition_box[1]
    _, placed = read_def(args.top_def, args.partition)
    if len(placed) != args.instances:
        faults.append(f"top DEF places {len(placed)} {args.partition} instances, {args.instances} expected")

    partition = layout.cell(args.partition)
    found = []
    if partition is None:
        faults.append(f"no cell {args.partition}")
    else:
        if partition.bbox().empty():
            faults.append(f"cell {args.partition} has no shapes")
        for instance in top.each_inst():
            if instance.cell_index == partition.cell_index():
                found.append(instance.dcplx_trans)
    if len(found) != args.instances:
        faults.append(f"GDS holds {len(found)} {args.partition} instances in {args.top}, {args.instances} expected")

    tolerance = 1.5 * dbu
    unit = db.DBox(partition_box[0], partition_box[1], partition_box[2], partition_box[3])
    matched = []
    for name, (x, y, orientation) in sorted(placed.items()):
        if orientation not in ORIENTATIONS:
            faults.append(f"{name}: orientation {orientation} in the DEF is not known")
            continue
        code, label = ORIENTATIONS[orientation]
        turned = db.DTrans(code, 0.0, 0.0) * unit
        expected = db.DCplxTrans(db.DTrans(code, x - turned.left, y - turned.bottom))
        hit = None
        for index, trans in enumerate(found):
            if index in matched:
                continue
            same_turn = trans.is_mirror() == expected.is_mirror() and abs(trans.angle - expected.angle) < 1e-6
            same_place = (trans.disp - expected.disp).length() <= tolerance and abs(trans.mag - 1.0) < 1e-9
            if same_turn and same_place:
                hit = index
                break
        if hit is None:
            faults.append(f"{name}: no {args.partition} instance at {x:.3f} {y:.3f} {label} "
                          f"(expected {expected.to_s()})")
        else:
            matched.append(hit)
            print(f"GDS {name} at {x:.3f} {y:.3f} {label}, {found[hit].to_s()}")

    # FIGURES
    print(f"GDS {args.gds}: top cell {args.top}, {len(referenced)} cells referenced, "
          f"{own_shapes} shapes in the top cell itself, partition {width:.3f} x {height:.3f} um, "
          f"{len(matched)} of {args.instances} partition instances as placed")
    if no_layout:
        print(f"GDS cells without layout in the kit, not checked: {' '.join(sorted(no_layout))}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"FAIL {len(faults)} faults in {args.gds}")
        sys.exit(1)
    print(f"PASS {args.gds}")


if __name__ == "__main__":
    main()
