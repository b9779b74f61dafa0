#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_a1_splice.py  Routed A1 nets spliced into the patched DEF
# ----------------------------------------------------------------------------
"""Splices the wiring of the A1 nets into the patched DEF, or compares.

Usage: eco_a1_splice.py ECO_FOLDER
       eco_a1_splice.py --compare A0_DEF FINAL_DEF CHANGED_NETS

The first form takes the wiring of each net of the route set from
routed.def into patched.def, with the A0 V1 via of every pin that the
route session reached on M2 (stubs.txt) and the line-end patches of the
corner check (patches.txt), and writes spliced.def. The second checks that a final DEF
holds A0's components, pins and supplies, and the same connections and
wiring on every net but the changed ones.
"""
import os
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
M1_WIRE = re.compile(r"(ROUTED|NEW) M1 (\d+ )?\( [-\d]+ [-\d]+( [-\d]+)? \) \(|RECT M1|\bM1 .*RECT")


def sections(path):
    """Lines of the file, and each section's entries by name in order."""
    with open(path) as handle:
        lines = handle.readlines()
    found = {}
    index = 0
    while index < len(lines):
        head = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", lines[index])
        if not head:
            index += 1
            continue
        name = head.group(1)
        start = index
        entries = {}
        order = []
        index += 1
        while not lines[index].startswith("END " + name):
            match = ENTRY.match(lines[index])
            if not match:
                raise SystemExit(f"{path}:{index + 1}: no entry in {name}")
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            index += 1
            entries[match.group(1)] = lines[first:index]
            order.append(match.group(1))
        found[name] = (start, index, entries, order)
        index += 1
    return lines, found


def read_changed(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_stubs(path):
    stubs = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                net, x, y, via = line.rstrip("\n").split("\t")
                stubs.setdefault(net, []).append(f"( {x} {y} ) {via}")
    return stubs


def read_patches(path):
    patches = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                net, layer, x0, y0, x1, y1 = line.split()
                width = int(x1) - int(x0)
                height = int(y1) - int(y0)
                patches.setdefault(net, []).append(f"NEW {layer} ( {x0} {y0} ) RECT ( 0 0 {width} {height} )")
    return patches


def splice(folder):
    changed = read_changed(os.path.join(folder, "routed_nets.txt"))
    stubs = read_stubs(os.path.join(folder, "stubs.txt"))
    patches = read_patches(os.path.join(folder, "patches.txt"))
    unknown = set(patches) - set(changed)
    if unknown:
        raise SystemExit(f"eco_a1_splice: patches on nets outside the route set: {sorted(unknown)}")
    lines, found = sections(os.path.join(folder, "patched.def"))
    _, routed = sections(os.path.join(folder, "routed.def"))
    start, end, entries, order = found["NETS"]
    routed_nets = routed["NETS"][2]

    problems = []
    for name in changed:
        entry = routed_nets.get(name)
        if entry is None:
            problems.append(f"{name} missing from routed.def")
            continue
        text = "".join(entry)
        connections = len(re.findall(r"\( \S+ \S+ \)", "".join(entries[name]).split("+")[0]))
        wiring = text.find("+ ROUTED")
        if connections > 1 and wiring < 0:
            problems.append(f"{name} has no wiring")
        if M1_WIRE.search(text):
            problems.append(f"{name} has wiring on M1")
        if name not in stubs and re.search(r"\( PIN eco_a1_stub_", text):
            problems.append(f"{name} reaches a block pin with no A0 via")

        # The patched entry's pins, the routed wiring and the A0 vias. A held
        # net rerouted for corner spacing loses its A0 wiring here.
        head = "".join(entries[name]).rstrip()
        if not head.endswith(";"):
            problems.append(f"{name} has no end in patched.def")
            continue
        held = head.find("+ ROUTED")
        if held >= 0:
            if re.search(r"\+ (?!ROUTED|NEW)[A-Z]", head[held:].replace("+ ROUTED", "")):
                problems.append(f"{name} has properties after its wiring in patched.def")
                continue
            head = head[:held].rstrip() + " ;"
        routing = text[wiring:].rstrip().rstrip(";").rstrip().split("\n") if wiring >= 0 else []
        routing = [line.strip() for line in routing]
        for via in stubs.get(name, []):
            routing.append(("NEW M1 " if routing else "+ ROUTED M1 ") + via)
        for patch in patches.get(name, []):
            routing.append(patch if routing else patch.replace("NEW", "+ ROUTED", 1))
        body = head[:-1].rstrip()
        entries[name] = [body + "\n"] + [f"      {line}\n" for line in routing] + ["      ;\n"]
    if problems:
        raise SystemExit("eco_a1_splice: " + "; ".join(problems))

    spliced = lines[:start + 1]
    for name in order:
        spliced.extend(entries[name])
    spliced.extend(lines[end:])
    with open(os.path.join(folder, "spliced.def"), "w") as handle:
        handle.writelines(spliced)
    print(f"eco_a1_splice: {len(changed)} routed nets spliced into {len(order)} nets")


def compare(a0_path, final_path, changed_path):
    changed = set(read_changed(changed_path))
    _, a0 = sections(a0_path)
    _, final = sections(final_path)
    failures = 0
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        before = a0[name][2]
        after = final[name][2]
        skip = changed if name == "NETS" else set()
        differ = [key for key in before if key not in skip and before[key] != after.get(key)]
        extra = [key for key in after if key not in before and key not in skip]
        status = "PASS" if not differ and not extra else "FAIL"
        failures += status == "FAIL"
        print(f"{status} {name.lower():<12} {len(before) - len(skip & set(before))} held, "
              f"{len(differ)} differ, {len(extra)} added {differ[:3] + extra[:3]}")
    return failures


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--compare":
        sys.exit(1 if compare(*sys.argv[2:5]) else 0)
    if len(sys.argv) == 2:
        splice(sys.argv[1])
        return
    sys.exit(__doc__)


if __name__ == "__main__":
    main()
