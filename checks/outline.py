# ---------------------------------------------------------------------------
# outline.py  Routed utilization, outline and channels of a level
# ---------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

check = common.Check("OUTLINE")
odb_path, settings_path = common.arguments(check, "outline.py DATABASE [SETTINGS]")
settings = common.read_settings(check, settings_path)
block = common.open_block(check, odb_path)
level = block.getName()
targets = common.floorplan_targets()
if level not in targets:
    check.stop(f"no floorplan targets for block {level!r}")
target = targets[level]
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


summary = [level]
if not any(net.getWire() is not None for net in block.getNets()):
    check.note(f"{level}: no routed wire in {odb_path}")

# ------------------------------- Outline -----------------------------------

die = block.getDieArea()
core = block.getCoreArea()
core_width = um(core.dx())
core_height = um(core.dy())
if core_width <= 0 or core_height <= 0:
    check.stop(f"{level}: empty core area")

aspect = core_height / core_width
aspect_tolerance = common.bar(check, settings, "ASPECT_TOLERANCE", target["aspect_tolerance"])
if abs(aspect - target["aspect"]) > target["aspect"] * aspect_tolerance:
    check.fail(f"core height/width {aspect:.3f}, target {target['aspect']} within {100 * aspect_tolerance:g}%")
print(f"{level:10s} die  {um(die.dx()):9.2f} x {um(die.dy()):9.2f} um")
print(f"{level:10s} core {core_width:9.2f} x {core_height:9.2f} um, height/width {aspect:.3f}")
summary.append(f"core {core_width:.2f} x {core_height:.2f} um, height/width {aspect:.3f} (target {target['aspect']})")

# ------------------------------- Utilization -------------------------------

# Fill and decap (CORE SPACER) are left out. Taps and tie cells count.
if "utilization" in target:
    cells = 0
    cell_area = 0.0
    macros = 0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            macro_area += common.area_um2(block, master)
        elif master.getType() != "CORE_SPACER":
            cells += 1
            cell_area += common.area_um2(block, master)
    if cells == 0 or macros == 0:
        check.stop(f"{level}: {cells} standard cells and {macros} macros found")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    tolerance = common.bar(check, settings, "UTILIZATION_TOLERANCE", target["utilization_tolerance"])
    if abs(utilization - target["utilization"]) > tolerance:
        check.fail(f"utilization {100 * utilization:.1f}%, target {100 * target['utilization']:g}%"
                   f" within {100 * tolerance:g} points")
    print(f"{level:10s} cells {cells} of {cell_area:.1f} um2, macros {macros} of {macro_area:.1f} um2")
    summary.append(f"utilization {100 * utilization:.1f}% (target {100 * target['utilization']:g}%"
                   f" +-{100 * tolerance:g})")

# ------------------------------- Channels ----------------------------------

if "partitions" in target:
    row = [block.findInst(name) for name in target["partitions"]]
    missing = [name for name, inst in zip(target["partitions"], row) if inst is None]
    if missing:
        check.stop(f"{level}: partitions missing, first {missing[0]}")
    for inst in row:
        if inst.getOrient() != "R0":
            check.fail(f"partition {inst.getName()}: orientation {inst.getOrient()}, target R0")
    if len({inst.getBBox().yMin() for inst in row}) != 1:
        check.fail("partitions not in one row")
    channel_max = common.bar(check, settings, "CHANNEL_MAX_UM", target["channel_max_um"])
    channels = []
    for left, right in zip(row, row[1:]):
        channel = um(right.getBBox().xMin() - left.getBBox().xMax())
        channels.append(channel)
        print(f"{level:10s} channel {left.getName()} to {right.getName()} {channel:7.2f} um")
        if channel > channel_max or channel < 0:
            check.fail(f"channel {left.getName()} to {right.getName()} is {channel:.2f} um, at most {channel_max:g}")
    summary.append(f"channels {min(channels):.2f} to {max(channels):.2f} um (at most {channel_max:g})")

check.verdict(", ".join(summary))
