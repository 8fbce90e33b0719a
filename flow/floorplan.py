# ---------------------------------------------------------------------------
# floorplan.py  Outline, macros, keep-outs and pins by edge
# ---------------------------------------------------------------------------

import fnmatch
import math
import os
import re

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
out_dir = os.environ["OUT_DIR"]
settings = os.environ

SITE_X = 0.054
ROW_Y = 0.270
MACRO_GRID_Y = 2.160
PARTITION_GRID_X = 0.432
TRACK_OFFSET = {"M4": 0.012, "M5": 0.012}
TRACK_PITCH = {"M4": 0.048, "M5": 0.048}
PIN_WIDTH = 0.024
PIN_LENGTH = 0.240


def words(name):
    return settings.get(name, "").split()


def number(name):
    return float(settings[name])


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil((value - origin) / grid - 1e-9) * grid


# ------------------------------- Read the netlist --------------------------

tech = Tech()
design = Design(tech)
for lef in [settings["TECH_LEF"]] + words("CELL_LEFS") + words("MACRO_LEFS") + words("EXTRA_LEFS"):
    design.evalTclString(f"read_lef {lef}")
design.evalTclString(f"read_verilog {out_dir}/1_synth.v")
design.evalTclString(f"link_design {level}")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(area_um2(inst.getMaster()) for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(area_um2(inst.getMaster()) for inst in macros)

# The scan swap is known exactly from the flops, so it is added here and the
# growth allowance covers only the tree, repair and hold buffers.
scan_area = 0.0
flop_pattern = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)")
for inst in block.getInsts():
    match = flop_pattern.fullmatch(inst.getMaster().getName())
    if match and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in words("SCAN_EXCLUDE")):
        scan_master = design.getDb().findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        scan_area += area_um2(scan_master) - area_um2(inst.getMaster())
cell_area += scan_area

# ------------------------------- Outline -----------------------------------

margin = number("CORE_MARGIN_UM")
halo = number("MACRO_HALO_UM")
partitions = words("PARTITION_ROW")

if partitions:
    # Top: one row of partitions between a north and a south strip.
    masters = {block.findInst(name).getMaster() for name in partitions}
    assert len(masters) == 1, "partitions must share one master"
    part_master = masters.pop()
    part_width = part_master.getWidth() / dbu
    part_height = part_master.getHeight() / dbu
    channel = number("PARTITION_CHANNEL_UM")
    pitch = snap_down(part_width + channel, PARTITION_GRID_X)
    core_width = snap_up((len(partitions) - 1) * pitch + part_width, SITE_X)
    core_height = snap_up(number("SOUTH_STRIP_UM") + part_height + number("NORTH_STRIP_UM"), MACRO_GRID_Y)
else:
    # Partition: utilization at the routed stage after the growth allowance.
    core_area = (cell_area * (1.0 + number("GROWTH")) + macro_area) / number("UTILIZATION")
    aspect = number("ASPECT")
    west_height = 0.0
    for name in words("MACROS_WEST"):
        master = block.findInst(f"{name}/{settings['MACRO_CELL']}").getMaster()
        west_height += snap_up(master.getHeight() / dbu, MACRO_GRID_Y)
    west_height += (len(words("MACROS_WEST")) - 1) * MACRO_GRID_Y
    core_height = max(math.sqrt(core_area * aspect), west_height)
    core_height = snap_up(core_height, MACRO_GRID_Y)
    core_width = snap_up(core_height / aspect, PARTITION_GRID_X)

core_x0 = margin
core_y0 = margin
core_x1 = core_x0 + core_width
core_y1 = core_y0 + core_height
die_x1 = snap_up(core_x1 + margin, PARTITION_GRID_X)
die_y1 = snap_up(core_y1 + margin, MACRO_GRID_Y)

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{0 0 {die_x1:.3f} {die_y1:.3f}}}"
    f" -core_area {{{core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}}}")
design.evalTclString(f"source {settings['PLATFORM']}/openRoad/make_tracks.tcl")


# ------------------------------- Macros ------------------------------------

def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    blockage = odb.dbBlockage_create(
        block,
        box.xMin() - to_dbu(halo), box.yMin() - to_dbu(halo),
        box.xMax() + to_dbu(halo), box.yMax() + to_dbu(halo))
    return blockage


