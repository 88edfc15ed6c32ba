# ----------------------------------------------------------------------------
# gds_pins.py : pin shapes of the streamed GDS copied to drawn metal
# ----------------------------------------------------------------------------
# klayout -b -r gds_pins.py -rd input=IN.gds -rd output=OUT.gds

import klayout.db as db

PIN_DATATYPE   = 251
DRAWN_DATATYPE = 0
METAL_LAYERS   = (19, 20, 30, 40, 50, 60, 70, 80, 90)

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

# Port shapes are streamed on the pin datatype alone, so the metal under a
# port reaches only as far as its wire. Each is copied to drawn metal so that
# the deck and the connectivity trace see the whole pin.
copied = 0
for layer in METAL_LAYERS:
    pin_index = layout.find_layer(layer, PIN_DATATYPE)
    if pin_index is None:
        continue
    drawn_index = layout.layer(layer, DRAWN_DATATYPE)
    shapes = top.shapes(pin_index)
    top.shapes(drawn_index).insert(shapes)
    copied += shapes.size()

layout.write(output)
print(f"gds_pins: {copied} pin shapes copied to drawn metal in {top.name}")
