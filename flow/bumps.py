# ---------------------------------------------------------------------------
# bumps.py  Supply bump feed points for the top's IR analysis
# ---------------------------------------------------------------------------

# Usage: openroad -python -no_splash -exit flow/bumps.py DATABASE
# Prints the [power] sources of signoff/swa_top.toml, which are pasted there
# with a note that this script wrote them. The straps reach from y 2.2 to
# 218.2 um, so every feed point lies on its strap.

import sys

import odb

TOP_LAYER      = "M9"
CROSS_LAYER    = "M8"
PAD_OFFSETS_UM = (0.0, -6.0, 6.0)
BUMP_STRAPS    = 2

# ------------------------------- Straps ------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu   = block.getDbUnitsPerMicron()

# Strap centres of each net: x of the upright M9 straps, y of the M8 ones.
columns = {}
rows    = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer == TOP_LAYER:
                columns.setdefault(net.getName(), set()).add((box.xMin() + box.xMax()) / 2 / dbu)
            elif layer == CROSS_LAYER:
                rows.setdefault(net.getName(), set()).add((box.yMin() + box.yMax()) / 2 / dbu)
for net in ("VDD", "VSS"):
    if not columns.get(net) or not rows.get(net):
        sys.exit(f"bumps: no {TOP_LAYER} and {CROSS_LAYER} straps of {net} in {sys.argv[1]}")

# ------------------------------- Bumps -------------------------------------

# A bump of each rail stands on every second crossing of its own M9 and M8
# straps, so each rail's bumps are 50 um apart and the two rails interleave
# 12.5 um apart. A bump
# is a pad about 16 um across, taken as feed points along the M9 strap
# under it.
points = {}
for net in ("VDD", "VSS"):
    points[net] = []
    for x in sorted(columns[net])[::BUMP_STRAPS]:
        for y in sorted(rows[net])[::BUMP_STRAPS]:
            for offset in PAD_OFFSETS_UM:
                points[net].append((x, y + offset))

# ------------------------------- Output ------------------------------------

for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    for x, y in points[net]:
        print(f'  ["{TOP_LAYER}", {x:.3f}, {y:.3f}],')
    print("]")
