# ----------------------------------------------------------------------------
# bumps.py  Supply bump feed points for the sign-off configuration
# ----------------------------------------------------------------------------
# Prints the [power] sources of signoff/kva.toml. The M9 straps of pdn.tcl
# lie every 4 um from x = 4.904 um (core margin 2.16 plus offset 2.744), VSS
# on even straps. Every fifth strap from the fourth is a bump column, so the
# columns are 20 um apart and alternate between the rails, and each rail's
# pads are 40 um apart along its column and across the block.
STRAP_X0     = 4.904
STRAP_STEP   = 4.0
FIRST_STRAP  = 3
COLUMN_STEP  = 5
COLUMNS      = 12
ROW_Y0       = 11.935
ROW_STEP     = 20.0
ROWS         = 9
PAD_POINTS   = (-6.0, 0.0, 6.0)

sources = {"VDD": [], "VSS": []}
for column in range(COLUMNS):
    strap = FIRST_STRAP + COLUMN_STEP * column
    x = STRAP_X0 + STRAP_STEP * strap
    rail = "VSS" if strap % 2 == 0 else "VDD"
    for row in range(column % 2, ROWS, 2):
        y = ROW_Y0 + ROW_STEP * row
        for offset in PAD_POINTS:
            sources[rail].append(f'["M9", {x:.3f}, {y + offset:.3f}]')

for rail in ("VDD", "VSS"):
    print(f"sources.{rail} = [")
    for start in range(0, len(sources[rail]), 3):
        print("  " + ", ".join(sources[rail][start:start + 3]) + ",")
    print("]")
