# ---------------------------------------------------------------------------
# bumps.py  Supply bump feed points for the top's IR analysis
# ---------------------------------------------------------------------------

# Usage: openroad -python -no_splash -exit flow/bumps.py DATABASE
# Prints the [power] sources of signoff/swa_top.toml and swa_top_shift.toml,
# which are pasted there with a note that this script wrote them.

import sys

import odb

TOP_LAYER      = "M9"
BUMP_PITCH_UM  = 50.0
PAD_UM         = 16.0
PAD_OFFSETS_UM = (-6.0, 0.0, 6.0)

# ------------------------------- Straps ------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu   = block.getDbUnitsPerMicron()
die   = block.getDieArea()

# Upright M9 straps of each net: centre, half width and the y they span.
straps = []
low    = None
high   = None
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != TOP_LAYER:
                continue
            straps.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.xMax() - box.xMin()) / 2 / dbu,
                           net.getName()))
            low  = box.yMin() / dbu if low is None else max(low, box.yMin() / dbu)
            high = box.yMax() / dbu if high is None else min(high, box.yMax() / dbu)
straps = sorted(set(straps))
for net in ("VDD", "VSS"):
    if not any(name == net for _, _, name in straps):
        sys.exit(f"bumps: no {TOP_LAYER} straps of {net} in {sys.argv[1]}")

# ------------------------------- Bump array --------------------------------

# The chip's bumps form one array at 50 um pitch in x and y, and VDD and VSS
# take turns from site to site in both directions, so each rail has one bump
# per 5,000 um2. The block takes the whole number of sites nearest to its
# die's size in each direction, centred on the die. A site stands midway
# between a VDD and a VSS strap, so that its pad, about 16 um across,
# covers a strap of either rail and feeds the one of its own.
midpoints = [(left[0] + right[0]) / 2 for left, right in zip(straps, straps[1:]) if left[2] != right[2]]
width     = (die.xMax() - die.xMin()) / dbu
height    = (die.yMax() - die.yMin()) / dbu
columns   = round(width / BUMP_PITCH_UM)
rows      = round(height / BUMP_PITCH_UM)
x_centre  = (die.xMin() / dbu) + width / 2 - (columns - 1) * BUMP_PITCH_UM / 2
x_first   = min(midpoints, key=lambda m: abs(m - x_centre))
y_first   = (die.yMin() / dbu) + height / 2 - (rows - 1) * BUMP_PITCH_UM / 2
if y_first + min(PAD_OFFSETS_UM) < low or y_first + (rows - 1) * BUMP_PITCH_UM + max(PAD_OFFSETS_UM) > high:
    sys.exit("bumps: the rows of bumps do not fit on the straps")

# Each site feeds the straps of its rail under its pad, at three points
# along each.
points = {"VDD": [], "VSS": []}
sites  = {"VDD": 0, "VSS": 0}
for column in range(columns):
    x = x_first + column * BUMP_PITCH_UM
    if min(abs(x - m) for m in midpoints) > 0.01:
        sys.exit(f"bumps: column at x {x:.3f} um is not midway between a VDD and a VSS strap")
    for row in range(rows):
        y   = y_first + row * BUMP_PITCH_UM
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        fed = [centre for centre, half, name in straps
               if name == net and abs(centre - x) + half <= PAD_UM / 2]
        if not fed:
            sys.exit(f"bumps: the {net} bump at ({x:.3f}, {y:.3f}) covers no {net} strap")
        sites[net] += 1
        for centre in fed:
            for offset in PAD_OFFSETS_UM:
                points[net].append((centre, y + offset))

# ------------------------------- Output ------------------------------------

for net in ("VDD", "VSS"):
    print(f"# {net}: {sites[net]} bumps, array of {columns} x {rows} sites at {BUMP_PITCH_UM:.0f} um, "
          f"first site ({x_first:.3f}, {y_first:.3f}) um")
for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    for x, y in points[net]:
        print(f'  ["{TOP_LAYER}", {x:.3f}, {y:.3f}],')
    print("]")
