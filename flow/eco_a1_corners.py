#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_a1_corners.py  Corner spacing between rerouted and held wires
# ----------------------------------------------------------------------------
"""Finds convex corners of two nets closer than the corner spacing, and
mends them.

Usage: eco_a1_corners.py ECO_FOLDER

Reads corner_shapes.txt, written by the route session: one box a line,
as net, kind, layer and the corners in database units. Kind R is a new
wire or router patch of the route set and S an A0 via that one of its
pins keeps, H a
held net that may be rerouted, F a held net that may not (supplies,
clocks and nets on paths near their limits). Shapes of one net and layer
are merged first, so that only the outline's corners count, and a corner
takes the kind of the box that it comes from.

A line end of the route set that stops just short of a held line end on
the next track is extended past it (patches.txt), where the extension
keeps the spacing, end-of-line and keep-out rules of M2 and M3. What
cannot be mended so is written to corner_violations.txt: a held net
beside a new wire is then rerouted in the next pass (extra_nets.txt), and
a new wire keeps out of a corner that must stay (corner_keepouts.txt).

A piece of the route set's metal under the layer's minimum area is
lengthened along the layer's direction, with the same rules. The router
reaches a kept A0 via through its M2 enclosure, which it takes as a pin,
so a V2 via dropped straight onto it leaves an M2 piece of two via
enclosures (504 nm2) that the router does not count.
"""
import math
import os
import sys

import klayout.db as kdb

# CORNERSPACING CONVEXCORNER of M2 and M3. The corner's square counts, its
# edges included, as the sign-off route check reads the rule: two line ends
# on neighbouring tracks that stop at the same coordinate, one each way,
# face each other across the track spacing.
SPACING = 20
MIN_SPACE = 18    # SPACING of M2 and M3
END_TO_END = 31   # ENDTOEND of the end-of-line spacing
KEEPOUT = (12.5, 31)  # EOLKEEPOUT sideways and forward extension, corners only
OVERLAP = 4       # how far an extended end passes the held end
VERTICAL = {"M2": False, "M3": True}
MIN_AREA = {"M2": 666, "M3": 666}  # AREA of M2 and M3, in nm2


def convex_corners(polygon):
    """Each convex corner of a polygon's hull as (x, y, sx, sy, ux, uy),
    where (sx, sy) points away from the polygon and (ux, uy) is the other
    end of the corner's edge across the layer's direction."""
    points = [(p.x, p.y) for p in polygon.each_point_hull()]
    count = len(points)
    area = sum(points[i][0] * points[(i + 1) % count][1] - points[(i + 1) % count][0] * points[i][1]
               for i in range(count))
    turn = 1 if area > 0 else -1
    corners = []
    for index in range(count):
        px, py = points[index - 1]
        x, y = points[index]
        nx, ny = points[(index + 1) % count]
        ax, ay = x - px, y - py
        bx, by = nx - x, ny - y
        if (ax * by - ay * bx) * turn <= 0:
            continue
        sx = (ax > 0) - (ax < 0) - ((bx > 0) - (bx < 0))
        sy = (ay > 0) - (ay < 0) - ((by > 0) - (by < 0))
        corners.append((x, y, sx, sy, (px, py), (nx, ny)))
    return corners


