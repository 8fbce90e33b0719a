# ---------------------------------------------------------------------------
# bumps.py  Supply bump feed points for the top's IR analysis
# ---------------------------------------------------------------------------

# Usage: openroad -python -no_splash -exit flow/bumps.py DATABASE
# Prints the [power] sources of signoff/swa_top.toml, which are pasted there
# with a note that this script wrote them.

import sys

import odb

PITCH_UM = 50.0
LAYER    = "M9"

# ------------------------------- Straps ------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu   = block.getDbUnitsPerMicron()
die   = block.getDieArea()

straps = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            straps.setdefault(net.getName(), []).append(
                ((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
if sorted(straps) != ["VDD", "VSS"] or not all(straps.values()):
    sys.exit(f"bumps: no {LAYER} straps of both VDD and VSS in {sys.argv[1]}")

# ------------------------------- Bump sites --------------------------------

# Sites on a 50 um grid centred on the die, VDD and VSS alternating in both
# directions. Each site feeds the nearest strap of its own net at its height.
width   = die.dx() / dbu
height  = die.dy() / dbu
columns = int(width // PITCH_UM)
rows    = int(height // PITCH_UM)
x_first = (width - (columns - 1) * PITCH_UM) / 2
y_first = (height - (rows - 1) * PITCH_UM) / 2

points = {"VDD": [], "VSS": []}
for row in range(rows):
    y = y_first + row * PITCH_UM
    for column in range(columns):
        x = x_first + column * PITCH_UM
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        candidates = [strap for strap in straps[net] if strap[1] <= y <= strap[2]]
        if not candidates:
            sys.exit(f"bumps: no {net} strap reaches y {y:.2f} um")
        strap_x = min(candidates, key=lambda strap: abs(strap[0] - x))[0]
        points[net].append((strap_x, y))

# ------------------------------- Output ------------------------------------

for net in ("VDD", "VSS"):
    entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
    print(f"sources.{net} = [{entries}]")
