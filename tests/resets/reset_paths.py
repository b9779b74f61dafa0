#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_paths.py  Synchronized resets on clock-crossing registers
# ----------------------------------------------------------------------------
"""Usage: reset_paths.py DESIGN_JSON NETLIST_JSON"""
import json
import re
import sys
from collections import defaultdict

# Kit cells and macros: clock pins and pins that act at once
KIT = {
    "DFFASRHQNx1_ASAP7_75t_R": ({"CLK"}, {"SETN", "RESETN"}),
    "ICGx1_ASAP7_75t_R":       ({"CLK"}, set()),
    "fakeram_256x64":          ({"clk"}, set()),
    "fakeregfile_128x64":      ({"rclk", "wclk"}, set()),
}
CLOCK_GATE = "ICGx1_ASAP7_75t_R"

COMBINATIONAL = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_",
    "$_OAI4_", "$_MUX4_", "$_MUX8_", "$_MUX16_",
}
CONSTANTS = {"0", "1", "x", "z"}

# The read response takes core registers into the configuration domain and
# keeps nothing from them. A read whose data is taken at the edge where a
# core reset asserts may return a mixture of the old and the reset values,
# as the Interface Specification (Resets and initialization) states, so a
# crossing into this register alone is listed and not judged.
READ_RESPONSE = {"u_cfg.axi_rdata"}


class Undecided(Exception):
    pass


def pin_role(kind, pin):
    if kind in KIT:
        clocks, asynchronous = KIT[kind]
        return "clock" if pin in clocks else "async" if pin in asynchronous else "data"
    if kind.startswith("$_DLATCH"):
        return {"E": "clock", "R": "async", "S": "async"}.get(pin, "data")
    if kind.startswith("$_SDFF"):
        return "clock" if pin == "C" else "data"
    if kind.startswith(("$_DFF", "$_ALDFF")):
        return {"C": "clock", "R": "async", "S": "async", "L": "async", "AD": "async"}.get(pin, "data")
    raise Undecided(f"cell type {kind} has no clock")


