# Copy the pin shapes of the top cell (datatype 251, as the flow streams them)
# onto the drawn metal of their layer (datatype 0), so that the pins are metal
# for the DRC deck and for the top's wires that land on them.
# klayout -zz -rd in_gds=IN -rd out_gds=OUT -r port_gds_pins.py
import pya

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1

if copied == 0:
    raise SystemExit("no pin shapes on datatype 251 in " + in_gds)
layout.write(out_gds)
print("Copied %d pin shapes to the drawn layers" % copied)
print("Wrote " + out_gds)