if partitions:
    y = snap_up(core_y0 + number("SOUTH_STRIP_UM"), MACRO_GRID_Y)
    for index, name in enumerate(partitions):
        place(block.findInst(name), core_x0 + index * pitch, y, "R0")
else:
    # Two columns from the north edge, pins facing the middle.
    columns = [("MACROS_WEST", "MY"), ("MACROS_EAST", "R0")]
    for column, orient in columns:
        top = core_y1
        for name in words(column):
            inst = block.findInst(f"{name}/{settings['MACRO_CELL']}")
            width = inst.getMaster().getWidth() / dbu
            height = inst.getMaster().getHeight() / dbu
            y = snap_down(top - height, MACRO_GRID_Y, core_y0)
            if orient == "MY":
                x = core_x0
            else:
                x = snap_down(core_x1 - width, SITE_X, core_x0)
            place(inst, x, y, orient)
            # A macro's lowest M4 pin sits at its bottom edge, so one grid
            # step is left to the macro below. Abutted, its obstruction
            # stands at zero distance from that pin and breaks M4 spacing.
            top = y - MACRO_GRID_Y

unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
assert not unplaced, f"macros without a place: {unplaced}"

# ------------------------------- Pins --------------------------------------

edges = {"north": words("PINS_NORTH"), "south": words("PINS_SOUTH"),
         "east": words("PINS_EAST"), "west": words("PINS_WEST")}
middle = words("PIN_MIDDLE")
lanes = len(partitions) if partitions else 1


def edge_of(name):
    for edge, patterns in edges.items():
        for pattern in patterns:
            if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split("[")[0], pattern):
                return edge
    raise SystemExit(f"floorplan: port {name} matches no edge")


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


bus_width = {}
for bterm in block.getBTerms():
    base, bit = split_bit(bterm.getName())
    bus_width[base] = max(bus_width.get(base, 0), bit + 1)


def pattern_rank(name, edge):
    for rank, pattern in enumerate(edges[edge]):
        if fnmatch.fnmatchcase(split_bit(name)[0], pattern):
            return rank
    return len(edges[edge])


def lane_of(name, edge):
    base, bit = split_bit(name)
    if edge not in ("north", "south"):
        return None
    width = bus_width[base]
    if lanes > 1 and width >= lanes and width % lanes == 0:
        return bit // (width // lanes)
    return None


def segment_of_lane(lane, edge):
    if partitions and edge in ("north", "south"):
        box = block.findInst(partitions[lane]).getBBox()
        return box.xMin() / dbu, box.xMax() / dbu
    if edge in ("north", "south"):
        return core_x0, core_x1
    if partitions:
        # Side ports of the top face the north strip, since the partitions
        # fill the row from edge to edge.
        return block.findInst(partitions[0]).getBBox().yMax() / dbu + halo, core_y1
    return core_y0, core_y1


def spread(names, low, high, layer):
    pitch = TRACK_PITCH[layer]
    offset = TRACK_OFFSET[layer]
    step = (high - low) / len(names)
    positions = []
    used = set()
    for index in range(len(names)):
        track = round((low + (index + 0.5) * step - offset) / pitch)
        while track in used:
            track += 1
        used.add(track)
        positions.append(offset + track * pitch)
    return positions


placements = []
by_edge = {edge: [] for edge in edges}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    by_edge[edge_of(bterm.getName())].append(bterm.getName())

