# ----------------------------------------------------------------------------
# ir_map.py  Worst static drop in 20 um tiles from sign-off's ir folder
# ----------------------------------------------------------------------------
# Usage: python3 flow/ir_map.py IR_FOLDER. Reads VDD.voltage.csv and
# VSS.voltage.csv and prints, for each rail, the worst drop and where it is,
# then a map of the worst drop per tile in mV, north at the top.
import collections
import csv
import sys

TILE_UM = 20.0
SUPPLY_V = {"VDD": 0.7, "VSS": 0.0}

folder = sys.argv[1]
for net, nominal in SUPPLY_V.items():
    tiles = collections.defaultdict(float)
    worst = (0.0, "", 0.0, 0.0)
    with open(f"{folder}/{net}.voltage.csv") as table:
        for row in csv.DictReader(table):
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(float(row["Voltage"]) - nominal)
            tile = (int(x // TILE_UM), int(y // TILE_UM))
            tiles[tile] = max(tiles[tile], drop)
            if drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
    if not tiles:
        sys.exit(f"{net}: no voltage in {folder}")
    drop, instance, x, y = worst
    print(f"{net}: worst {1000 * drop:.1f} mV, {100 * drop / 0.7:.2f}% of 0.7 V, "
          f"at {instance} ({x:.1f}, {y:.1f}) um")
    columns = max(i for i, _ in tiles) + 1
    rows = max(j for _, j in tiles) + 1
    print("  y \\ x " + "".join(f"{int(i * TILE_UM):>6d}" for i in range(columns)))
    for j in range(rows - 1, -1, -1):
        cells = "".join(f"{1000 * tiles[(i, j)]:6.1f}" if (i, j) in tiles else "     -"
                        for i in range(columns))
        print(f"{int(j * TILE_UM):>7d} {cells}")
    print()
