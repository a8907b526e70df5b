import klayout.db as db

# PIN SHAPES AS METAL
# Each metal's pin shapes (datatype 16) are copied to its drawing layer
# (datatype 20), which the kit's rules and a parent's router read.
PIN_LAYERS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
copied = 0
for layer_number in PIN_LAYERS:
    source = layout.find_layer(layer_number, 16)
    if source is None:
        continue
    target = layout.layer(layer_number, 20)
    shapes = top.shapes(source)
    for shape in shapes.each():
        top.shapes(target).insert(shape)
        copied += 1
if copied == 0:
    raise SystemExit("gds_pins: no pin shape on datatype 16 in the top cell")
layout.write(output)
print(f"gds_pins: {copied} pin shapes copied to datatype 20")
