#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_a1.py  Design description of revision A1 on its patched sources
# ----------------------------------------------------------------------------
"""Writes the A1 design description from the patched copy of design.json.

Usage: design_a1.py SOURCE_FOLDER OUTPUT_JSON

Every path that names a copied source (rtl/, tb/, model/ or the interface
document) is pointed at the copy. Paths to the specification, the flow and
the bench data stay in the repository.
"""
import json
import os
import sys

COPIED = ("rtl/", "tb/", "model/", "doc/interface.rst")


def relocate(value, source):
    if isinstance(value, str):
        if value.startswith(COPIED) and os.path.exists(os.path.join(source, value)):
            return os.path.join(source, value)
        return value
    if isinstance(value, list):
        return [relocate(item, source) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, source) for key, item in value.items()}
    return value


def main():
    source, output = sys.argv[1:3]
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    design = relocate(design, source)
    missing = [path for path in design["files"] if not os.path.exists(path)]
    if missing:
        sys.exit(f"design_a1: missing sources {missing}")

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
