import json

import klayout.db as kdb
import klayout.lay as klay

# Run as: klayout -zz -r scripts/congestion_picture.py -rd data=MAP.json -rd out=PICTURE.png
data = json.load(open(data))
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("gcr_top")


def add(number, box):
    top.shapes(layout.layer(number, 0)).insert(kdb.DBox(*box))


add(1, data["die"])
for box in data["macros"]:
    add(2, box)
for box, level in data["cells"]:
    add(10 + level, box)

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(number, fill, frame, dither, width=1):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# LEVELS
# Pale: 90% of capacity or more in use. Orange to dark red: 1 to 3, 4 to 8 and
# more than 8 tracks of overflow. Macros are drawn as blue frames.
show(1, 0xffffff, 0x000000, 1, 2)
for level, color in enumerate((0xfff0a0, 0xffa000, 0xff3000, 0x800000)):
    show(10 + level, color, color, 0)
show(2, 0xffffff, 0x0000c0, 1, 2)

view.max_hier()
die = data["die"]
view.zoom_box(kdb.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
view.save_image(out, 1170, 880)