class Layout:
    """Merged shapes of every net and layer, with their corners."""

    def __init__(self, path):
        self.boxes = {}
        self.kinds = {}
        self.fixed = set()
        self.stubs = set()
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 7:
                    sys.exit(f"eco_a1_corners: {path}:{number}: unread line")
                net, kind, layer = fields[:3]
                box = tuple(map(int, fields[3:]))
                if layer not in VERTICAL:
                    sys.exit(f"eco_a1_corners: {path}:{number}: layer {layer} is not checked")
                self.kinds[net] = "R" if kind in "RS" else kind
                if kind == "S":
                    self.stubs.add((net, layer, box))
                    self.fixed.update((net, layer, x, y) for x in (box[0], box[2]) for y in (box[1], box[3]))
                self.boxes.setdefault((net, layer), []).append(box)
        self.grid = {}
        for (net, layer), boxes in self.boxes.items():
            for box in boxes:
                self.index(net, layer, box)

    def index(self, net, layer, box):
        for bx in range(box[0] // 100 - 1, box[2] // 100 + 2):
            for by in range(box[1] // 100 - 1, box[3] // 100 + 2):
                self.grid.setdefault((layer, bx, by), set()).add(net)

    def add(self, net, layer, box):
        self.boxes[(net, layer)].append(box)
        self.index(net, layer, box)

    def corners(self, nets):
        """Corners of the given (net, layer) pairs, in buckets of 100 units."""
        buckets = {}
        for net, layer in nets:
            region = kdb.Region()
            for box in self.boxes[(net, layer)]:
                region.insert(kdb.Box(*box))
            for polygon in region.merged().each():
                for x, y, sx, sy, before, after in convex_corners(polygon):
                    kind = self.kinds[net]
                    if kind == "R" and (net, layer, x, y) in self.fixed:
                        kind = "S"
                    buckets.setdefault((layer, x // 100, y // 100), []).append(
                        (net, kind, (x, y, sx, sy, before, after)))
        return buckets

    def near(self, layer, box):
        nets = set()
        for bx in range(box[0] // 100, box[2] // 100 + 1):
            for by in range(box[1] // 100, box[3] // 100 + 1):
                nets |= self.grid.get((layer, bx, by), set())
        return nets


def violations(layout):
    """Pairs of facing corners closer than the spacing, one of them on the
    route set."""
    pairs = set()
    for (net, layer), boxes in layout.boxes.items():
        if layout.kinds[net] == "R":
            pairs.add((net, layer))
            for box in boxes:
                pairs |= {(other, layer) for other in layout.near(layer, box)}
    buckets = layout.corners(pairs)
    found = {}
    for (layer, bx, by), entries in buckets.items():
        for net, kind, corner in entries:
            if kind not in "RS":
                continue
            x, y, sx, sy = corner[:4]
            for dx_bucket in (-1, 0, 1):
                for dy_bucket in (-1, 0, 1):
                    for other, other_kind, other_corner in buckets.get((layer, bx + dx_bucket, by + dy_bucket), []):
                        ox, oy, osx, osy = other_corner[:4]
                        if other == net:
                            continue
                        dx = ox - x
                        dy = oy - y
                        if dx * sx < 0 or dy * sy < 0 or dx == dy == 0 or osx != -sx or osy != -sy:
                            continue
                        if abs(dx) > SPACING or abs(dy) > SPACING:
                            continue
                        first, second = sorted([(net, kind, corner), (other, other_kind, other_corner)])
                        found[(layer, first[0], first[2][:2], second[0], second[2][:2])] = \
                            (layer, first, second, math.hypot(dx, dy))
    return sorted(found.values(), key=lambda item: (item[0], item[1][0], item[2][0], item[1][2][:2]))


def extension(layout, layer, net, corner, other_corner):
    """A patch that takes the line end at a corner past the facing corner,
    or None where the rules forbid it."""
    x, y, sx, sy, before, after = corner
    ox, oy = other_corner[:2]
    vertical = VERTICAL[layer]

    # The end's other corner, across the layer's direction
    ends = [point for point in (before, after) if (point[1] == y if vertical else point[0] == x)]
    if len(ends) != 1:
        return None
    ux, uy = ends[0]
    if vertical:
        across, gap = abs(ox - x), abs(oy - y)
    else:
        across, gap = abs(oy - y), abs(ox - x)
    if across < MIN_SPACE or gap > SPACING:
        return None
    reach = gap + OVERLAP
    if vertical:
        x0, x1 = sorted((x, ux))
        y0, y1 = (y, y + reach) if sy > 0 else (y - reach, y)
        forward = (x0, y1, x1, y1 + END_TO_END) if sy > 0 else (x0, y0 - END_TO_END, x1, y0)
        keepouts = [(x0 - KEEPOUT[0], forward[1], x0, forward[3]), (x1, forward[1], x1 + KEEPOUT[0], forward[3])]
    else:
        y0, y1 = sorted((y, uy))
        x0, x1 = (x, x + reach) if sx > 0 else (x - reach, x)
        forward = (x1, y0, x1 + END_TO_END, y1) if sx > 0 else (x0 - END_TO_END, y0, x0, y1)
        keepouts = [(forward[0], y0 - KEEPOUT[0], forward[2], y0), (forward[0], y1, forward[2], y1 + KEEPOUT[0])]
    patch = (x0, y0, x1, y1)
    return patch if clear(layout, layer, net, patch, [forward] + keepouts) else None


def clear(layout, layer, net, patch, areas):
    """Whether a patch keeps the spacing to every other net's shape and
    leaves the given end-to-end and keep-out areas empty."""
    window = (patch[0] - 100, patch[1] - 100, patch[2] + 100, patch[3] + 100)
    for other in layout.near(layer, window):
        if other == net:
            continue
        for box in layout.boxes[(other, layer)]:
            gx = max(box[0] - patch[2], patch[0] - box[2])
            gy = max(box[1] - patch[3], patch[1] - box[3])
            if gx < 0 and gy < 0:
                return False
            if (gx < 0 or gy < 0) and max(gx, gy) < MIN_SPACE:
                return False
            for area in areas:
                if box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]:
                    return False
    return True


def lengthening(layout, layer, net, box, area):
    """A patch that lengthens a piece of metal along the layer's direction
    to the minimum area, at both ends or at one, or None."""
    x0, y0, x1, y1 = box
    vertical = VERTICAL[layer]
    width = (x1 - x0) if vertical else (y1 - y0)
    length = (y1 - y0) if vertical else (x1 - x0)
    needed = -(-(MIN_AREA[layer] - area) // width) + 2
    for low in (needed // 2, 0, needed):
        high = needed - low
        if vertical:
            patch = (x0, y0 - low, x1, y1 + high)
            ends = [(x0, patch[3], x1, patch[3] + END_TO_END), (x0, patch[1] - END_TO_END, x1, patch[1])]
        else:
            patch = (x0 - low, y0, x1 + high, y1)
            ends = [(patch[2], y0, patch[2] + END_TO_END, y1), (patch[0] - END_TO_END, y0, patch[0], y1)]
        if length + needed > 0 and clear(layout, layer, net, patch, ends):
            return patch
    return None


def small_pieces(layout):
    """Pieces of the route set's metal on a kept A0 via and under the
    minimum area, each as (net, layer, bounding box, area). The router
    meets the minimum area elsewhere with patches of its own, which this
    file does not list."""
    pieces = []
    for (net, layer), boxes in sorted(layout.boxes.items()):
        if layout.kinds[net] != "R":
            continue
        stubs = [box for stub_net, stub_layer, box in layout.stubs if (stub_net, stub_layer) == (net, layer)]
        if not stubs:
            continue
        region = kdb.Region()
        for box in boxes:
            region.insert(kdb.Box(*box))
        for polygon in region.merged().each():
            if polygon.area() >= MIN_AREA[layer]:
                continue
            if any(polygon.bbox().contains(kdb.Point(box[0], box[1])) for box in stubs):
                bbox = polygon.bbox()
                pieces.append((net, layer, (bbox.left, bbox.bottom, bbox.right, bbox.top), polygon.area()))
    return pieces


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    layout = Layout(os.path.join(folder, "corner_shapes.txt"))

    # Pieces under the minimum area lengthened
    patches = []
    short = []
    for net, layer, box, area in small_pieces(layout):
        patch = lengthening(layout, layer, net, box, area)
        if patch:
            layout.add(net, layer, patch)
            patches.append((net, layer) + patch)
        else:
            short.append(f"{layer} {net} {area} nm2 at {box[0] / 1000:.3f} {box[1] / 1000:.3f} um, not mended")
    area_patches = len(patches)

    # Line ends of the route set extended, until nothing more can be mended
    found = violations(layout)
    first_count = len(found)
    for _ in range(4):
        mended = 0
        for layer, first, second, _distance in found:
            for mine, theirs in ((first, second), (second, first)):
                if mine[1] not in "RS":
                    continue
                patch = extension(layout, layer, mine[0], mine[2], theirs[2])
                if patch:
                    layout.add(mine[0], layer, patch)
                    patches.append((mine[0], layer) + patch)
                    mended += 1
                    break
        found = violations(layout)
        if not mended or not found:
            break

    # What is left goes to the next pass
    extra = set()
    keepouts = []
    lines = []
    unmendable = 0
    for layer, first, second, distance in found:
        lines.append(f"{layer} {first[0]} ({first[1]}) and {second[0]} ({second[1]}) {distance:.1f} nm "
                     f"at {first[2][0] / 1000:.3f} {first[2][1] / 1000:.3f} um")
        held = [corner for corner in (first, second) if corner[1] == "H"]
        stays = [corner for corner in (first, second) if corner[1] in "SF"]
        kinds = {first[1], second[1]}
        if held:
            extra.add(held[0][0])
            continue
        if "R" not in kinds:
            unmendable += 1
            lines[-1] += ", both corners stay"
            continue
        ox, oy, osx, osy = (stays[0] if stays else second)[2][:4]
        ex = ox + osx * (SPACING + 1)
        ey = oy + osy * (SPACING + 1)
        keepouts.append(f"{layer} {min(ox, ex)} {min(oy, ey)} {max(ox, ex)} {max(oy, ey)}")

    with open(os.path.join(folder, "patches.txt"), "w") as handle:
        handle.writelines(" ".join(map(str, patch)) + "\n" for patch in patches)
    with open(os.path.join(folder, "corner_violations.txt"), "w") as handle:
        handle.writelines(line + "\n" for line in lines)
    with open(os.path.join(folder, "extra_nets.txt"), "a") as handle:
        handle.writelines(name + "\n" for name in sorted(extra))
    with open(os.path.join(folder, "corner_keepouts.txt"), "a") as handle:
        handle.writelines(line + "\n" for line in keepouts)
    for patch in patches:
        print("eco_a1_corners: patch", " ".join(map(str, patch)))
    for line in short + lines:
        print("eco_a1_corners:", line)
    print(f"eco_a1_corners: {area_patches} pieces lengthened to the minimum area, {len(short)} not; "
          f"{first_count} corner spacing violations, {len(patches) - area_patches} mended by line-end patches, "
          f"{len(lines)} left: {len(extra)} held nets to reroute, {len(keepouts)} keep-outs, "
          f"{unmendable} with both corners held")
    if unmendable or short:
        sys.exit(1)


if __name__ == "__main__":
    main()
