# ----------------------------------------------------------------------------
# picture.py  Placement picture from a box list
# ----------------------------------------------------------------------------
import pya

# Each line of the list is a kind (die, cell, macro, pin) and a box in nm
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("kva")
kinds = {"die": 3, "cell": 1, "macro": 2, "pin": 4}
with open(boxes) as listing:
    for line in listing:
        kind, left, bottom, right, top = line.split()
        box = pya.Box(int(left), int(bottom), int(right), int(top))
        if kind == "pin":
            box = box.enlarged(300, 300)
        canvas.shapes(picture.layer(kinds[kind], 0)).insert(box)

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for (layer, frame, fill, dither) in (
    ("3/0", 0x404040, 0xffffff, 1),
    ("1/0", 0x3a5f9f, 0x7f9fcf, 0),
    ("2/0", 0xb06010, 0xe0a050, 0),
    ("4/0", 0xc00000, 0xc00000, 0),
):
    properties = pya.LayerPropertiesNode()
    properties.source = layer
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