def register_name(name):
    name = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    design_path, netlist_path = sys.argv[1:3]
    with open(design_path) as handle:
        design = json.load(handle)
    with open(netlist_path) as handle:
        module = json.load(handle)["modules"][design["top"]]
    clock_names = [clock["port"] for clock in design["clocks"]]
    cells = module["cells"]

    # Nets
    clock_port = {}
    for name in clock_names:
        if name not in module["ports"]:
            raise Undecided(f"clock {name} is not a port of {design['top']}")
        clock_port[module["ports"][name]["bits"][0]] = name

    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output" or pin in ("Y", "Q"):
                for bit in bits:
                    driver[bit] = name

    # Sequential elements
    elements = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in COMBINATIONAL or kind == "$scopeinfo":
            continue
        if not kind.startswith("$_") and kind not in KIT:
            raise Undecided(f"cell {name} of unknown type {kind}")
        pin_role(kind, "D")  # raises for a cell without a clock
        elements.append(name)
    index = {name: position for position, name in enumerate(elements)}

    # Clock of each element, through clock gates
    clock_cache = {}

    def clock_of(bit):
        if bit in clock_cache:
            return clock_cache[bit]
        clock_cache[bit] = None
        if bit in clock_port:
            result = (clock_port[bit], ())
        elif bit in CONSTANTS or bit not in driver:
            raise Undecided(f"clock net {bit} comes from no clock port")
        else:
            cell = cells[driver[bit]]
            if cell["type"] == CLOCK_GATE:
                clock, gates = clock_of(cell["connections"]["CLK"][0])
                result = (clock, gates + (driver[bit],))
            elif cell["type"] in COMBINATIONAL:
                found = {clock_of(source) for source in inputs(cell)}
                if len(found) != 1 or None in found:
                    raise Undecided(f"clock net {bit} through {driver[bit]} has {len(found)} sources")
                result = found.pop()
            else:
                raise Undecided(f"clock net {bit} is driven by {driver[bit]}, which is not a clock gate")
        clock_cache[bit] = result
        return result

    def inputs(cell):
        directions = cell.get("port_directions", {})
        return [bit for pin, bits in cell["connections"].items()
                if directions.get(pin, "input") == "input" and pin not in ("Y", "Q") for bit in bits]

    domain = {}
    gates_of = {}
    for name in elements:
        cell = cells[name]
        clock_pins = [pin for pin in cell["connections"] if pin_role(cell["type"], pin) == "clock"]
        found = {clock_of(bit) for pin in clock_pins for bit in cell["connections"][pin]}
        if len({clock for clock, _ in found}) != 1:
            raise Undecided(f"{name} has clocks {sorted(found)}")
        domain[name] = next(iter(found))[0]
        gates_of[name] = {gate for _, gates in found for gate in gates}

    # Register cone of every net, as a bit mask over the elements
    cone_cache = {}

    def cone(start):
        stack = [start]
        open_bits = set()
        while stack:
            bit = stack[-1]
            if bit in cone_cache:
                stack.pop()
                continue
            if bit in CONSTANTS or bit not in driver:
                cone_cache[bit] = 0
                stack.pop()
                continue
            name = driver[bit]
            if name in index:
                cone_cache[bit] = 1 << index[name]
                stack.pop()
                continue
            sources = inputs(cells[name])
            waiting = [source for source in sources if source not in cone_cache]
            if waiting:
                if bit in open_bits:
                    raise Undecided(f"combinational loop through {name}")
                open_bits.add(bit)
                stack.extend(waiting)
                continue
            mask = 0
            for source in sources:
                mask |= cone_cache[source]
            cone_cache[bit] = mask
            open_bits.discard(bit)
            stack.pop()
        return cone_cache[start]

    # Register cones of the pins that are not clocks, all and data only
    fanin = {}
    data_fanin = {}
    for name in elements:
        cell = cells[name]
        fanin[name] = data_fanin[name] = 0
        for pin, bits in cell["connections"].items():
            role = pin_role(cell["type"], pin)
            if cell.get("port_directions", {}).get(pin, "input") != "input" or pin == "Q" or role == "clock":
                continue
            for bit in bits:
                mask = cone(bit)
                fanin[name] |= mask
                if role == "data":
                    data_fanin[name] |= mask

    # Reset sources
    sources = [name for name in elements if "reset_source" in cells[name]["attributes"]]
    if not sources:
        raise Undecided("no synchronizer flop found")

    # Crossings, and the clock gates of each crossing register
    domain_mask = defaultdict(int)
    for name in elements:
        domain_mask[domain[name]] |= 1 << index[name]
    for clock in clock_names:
        if not domain_mask[clock]:
            raise Undecided(f"no register on {clock}")

    feeds = {}
    read_response = 0
    for target in elements:
        if register_name(target) in READ_RESPONSE:
            read_response |= fanin[target] & ~domain_mask[domain[target]]
            continue
        other = fanin[target] & ~domain_mask[domain[target]]
        while other:
            low = other & -other
            feeds.setdefault(elements[low.bit_length() - 1], (target, None))
            other ^= low
    for source in [name for name in feeds if feeds[name][1] is None]:
        for gate in gates_of[source]:
            feeds.setdefault(gate, (feeds[source][0], source))

    # Offenders, one line a register
    offenders = defaultdict(lambda: [0, set(), set()])
    for name, (target, through) in feeds.items():
        if name in sources:
            continue
        resets = {source.rsplit(".", 1)[0] for source in sources if data_fanin[name] >> index[source] & 1}
        if not resets:
            continue
        kind = "clock gate" if cells[name]["type"] == CLOCK_GATE else "register"
        path = f"{register_name(target)} ({domain[target]})"
        if through:
            path += f" through {register_name(through)}"
        group = offenders[(kind, register_name(name), domain[name])]
        group[0] += 1
        group[1] |= resets
        group[2].add(path)

    for (kind, name, clock), (count, resets, paths) in sorted(offenders.items()):
        size = f"{count} bits" if count > 1 else "1 bit"
        more = f" and {len(paths) - 1} more" if len(paths) > 1 else ""
        print(f"FAIL {kind} {name} ({size}) on {clock} sees reset {', '.join(sorted(resets))} "
              f"and feeds {sorted(paths)[0]}{more}")

    print(f"{len(elements)} register bits and clock gates, {len(sources)} synchronizer flops, "
          f"{len(feeds)} bits and gates feed the other clock")
    print(f"listed, not judged: {bin(read_response).count('1')} bits feed the read response "
          f"{', '.join(sorted(READ_RESPONSE))}")
    print(f"{len(offenders)} registers and clock gates see a synchronized reset in their data, enable "
          "or synchronous reset")
    return not offenders


if __name__ == "__main__":
    try:
        passed = main()
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        passed = False
    print("RESET PATHS PASS" if passed else "RESET PATHS FAIL")
    sys.exit(0 if passed else 1)
