# ---------------------------------------------------------------------------
# hold_buffers.py  Hold-buffer area against standard-cell area
# ---------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

check = common.Check("HOLD BUFFER")
odb_path, settings_path = common.arguments(check, "hold_buffers.py DATABASE [SETTINGS]")
settings = common.read_settings(check, settings_path)
hold_max = common.bar(check, settings, "HOLD_AREA_MAX_PCT", common.HOLD_AREA_MAX_PCT)
block = common.open_block(check, odb_path)
level = block.getName()

# ------------------------------- Areas -------------------------------------

# As the flow's report counts them: the hold repair names its buffers
# hold*, and the cell area takes masters of type CORE alone, so macros,
# fill, taps and tie cells are left out.
cells = 0
cell_area = 0.0
hold_buffers = 0
hold_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getName().startswith("hold"):
        hold_buffers += 1
        hold_area += common.area_um2(block, master)
    if master.isBlock() or master.getType() != "CORE":
        continue
    cells += 1
    cell_area += common.area_um2(block, master)

# ------------------------------- Verdict -----------------------------------

if cells == 0:
    check.stop(f"{level}: no standard cells found")
if hold_buffers == 0:
    check.note(f"{level}: no cell named hold*")

share = 100.0 * hold_area / cell_area
if share >= hold_max:
    check.fail(f"hold buffers {share:.2f}% of cell area, bar under {hold_max:g}%")

print(f"{level:10s} cells {cells:8d} {cell_area:12.1f} um2")
print(f"{level:10s} hold  {hold_buffers:8d} {hold_area:12.1f} um2 {share:7.2f}%")
check.verdict(f"{level}, {hold_buffers} hold buffers, {hold_area:.1f} of {cell_area:.1f} um2,"
              f" {share:.2f}% (bar under {hold_max:g}%)")
