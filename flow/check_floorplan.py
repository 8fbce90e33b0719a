# ---------------------------------------------------------------------------
# check_floorplan.py  Placed design and settings against floorplan targets
# ---------------------------------------------------------------------------

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

# ------------------------------- Targets -----------------------------------

# Figures of the specification, sections on floorplans, power, test and layers.
TARGETS = {
    "swa_part": {
        "utilization": 0.53,
        "utilization_tolerance": 0.03,
        "aspect": 2.0,
        "aspect_tolerance": 0.05,
        "top_layer": "M6",
        "supply_layer": "M6",
        "pins": {
            "north": ["in_*", "cfg_*", "bist_*", "busy", "clk", "rst_n", "test_mode", "scan_en"],
            "south": ["out_*"],
            "east": ["scan_in*"],
            "west": ["scan_out*"],
        },
        "macros_west": ["u_halo0", "u_bank0", "u_bank1", "u_bitmap"],
        "macros_east": ["u_halo1", "u_bank2", "u_bank3"],
        "chains": 8,
    },
    "swa_top": {
        "aspect": 0.25,
        "aspect_tolerance": 0.10,
        "channel_max_um": 12.0,
        "top_layer": "M7",
        "supply_layer": "M9",
        "pins": {
            "north": ["in_*", "clk", "rst_n", "test_mode", "scan_en"],
            "south": ["out_*"],
            "west": ["h*", "scan_out*"],
            "east": ["scan_in*"],
        },
        "partitions": [f"u_part{index}" for index in range(8)],
        "chains": 8,
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MANUFACTURING_GRID = 0.001
SITE_X = 0.054
ROW_Y = 0.270

odb_path, settings_path = sys.argv[1], sys.argv[2]
failures = []
notes = []


def fail(message):
    failures.append(message)


def read_settings(path):
    values = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        match = re.fullmatch(r"([A-Z_]+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def layer_index(name):
    return LAYER_ORDER.index(name)


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern)
               for pattern in patterns)


settings = read_settings(settings_path)
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
level = block.getName()
target = TARGETS[level]
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


# ------------------------------- Settings ----------------------------------

if "utilization" in target:
    if abs(float(settings.get("UTILIZATION", "0")) - target["utilization"]) > 1e-6:
        fail(f"settings: UTILIZATION {settings.get('UTILIZATION')} is not {target['utilization']}")

top_routing = settings.get("ROUTING_LAYERS", "").split("-")[-1]
if top_routing not in LAYER_ORDER or layer_index(top_routing) > layer_index(target["top_layer"]):
    fail(f"settings: ROUTING_LAYERS ends at {top_routing!r}, above {target['top_layer']}")
top_clock = settings.get("CLOCK_LAYERS", "").split("-")[-1]
if top_clock not in LAYER_ORDER or layer_index(top_clock) > layer_index(target["top_layer"]):
    fail(f"settings: CLOCK_LAYERS ends at {top_clock!r}, above {target['top_layer']}")
if settings.get("PDN_PIN_LAYER") != target["supply_layer"]:
    fail(f"settings: PDN_PIN_LAYER {settings.get('PDN_PIN_LAYER')} is not {target['supply_layer']}")

for edge, patterns in target["pins"].items():
    configured = settings.get(f"PINS_{edge.upper()}", "").split()
    if sorted(configured) != sorted(patterns):
        fail(f"settings: PINS_{edge.upper()} {configured} is not {patterns}")

for side in ("west", "east"):
    key = f"macros_{side}"
    if key in target and settings.get(f"MACROS_{side.upper()}", "").split() != target[key]:
        fail(f"settings: MACROS_{side.upper()} is not {target[key]}")

for layer_setting in ("PIN_LAYER_NS", "PIN_LAYER_EW"):
    layer = settings.get(layer_setting, "")
    if layer not in LAYER_ORDER or layer_index(layer) > layer_index(target["top_layer"]):
        fail(f"settings: {layer_setting} {layer!r} is above {target['top_layer']}")

# ------------------------------- Outline -----------------------------------

die = block.getDieArea()
core = block.getCoreArea()
core_width = um(core.dx())
core_height = um(core.dy())
aspect = core_height / core_width
if abs(aspect - target["aspect"]) > target["aspect"] * target["aspect_tolerance"]:
    fail(f"outline: height/width {aspect:.3f}, target {target['aspect']}")

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]


