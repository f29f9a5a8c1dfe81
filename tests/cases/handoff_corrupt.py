#!/usr/bin/env python3
import argparse
import re
import sys


def corrupt_gds(source, target):
    # KLayout's module is imported only here, so that the text views need no KLayout.
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.cell("tsu_top")

    # A standard cell without shapes, and one whose definition is left out
    # while its instances stay
    layout.cell("SDFHx1_ASAP7_75t_L").clear_shapes()
    options = db.SaveLayoutOptions()
    options.clear_cells()
    for cell in layout.each_cell():
        if cell.name != "BUFx2_ASAP7_75t_L":
            options.add_this_cell(cell.cell_index())
    options.keep_instances = True

    # The lowest R0 partition (u_port1) turned to MY in place
    partition = layout.cell("tsu_port").cell_index()
    upright = [instance for instance in top.each_inst()
               if instance.cell_index == partition and not instance.dcplx_trans.is_mirror()]
    if not upright:
        sys.exit("no R0 partition instance in the source")
    lowest = min(upright, key=lambda instance: instance.dcplx_trans.disp.y)
    disp = lowest.dcplx_trans.disp
    lowest.dcplx_trans = db.DCplxTrans(db.DTrans(db.DTrans.M90, disp.x, disp.y))
    layout.write(target, options)


def corrupt_lef(source, target):
    text = open(source).read()

    # One spine-edge pin pulled 1 um inside the edge, and the width off by one site
    pin = re.search(r"(  PIN desc_data\[5\]\n.*?RECT  )0 ", text, re.S)
    size = re.search(r"SIZE (\S+) BY", text)
    if not pin or not size:
        sys.exit("no desc_data[5] RECT or SIZE in the source")
    text = text[:pin.end(1)] + "1 " + text[pin.end():]
    text = text.replace(size.group(0), f"SIZE {float(size.group(1)) + 0.216:.3f} BY", 1)
    open(target, "w").write(text)


def corrupt_liberty(source, target):
    # The partition's cell renamed, so that its instances have no timing view
    text = open(source).read()
    if 'cell ("tsu_port")' not in text:
        sys.exit("no tsu_port cell in the source")
    open(target, "w").write(text.replace('cell ("tsu_port")', 'cell ("tsu_port_other")', 1))


def corrupt_spef(source, target, net):
    # The parasitics of one loaded net left out
    text = open(source).read()
    index = re.search(rf"^\*(\d+) {re.escape(net)}$", text, re.M)
    if not index:
        sys.exit(f"no name map entry for {net} in the source")
    block = re.search(rf"^\*D_NET \*{index.group(1)} .*?^\*END\n", text, re.M | re.S)
    if not block:
        sys.exit(f"no D_NET for {net} in the source")
    open(target, "w").write(text[:block.start()] + text[block.end():])


def corrupt_sdc(source, target):
    # The RX record outputs left without output delays
    lines = open(source).read().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("set_output_delay") or "$rxrec_outputs" not in line]
    if len(kept) == len(lines):
        sys.exit("no output delay on $rxrec_outputs in the source")
    open(target, "w").write("".join(kept))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["gds", "lef", "liberty", "spef", "sdc"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", default="cmpl2_data[88]")
    args = parser.parse_args()
    if args.kind == "gds":
        corrupt_gds(args.source, args.target)
    elif args.kind == "lef":
        corrupt_lef(args.source, args.target)
    elif args.kind == "liberty":
        corrupt_liberty(args.source, args.target)
    elif args.kind == "spef":
        corrupt_spef(args.source, args.target, args.net)
    else:
        corrupt_sdc(args.source, args.target)


if __name__ == "__main__":
    main()
