# ----------------------------------------------------------------------------
# gds.py  Streamed GDS against its DEF: top, cells, vias
# ----------------------------------------------------------------------------
import collections
import re
import sys

import klayout.db as db

gds_file, def_file, allow_empty = sys.argv[1:4]

# Cut layers as the platform numbers them in GDS
cut_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}
failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


# ============================================================================
# DEF
# ============================================================================
with open(def_file) as channel:
    text = channel.read()

design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
masters = collections.Counter(re.findall(r"^\s*- \S+ (\S+)", section(text, "COMPONENTS"), re.M))

# A via is a name after a point of a route or after another via, since the
# router writes a stack as VIA23 VIA12 at one point. DO x BY y makes it an
# array, and MASK n before it is skipped.
keywords = {"NEW", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP", "+", ";", "*", "(", ")"}
vias = collections.Counter()
for name in ("NETS", "SPECIALNETS"):
    tokens = re.findall(r"[()]|[^\s()]+", section(text, name))
    after_point = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MASK" and after_point:
            index += 2
            continue
        if after_point and token not in keywords and not re.fullmatch(r"-?\d+", token):
            count = 1
            if index + 4 < len(tokens) and tokens[index + 1] == "DO" and tokens[index + 3] == "BY":
                count = int(tokens[index + 2]) * int(tokens[index + 4])
                index += 4
            vias[token] += count
        else:
            after_point = token == ")"
        index += 1
del text

# ============================================================================
# GDS
# ============================================================================
layout = db.Layout()
layout.read(gds_file)

tops = [cell.name for cell in layout.top_cells()]
check("top", tops == [design] and design == "kva", f"top cells {tops}, DEF design {design}")
top = layout.cell(design) if design in tops else layout.top_cell()

placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()

# Cells
allowed = re.compile(allow_empty)
missing = [name for name in masters if placed[name] != masters[name]]
# KLayout puts the DEF's vias in cells VIA_name and its metal fill in one cell
# ending _DEF_FILL
extra = [name for name in placed
         if name not in masters and not name.endswith("_DEF_FILL") and not (name.startswith("VIA_") and name[4:] in vias)]
check("instances", not missing and not extra,
      f"{sum(masters.values())} components of {len(masters)} masters"
      + (f", count differs for {missing[:10]}" if missing else ", each placed in the top")
      + (f", not in the DEF: {extra[:10]}" if extra else ""))

empty = [name for name in masters if layout.cell(name) is None or layout.cell(name).bbox().empty()]
unexpected = [name for name in empty if not allowed.fullmatch(name)]
check("geometry", not unexpected,
      f"{len(masters) - len(empty)} masters drawn, empty by allowance: {sorted(set(empty) - set(unexpected))}"
      + (f", empty without allowance: {unexpected}" if unexpected else ""))

# Vias
indexes = {name: layout.find_layer(number, 0) for name, number in cut_layers.items()}
cuts = collections.Counter()
lost = []
for name, count in sorted(vias.items()):
    cell = layout.cell(f"VIA_{name}")
    shapes = {layer: cell.shapes(index).size() for layer, index in indexes.items() if cell and index is not None}
    if placed[f"VIA_{name}"] != count or not any(shapes.values()):
        lost.append(f"{name} ({placed[f'VIA_{name}']} of {count})")
    for layer, number in shapes.items():
        cuts[layer] += number * placed[f"VIA_{name}"]
check("vias", vias and not lost,
      f"{sum(vias.values())} vias of {len(vias)} kinds in the DEF"
      + (f", missing or short in the GDS: {lost[:10]}" if lost else ", each in the GDS with its cuts"))

print(f"{'layer':<6} {'cut shapes':>12}")
for layer in cut_layers:
    print(f"{layer:<6} {cuts[layer]:>12}")

print("GDS FAIL" if failures else "GDS PASS")
sys.exit(1 if failures else 0)