def area(inst):
    master = inst.getMaster()
    return um(master.getWidth()) * um(master.getHeight())


if "utilization" in target:
    cell_area = sum(area(inst) for inst in cells)
    macro_area = sum(area(inst) for inst in macros)
    growth = float(settings.get("GROWTH", "0"))
    routed = (cell_area * (1 + growth) + macro_area) / (core_width * core_height)
    notes.append(f"utilization placed {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%,"
                 f" expected routed {100 * routed:.1f}%")
    if abs(routed - target["utilization"]) > target["utilization_tolerance"]:
        fail(f"outline: expected routed utilization {routed:.3f}, target {target['utilization']}")

# ------------------------------- Macros ------------------------------------

for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if not inst.isFixed() and inst.getPlacementStatus() != "FIRM":
        fail(f"macro {name}: status {inst.getPlacementStatus()}, not fixed")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"macro {name}: outside the core")
    x, y = inst.getLocation()
    grid = int(round(MANUFACTURING_GRID * dbu))
    if x % grid or y % grid:
        fail(f"macro {name}: off the manufacturing grid")
    if (x - core.xMin()) % int(round(SITE_X * dbu)) or (y - core.yMin()) % int(round(ROW_Y * dbu)):
        fail(f"macro {name}: off the placement grid")
    for other in macros:
        other_box = other.getBBox()
        if other.getId() > inst.getId() and \
           min(box.xMax(), other_box.xMax()) > max(box.xMin(), other_box.xMin()) and \
           min(box.yMax(), other_box.yMax()) > max(box.yMin(), other_box.yMin()):
            fail(f"macro {name}: overlaps {other.getName()}")

halo = round(float(settings.get("MACRO_HALO_UM", "0")) * dbu)
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
rows = [row.getBBox() for row in block.getRows()]
for inst in macros:
    box = inst.getBBox()
    keep_out = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    covered = any(b.xMin() <= max(keep_out.xMin(), core.xMin()) and b.yMin() <= max(keep_out.yMin(), core.yMin())
                  and b.xMax() >= min(keep_out.xMax(), core.xMax()) and b.yMax() >= min(keep_out.yMax(), core.yMax())
                  for b in blockages)
    if not covered:
        fail(f"macro {inst.getName()}: no placement blockage over its {um(halo):.2f} um keep-out")
    for row in rows:
        if min(row.xMax(), keep_out.xMax()) > max(row.xMin(), keep_out.xMin()) and \
           min(row.yMax(), keep_out.yMax()) > max(row.yMin(), keep_out.yMin()):
            fail(f"macro {inst.getName()}: a row enters its keep-out")
            break

if "macros_west" in target:
    cell_name = settings.get("MACRO_CELL", "u_macro")
    for side, orient in (("west", "MY"), ("east", "R0")):
        column = [block.findInst(f"{name}/{cell_name}") for name in target[f"macros_{side}"]]
        if None in column:
            fail(f"macros: {side} column instance missing")
            continue
        edge = core.xMin() if side == "west" else core.xMax()
        previous_bottom = core.yMax()
        for inst in column:
            box = inst.getBBox()
            if inst.getOrient() != orient:
                fail(f"macro {inst.getName()}: orientation {inst.getOrient()}, target {orient}")
            distance = box.xMin() - edge if side == "west" else edge - box.xMax()
            if um(distance) > SITE_X:
                fail(f"macro {inst.getName()}: {um(distance):.3f} um from the {side} core edge")
            if box.yMax() > previous_bottom or um(previous_bottom - box.yMax()) > 2.16:
                fail(f"macro {inst.getName()}: not stacked from the north edge in plan order")
            previous_bottom = box.yMin()

