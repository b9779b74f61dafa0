# ----------------------------------------------------------------------------
# check_xor.py  Layout XOR of two revisions on every layer below V1
# ----------------------------------------------------------------------------
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

reference_file, revision_file, properties_file, tech_lef = sys.argv[1:5]
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# ============================================================================
# Layer map
# ============================================================================
# The layer properties name every GDS layer and purpose of the kit. The
# interconnect from V1 up is every routing and cut layer that the technology
# LEF stacks above M1, and every other layer of the map is compared.
names = {}
for entry in tree.parse(properties_file).getroot().iter("properties"):
    source = entry.findtext("source") or ""
    found = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
    if found:
        names[(int(found.group(1)), int(found.group(2)))] = " ".join((entry.findtext("name") or "").split()[3:])

stack = []
with open(tech_lef) as channel:
    layer = None
    for line in channel:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["TYPE"] and layer and words[1] in ("ROUTING", "CUT"):
            stack.append(layer)
            layer = None
if "M1" not in stack or stack.index("M1") == len(stack) - 1:
    sys.exit(f"XOR ERROR: no layers above M1 in {tech_lef}")
upper = set(stack[stack.index("M1") + 1:])


def layer_word(name):
    return name.split()[0] if name else ""


compared = sorted(number for number, name in names.items() if layer_word(name) not in upper)
skipped = sorted(number for number, name in names.items() if layer_word(name) in upper)
if not compared or not skipped:
    sys.exit(f"XOR ERROR: {properties_file} gives {len(compared)} layers below V1 and {len(skipped)} from V1 up")

# ============================================================================
# Layouts
# ============================================================================
layouts = []
for path in (reference_file, revision_file):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"XOR ERROR: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"XOR ERROR: {path} has {len(tops)} top cells")
    layouts.append(layout)
reference, revision = layouts
print(f"reference {reference_file} (top {reference.top_cell().name}), revision {revision_file} (top {revision.top_cell().name})")
if reference.dbu != revision.dbu:
    fail(f"database units: {reference.dbu} against {revision.dbu} um")

# A layer that the map does not name can't be placed above or below V1
for label, layout in (("reference", reference), ("revision", revision)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in names and not layout.top_cell().bbox_per_layer(index).empty():
            fail(f"{info.layer}/{info.datatype} in the {label} is not in the layer map")


def flat(layout, number):
    index = layout.find_layer(*number)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


# ============================================================================
# XOR
# ============================================================================
print(f"     {'layer':<16} {'number':<7} {'reference':>10} {'revision':>10} {'differences':>12}")
total = 0
for number in compared:
    before = flat(reference, number)
    after = flat(revision, number)
    differences = (before ^ after).merged().count()
    total += before.count()
    line = f"{names[number] or '-':<16} {f'{number[0]}/{number[1]}':<7} {before.count():>10} {after.count():>10} {differences:>12}"
    if differences:
        fail(line)
    else:
        print(f"PASS {line}")

if total == 0:
    fail("no shapes below V1 in the reference, so the layer map does not fit it")
print(f"{len(compared)} layers below V1 compared flat, {len(skipped)} layers from V1 up left out")
print("XOR FAIL" if failures else "XOR PASS")
sys.exit(1 if failures else 0)