for edge, names in by_edge.items():
    if not names:
        continue
    vertical = edge in ("north", "south")
    layer = settings["PIN_LAYER_NS"] if vertical else settings["PIN_LAYER_EW"]
    groups = {}
    for name in names:
        groups.setdefault(lane_of(name, edge), []).append(name)
    for lane, group in groups.items():
        group.sort(key=lambda name: (pattern_rank(name, edge), split_bit(name)))
        if lane is None and lanes > 1 and vertical:
            # Shared pins sit between the two middle partitions.
            left = block.findInst(partitions[lanes // 2 - 1]).getBBox().xMax() / dbu
            right = block.findInst(partitions[lanes // 2]).getBBox().xMin() / dbu
            low, high = left, right
        elif lane is None:
            low, high = segment_of_lane(0, edge)
        else:
            low, high = segment_of_lane(lane, edge)
        centre = [name for name in group if name in middle]
        others = [name for name in group if name not in middle]
        ordered = others[:len(others) // 2] + centre + others[len(others) // 2:]
        for name, position in zip(ordered, spread(ordered, low, high, layer)):
            placements.append((name, edge, layer, position))

for name, edge, layer, position in placements:
    if edge == "north":
        location, size = (position, die_y1), (PIN_WIDTH, PIN_LENGTH)
    elif edge == "south":
        location, size = (position, 0.0), (PIN_WIDTH, PIN_LENGTH)
    elif edge == "east":
        location, size = (die_x1, position), (PIN_LENGTH, PIN_WIDTH)
    else:
        location, size = (0.0, position), (PIN_LENGTH, PIN_WIDTH)
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}}"
        f" -pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary")

# ------------------------------- Fences ------------------------------------

SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")
fence_rows = []


def clean_name(inst):
    return inst.getName().replace("\\", "")


def is_sequential(inst):
    return SEQUENTIAL.match(inst.getMaster().getName()) is not None


def bus_index(name, bases):
    for base in bases:
        match = re.match(re.escape(base) + r"\[(\d+)\]", name)
        if match:
            return base, int(match.group(1))
    return None


def single_input_loads(inst):
    loads = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        for load in net.getITerms():
            other = load.getInst()
            inputs = [term for term in other.getITerms() if term.isInputSignal()]
            if other != inst and len(inputs) == 1 and not is_sequential(other):
                loads.append(other)
    return loads


def driver_of(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    for other in net.getITerms():
        if other.isOutputSignal():
            return other.getInst()
    return None


def add_input_cones(fences, assigned):
    for _, group in fences.values():
        members = {inst.getName() for inst in group}
        pending = [inst for inst in group if is_sequential(inst)]
        while pending:
            inst = pending.pop()
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                driver = driver_of(iterm)
                if driver is None or driver.getName() in assigned or driver.getMaster().isBlock():
                    continue
                if is_sequential(driver):
                    continue
                loads = [load.getInst().getName() for output in driver.getITerms() if output.isOutputSignal()
                         for load in output.getNet().getITerms() if load.getInst() != driver]
                if all(name in members for name in loads):
                    group.append(driver)
                    members.add(driver.getName())
                    assigned.add(driver.getName())
                    pending.append(driver)


def add_output_inverters(fences, assigned):
    for _, group in fences.values():
        for inst in [inst for inst in group if is_sequential(inst)]:
            for load in single_input_loads(inst):
                if load.getName() not in assigned:
                    group.append(load)
                    assigned.add(load.getName())


def add_lane_chains(fences, lane_parts, assigned):
    """Buffers and inverters that a lane's cells drive, directly or through
    others, join the lane's fence when every load they have is in the fence
    or on the lane's own partition. Synthesis puts such a buffer between a
    lane register's output inverter and its partition's pin, and left in a
    shared fence it turns a short net into a run to the middle and back."""
    for name, (_, group) in fences.items():
        part = lane_parts.get(name)
        if part is None:
            continue
        members = {inst.getName() for inst in group}
        pending = list(group)
        while pending:
            inst = pending.pop()
            for load in single_input_loads(inst):
                if load.getName() in assigned:
                    continue
                outside = [other for output in load.getITerms() if output.isOutputSignal() and output.getNet()
                           for other in output.getNet().getITerms()
                           if other.getInst() != load and other.getInst().getName() not in members
                           and other.getInst().getName() != part]
                if outside:
                    continue
                group.append(load)
                members.add(load.getName())
                assigned.add(load.getName())
                pending.append(load)


def make_fence(name, boxes, members):
    region = odb.dbRegion_create(block, name)
    region.setRegionType("EXCLUSIVE")
    for x0, y0, x1, y1 in boxes:
        odb.dbBox_create(region, to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))
    group = odb.dbGroup_create(region, name)
    for inst in members:
        group.addInst(inst)
    box_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
    member_area = sum(area_um2(inst.getMaster()) for inst in members)
    fence_rows.append((name, len(members), member_area, box_area))


if partitions:
    part_boxes = []
    for name in partitions:
        box = block.findInst(name).getBBox()
        part_boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    north_y0 = part_boxes[0][3] + halo
    north_y1 = north_y0 + number("NORTH_LANE_BAND_UM")
    south_y1 = core_y0 + number("SOUTH_LANE_BAND_UM")

    # Lane registers by the index of their bus bit or generate scope
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    lane_sides = {"north": words("NORTH_LANE_REGISTERS"), "south": words("SOUTH_LANE_REGISTERS")}
    widths = {}
    for inst in cells:
        for bases in lane_sides.values():
            found = bus_index(clean_name(inst), bases)
            if found:
                widths[found[0]] = max(widths.get(found[0], 0), found[1] + 1)

    fences = {}
    lane_parts = {}
    members = {}
    for inst in cells:
        if not is_sequential(inst):
            continue
        for side, bases in lane_sides.items():
            found = bus_index(clean_name(inst), bases)
            if found:
                base, index = found
                members.setdefault((side, index // (widths[base] // lanes)), []).append(inst)

    for (side, lane), group in sorted(members.items()):
        x0, _, x1, _ = part_boxes[lane]
        box = (x0, north_y0, x1, north_y1) if side == "north" else (x0, core_y0, x1, south_y1)
        fences[f"{side}_lane{lane}"] = (box, group)
        lane_parts[f"{side}_lane{lane}"] = partitions[lane]
    # A flop's output inverter and the logic that feeds only its fence join
    # it, and so do the buffers between the lane and its partition's pins
    assigned = {inst.getName() for _, group in fences.values() for inst in group}
    add_output_inverters(fences, assigned)
    add_input_cones(fences, assigned)
    add_lane_chains(fences, lane_parts, assigned)

    # Shared logic above the lane registers, past a free band for buffers
    upper_y0 = north_y1 + number("NORTH_FREE_BAND_UM")
    middle = (part_boxes[lanes // 2 - 1][2] + part_boxes[lanes // 2][0]) / 2
    half_width = number("MIDDLE_WIDTH_UM") / 2
    shared = {
        "north_middle": (words("MIDDLE_CELLS"), (snap_down(middle - half_width, SITE_X, core_x0), upper_y0,
                                                 snap_up(middle + half_width, SITE_X, core_x0), core_y1)),
        "north_west": (words("WEST_CELLS"), (core_x0, upper_y0, part_boxes[0][2], core_y1)),
    }
    for name, (patterns, box) in shared.items():
        group = []
        for inst in cells:
            if inst.getName() in assigned:
                continue
            if any(fnmatch.fnmatchcase(clean_name(inst), pattern) for pattern in patterns):
                group.append(inst)
                assigned.add(inst.getName())
        fences[name] = (box, group)

    add_output_inverters(fences, assigned)
    add_input_cones(fences, assigned)

    for name, (box, group) in fences.items():
        make_fence(name, [box], group)

    # The channels are for wires. Soft blockages keep global placement out of
    # them, while repair buffers and the ties of the partitions' side pins
    # may still be legalized there.
    for left, right in zip(part_boxes, part_boxes[1:]):
        blockage = odb.dbBlockage_create(block, to_dbu(left[2]), to_dbu(left[1]), to_dbu(right[0]), to_dbu(left[3]))
        blockage.setSoft()

# ------------------------------- Report and save ---------------------------

core = block.getCoreArea()
core_um2 = core.dx() * core.dy() / dbu / dbu
with open(f"{out_dir}/2_1_floorplan.rpt", "w") as report:
    rows = [
        ("die_um", f"{die_x1:.3f} x {die_y1:.3f}"),
        ("core_um", f"{core_width:.3f} x {core_height:.3f}"),
        ("cell_area_um2", f"{cell_area:.1f}"),
        ("scan_area_um2", f"{scan_area:.1f}"),
        ("macro_area_um2", f"{macro_area:.1f}"),
        ("utilization_now", f"{(cell_area + macro_area) / core_um2:.3f}"),
        ("utilization_routed", f"{(cell_area * (1 + number('GROWTH')) + macro_area) / core_um2:.3f}"),
        ("pins", f"{len(placements)}"),
    ]
    for key, value in rows:
        report.write(f"{key:<20} {value}\n")
        print(f"{key:<20} {value}")
    for name, count, member_area, box_area in fence_rows:
        line = f"fence {name:<14} {count:6d} cells {member_area:8.1f} um2 in {box_area:8.1f} um2"
        report.write(line + "\n")
        print(line)

design.writeDb(f"{out_dir}/2_1_floorplan.odb")