if "partitions" in target:
    row = [block.findInst(name) for name in target["partitions"]]
    if None in row:
        fail("partitions: instance missing")
    else:
        for inst in row:
            if inst.getOrient() != "R0":
                fail(f"partition {inst.getName()}: orientation {inst.getOrient()}, target R0")
        if len({inst.getBBox().yMin() for inst in row}) != 1:
            fail("partitions: not in one row")
        for left, right in zip(row, row[1:]):
            channel = um(right.getBBox().xMin() - left.getBBox().xMax())
            if channel > target["channel_max_um"] or channel < 0:
                fail(f"partitions: channel {left.getName()} to {right.getName()} is {channel:.2f} um")

# ------------------------------- Pins --------------------------------------

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    sides = [edge for edge, patterns in target["pins"].items() if matches(name, patterns)]
    if len(sides) != 1:
        fail(f"pin {name}: matches {len(sides)} edges of the target")
        continue
    pins = list(bterm.getBPins())
    if not pins:
        fail(f"pin {name}: not placed")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if layer_index(layer) > layer_index(target["top_layer"]):
                fail(f"pin {name}: on {layer}, above {target['top_layer']}")
            on_edge = {
                "north": box.yMax() == die.yMax(),
                "south": box.yMin() == die.yMin(),
                "east": box.xMax() == die.xMax(),
                "west": box.xMin() == die.xMin(),
            }
            if not on_edge[sides[0]]:
                fail(f"pin {name}: not on the {sides[0]} edge")

# ------------------------------- Supply layers -----------------------------

for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer().getName() if not box.isVia() else None
            if layer and layer_index(layer) > layer_index(target["supply_layer"]):
                fail(f"supply {net.getName()}: wire on {layer}, above {target['supply_layer']}")
                break

# ------------------------------- Scan --------------------------------------

exclude = settings.get("SCAN_EXCLUDE", "").split() + settings.get("ASYNC_RESET_FLOPS", "").split()
scan_enable = block.findNet("scan_en")
plain_flops = []
scan_flops = []
for inst in cells:
    master = inst.getMaster().getName()
    if master.startswith("DFF"):
        if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in exclude):
            plain_flops.append(inst.getName())
    elif master.startswith("SDF"):
        scan_flops.append(inst)
if plain_flops:
    fail(f"scan: {len(plain_flops)} flops without scan, first {plain_flops[0]}")
if not scan_flops:
    fail("scan: no scan flops")

# Nets reached from scan_en through buffers count as the enable.
enable_nets = set()
pending = [scan_enable] if scan_enable is not None else []
while pending:
    net = pending.pop()
    if net.getId() in enable_nets:
        continue
    enable_nets.add(net.getId())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
            output = inst.getFirstOutput()
            if output is not None:
                pending.append(output.getNet())

bad_enable = [inst.getName() for inst in scan_flops
              if inst.findITerm("SE").getNet() is None or inst.findITerm("SE").getNet().getId() not in enable_nets]
if bad_enable:
    fail(f"scan: {len(bad_enable)} scan flops whose SE is not on scan_en, first {bad_enable[0]}")

self_shift = sum(1 for inst in scan_flops if inst.findITerm("SI").getNet() == inst.findITerm("QN").getNet())
if self_shift == len(scan_flops):
    notes.append(f"chains not stitched yet, {len(scan_flops)} scan flops shift their own output")
else:
    starts = [block.findBTerm(f"scan_in[{index}]") for index in range(target["chains"])]
    loaded = sum(1 for bterm in starts if bterm is not None and bterm.getNet() is not None
                 and bterm.getNet().getITermCount() > 0)
    if loaded != target["chains"]:
        fail(f"scan: {loaded} of {target['chains']} chains start at scan_in")

# ------------------------------- Verdict -----------------------------------

for note in notes:
    print(f"NOTE {note}")
for failure in failures:
    print(f"FLOORPLAN FAIL {failure}")
if failures:
    print(f"FLOORPLAN CHECK FAILED: {len(failures)} findings on {level}")
else:
    print(f"FLOORPLAN CHECK PASSED: {level}, {len(macros)} macros, {len(scan_flops)} scan flops")

# Leave without the interpreter's teardown, which only reports swig leaks.
sys.stdout.flush()
os._exit(1 if failures else 0)
