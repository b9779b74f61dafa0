#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_a1_xor.py  A1 layout XOR against A0 below V1
# ----------------------------------------------------------------------------
"""Compares two GDS files on every layer below V1.

Usage: check_a1_xor.py A0_GDS A1_GDS

Each layer is flattened from the top cell and XORed. Any difference, or a
layer that either file lacks, fails the check.
"""
import sys

import klayout.db as db

# Layer numbers of the kit's layer map from wells up to M1
BELOW_V1 = {
    1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gcut", 11: "active",
    12: "nselect", 13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1",
}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layers(layout):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in BELOW_V1:
            found.add((info.layer, info.datatype))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    a0, a1 = load(sys.argv[1]), load(sys.argv[2])
    failures = 0

    keys_a0, keys_a1 = layers(a0), layers(a1)
    if keys_a0 != keys_a1:
        print(f"FAIL layers           only in A0 {sorted(keys_a0 - keys_a1)}, only in A1 {sorted(keys_a1 - keys_a0)}")
        failures += 1
    if not keys_a0:
        print("FAIL layers           no layer below V1 in A0")
        failures += 1

    for layer, datatype in sorted(keys_a0 & keys_a1):
        region_a0 = db.Region(a0.top_cell().begin_shapes_rec(a0.layer(layer, datatype)))
        region_a1 = db.Region(a1.top_cell().begin_shapes_rec(a1.layer(layer, datatype)))
        difference = region_a0 ^ region_a1
        count = difference.count()
        status = "PASS" if count == 0 else "FAIL"
        failures += count != 0
        where = ""
        if count:
            box = difference.bbox()
            where = f", within ({box.left * a1.dbu:.3f} {box.bottom * a1.dbu:.3f}) ({box.right * a1.dbu:.3f} {box.top * a1.dbu:.3f}) um"
        print(f"{status} {BELOW_V1[layer]:<8} {layer}/{datatype:<4} {region_a0.count():>9} shapes in A0, "
              f"{region_a1.count():>9} in A1, {count} differ{where}")

    print("CHECK FAIL" if failures else "CHECK PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
