# ----------------------------------------------------------------------------
# layout_picture.py  Placement density and signal wiring side by side
# ----------------------------------------------------------------------------
import collections
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Each panel has a border outside the die, so that the pins stand out
gap = 12
border = 5
panel = (width - gap - 4 * border) // 2

# Bottom layer first, since each upper layer is blended over the lower ones
layer_colors = {
    "M2": (0x1f, 0x77, 0xb4), "M3": (0x2c, 0xa0, 0x2c), "M4": (0xe6, 0x9f, 0x00),
    "M5": (0xcc, 0x33, 0xcc), "M6": (0xd6, 0x27, 0x28), "M7": (0x10, 0x10, 0x10),
}
density_ramp = [(0.0, (0xff, 0xff, 0xff)), (0.35, (0xfe, 0xe0, 0x90)),
                (0.7, (0xf4, 0x6d, 0x43)), (1.0, (0x7f, 0x00, 0x26))]
white        = (0xff, 0xff, 0xff)
margin_color = (0xdc, 0xdc, 0xdc)
macro_fill   = (0xc8, 0xd2, 0xe0)
macro_edge   = (0x30, 0x40, 0x60)
pin_color    = (0xd0, 0x00, 0x00)
die_edge     = (0x40, 0x40, 0x40)

# ============================================================================
# Shape list
# ============================================================================
boxes = collections.defaultdict(list)
wires = collections.defaultdict(db.Region)
dbu = None
with open(shapes_file) as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "wire":
            wires[fields[1]].insert(db.Box(*map(int, fields[2:6])))
        else:
            boxes[fields[0]].append(db.Box(*map(int, fields[1:5])))

if dbu is None or len(boxes["die"]) != 1 or not boxes["cell"]:
    sys.exit(f"picture: {shapes_file} has no die, unit or cells")
unknown = sorted(set(wires) - set(layer_colors))
if unknown:
    sys.exit(f"picture: signal wiring on {unknown}, which has no colour here")
if not wires:
    sys.exit("picture: no signal wiring in the database")

# ============================================================================
# Rasters
# ============================================================================
die = boxes["die"][0]
step = die.width() / panel
height = round(die.height() / step)
origin = db.Point(die.left, die.bottom)


def coverage(shapes, bin_pixels=1):
    """Share of each pixel covered, rows from the top of the picture"""
    region = shapes if isinstance(shapes, db.Region) else db.Region(shapes)
    size = db.Vector(round(step * bin_pixels), round(step * bin_pixels))
    columns = -(-panel // bin_pixels)
    rows = -(-height // bin_pixels)
    areas = region.merged().rasterize(origin, size, columns, rows)
    full = float(size.x) * size.y
    return [[areas[rows - 1 - y // bin_pixels][x // bin_pixels] / full for x in range(panel)]
            for y in range(height)]


def blend(under, over, share):
    return tuple(round(a + (b - a) * share) for a, b in zip(under, over))


def ramp(value):
    for (low, low_color), (high, high_color) in zip(density_ramp, density_ramp[1:]):
        if value <= high:
            return blend(low_color, high_color, (value - low) / (high - low))
    return density_ramp[-1][1]


# Density over bins of 3 x 3 pixels, about 1.8 um at 800 pixels
in_core = coverage(boxes["core"])
in_macro = coverage(boxes["macro"])
density = coverage(boxes["cell"], 3)
layers = [(layer_colors[name], coverage(wires[name])) for name in layer_colors if name in wires]

picture = lay.PixelBuffer(width, height + 2 * border)
picture.fill(0xffffffff)


offsets = (border, 3 * border + gap + panel)


def put(x, y, color):
    picture.set_pixel(x, y + border, 0xff000000 | color[0] << 16 | color[1] << 8 | color[2])


# A lone wire covers a twentieth of a pixel, so coverage is scaled up
for y in range(height):
    for x in range(panel):
        base = blend(margin_color, white, min(1.0, in_core[y][x]))
        base = blend(base, macro_fill, min(1.0, in_macro[y][x]))
        put(offsets[0] + x, y, blend(base, ramp(min(1.0, density[y][x])), min(1.0, in_core[y][x]) * (1 - min(1.0, in_macro[y][x]))))
        color = base
        for layer_color, share in layers:
            color = blend(color, layer_color, min(0.85, 4.0 * share[y][x]))
        put(offsets[1] + x, y, color)


# ============================================================================
# Outlines and pins, in both panels
# ============================================================================
def paint(left, top, right, bottom, color):
    for offset in offsets:
        for x in range(max(-border, left), min(panel + border, right + 1)):
            for y in range(max(-border, top), min(height + border, bottom + 1)):
                put(offset + x, y, color)


def corners(box):
    left = int((box.left - die.left) / step)
    right = min(panel - 1, int((box.right - die.left) / step))
    top = height - 1 - min(height - 1, int((box.top - die.bottom) / step))
    bottom = height - 1 - int((box.bottom - die.bottom) / step)
    return left, top, right, bottom


def outline(box, color):
    left, top, right, bottom = corners(box)
    paint(left, top, right, top, color)
    paint(left, bottom, right, bottom, color)
    paint(left, top, left, bottom, color)
    paint(right, top, right, bottom, color)


for box in boxes["macro"]:
    outline(box, macro_edge)
outline(die, die_edge)

# A pin is drawn as a tick across the die edge nearest to it
for box in boxes["pin"]:
    left, top, right, bottom = corners(box)
    x = (left + right) // 2
    y = (top + bottom) // 2
    edges = {"south": height - 1 - y, "north": y, "west": x, "east": panel - 1 - x}
    nearest = min(edges, key=edges.get)
    if nearest == "south":
        paint(x, height - 3, x, height - 1 + border, pin_color)
    elif nearest == "north":
        paint(x, -border, x, 2, pin_color)
    elif nearest == "west":
        paint(-border, y, 2, y, pin_color)
    else:
        paint(panel - 3, y, panel - 1 + border, y, pin_color)

picture.write_png(png_file)

# ============================================================================
# Summary
# ============================================================================
lengths = ", ".join(
    f"{name} {sum(max(shape.bbox().width(), shape.bbox().height()) for shape in wires[name].each()) / dbu / 1000:.2f} mm"
    for name in layer_colors if name in wires)
print(f"picture: {width} x {height + 2 * border} px, {len(boxes['macro'])} macros, {len(boxes['pin'])} pins, "
      f"{len(boxes['cell'])} cells, signal wiring {lengths}")
