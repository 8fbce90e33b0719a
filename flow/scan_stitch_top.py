# ---------------------------------------------------------------------------
# scan_stitch_top.py  Top scan chains through the partitions, chain table
# ---------------------------------------------------------------------------

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["OUT_DIR"]
chain_count = int(os.environ["SCAN_CHAINS"])
not_last = os.environ.get("SCAN_NOT_LAST", "").split()
partition_row = os.environ["PARTITION_ROW"].split()
partition_report = os.environ["SCAN_PARTITION_REPORT"]
group_gate = re.compile(os.environ["SCAN_GROUP_GATE"])
shift_period_ns = float(os.environ["SHIFT_PERIOD_NS"])
shift_high_ns = float(os.environ["SHIFT_HIGH_NS"])
host_clock_mux = os.environ["HOST_CLOCK_MUX"]
hop_delay_cell = os.environ["SCAN_HOP_DELAY_CELL"]
hop_delay_count = int(os.environ["SCAN_HOP_DELAY_CELLS"])
early_patterns = os.environ["STRIP_EARLY_REGISTERS"].split()

# A second argument traces the chains of a database and writes no new one.
trace_only = len(sys.argv) > 1
source = sys.argv[1] if trace_only else f"{out_dir}/3_3_dplace.odb"

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_early(inst):
    name = inst.getName().replace("\\", "")
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in early_patterns)


def is_last_excluded(inst):
    return any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in not_last)


flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL", "ASYNC"))]
partitions = [block.findInst(name) for name in partition_row]
scan_ins = [block.findBTerm(f"scan_in[{index}]") for index in range(chain_count)]
scan_outs = [block.findBTerm(f"scan_out[{index}]") for index in range(chain_count)]
assert all(partitions), "partition missing"
assert all(scan_ins) and all(scan_outs), "scan ports missing"


def db_master(name):
    master = block.getDataBase().findMaster(name)
    assert master is not None, f"no master {name}"
    return master


def remove_if_unloaded(net):
    if net is None:
        return
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or net.getBTerms():
        return
    for iterm in list(net.getITerms()):
        if iterm.getInst().getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(iterm.getInst())
    odb.dbNet_destroy(net)


def connect(iterm, net):
    old_net = iterm.getNet()
    iterm.disconnect()
    iterm.connect(net)
    if old_net is not None and old_net.getId() != net.getId():
        remove_if_unloaded(old_net)


def output_net(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


# ------------------------------- Partition chains --------------------------

# The partition's own chain table gives the length of each of its chains.
partition_lengths = {}
with open(partition_report) as report:
    for line in report:
        fields = line.split()
        if len(fields) > 2 and fields[0].isdigit() and fields[1].isdigit():
            partition_lengths[int(fields[0])] = int(fields[1])
assert len(partition_lengths) == chain_count, f"{partition_report} gives {len(partition_lengths)} chain lengths"

# ------------------------------- Stitch ------------------------------------

if not trace_only:
    # Partition chains, east to west: scan_in[i], u_part7 ... u_part0. The
    # groups fall from east to west, so each hop stays in its group or goes
    # to an earlier one.
    chain_nets = []
    for chain in range(chain_count):
        net = scan_ins[chain].getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_in_{chain}")
            scan_ins[chain].connect(net)
        for partition in reversed(partitions):
            # The RTL chains the partitions already, through the port's
            # buffer or the previous partition's scan_out. Such a pin keeps
            # its driven net.
            scan_in = partition.findITerm(f"scan_in[{chain}]")
            current = scan_in.getNet()
            if current is None or not any(iterm.isOutputSignal() for iterm in current.getITerms()) and not current.getBTerms():
                connect(scan_in, net)
            net = output_net(partition.findITerm(f"scan_out[{chain}]"), f"scan_{partition.getName()}_{chain}")
        chain_nets.append(net)

    # Host registers are those whose clock passes the hclk multiplexer.
    def is_host(inst):
        pending = [inst.findITerm("CLK").getNet()]
        visited = set()
        while pending:
            net = pending.pop()
            if net is None or net.getId() in visited:
                continue
            visited.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                driver = iterm.getInst()
                if driver.getName().startswith(host_clock_mux + "/"):
                    return True
                if driver.getMaster().getName().startswith(("BUF", "INV")):
                    pending.extend(pin.getNet() for pin in driver.getITerms() if pin.isInputSignal())
        return False

    host_flops = {inst.getId() for inst in flops if is_host(inst)}

    # Each chain ends on the core register nearest its scan_out port, so
    # that the port's output path is short in func, where the chain's last
    # flop is a port register.
    ends = {}
    taken = set()
    for chain in range(chain_count):
        port_x, port_y = centre(scan_outs[chain].getBBox())
        candidates = [inst for inst in flops
                      if inst.getId() not in host_flops and inst.getId() not in taken and not is_last_excluded(inst)]
        nearest = min(candidates, key=lambda inst: abs(centre(inst.getBBox())[0] - port_x) + abs(centre(inst.getBBox())[1] - port_y))
        ends[chain] = nearest
        taken.add(nearest.getId())
    body = [inst for inst in flops if inst.getId() not in taken]

    # The top's own flops, in bands from south to north. Each band feeds the
    # chain whose u_part0 scan_out is at its rank from the south, and its
    # size evens out the lengths of the partitions' chains. It is walked
    # east on every other flop and back west on the rest, so that it starts
    # and ends at the west edge beside the ports.
    partition_total = {chain: len(partitions) * partition_lengths[chain] for chain in range(chain_count)}
    base, extra = divmod(sum(partition_total.values()) + len(flops), chain_count)
    top_size = {chain: base + (1 if chain < extra else 0) - partition_total[chain] - 1 for chain in range(chain_count)}
    west = partitions[0]
    port_rank = sorted(range(chain_count), key=lambda index: centre(west.findITerm(f"scan_out[{index}]").getBBox())[1])
    body.sort(key=lambda inst: (centre(inst.getBBox())[1], centre(inst.getBBox())[0]))
    bands = []
    start = 0
    for chain in port_rank:
        bands.append(body[start:start + top_size[chain]])
        start += top_size[chain]

    for rank, band in enumerate(bands):
        chain = port_rank[rank]
        band.sort(key=lambda inst: centre(inst.getBBox())[0])
        # The tree clocks the north strip's input registers early and the
        # other core registers late, so the late ones are walked first and
        # the chain crosses once, from late to early, where hold is safe.
        host = [inst for inst in band if inst.getId() in host_flops]
        core = [inst for inst in band if inst.getId() not in host_flops]
        early = [inst for inst in core if is_early(inst)]
        late = [inst for inst in core if not is_early(inst)]
        core = late[0::2] + late[1::2][::-1] + early[0::2] + early[1::2][::-1]
        order = host + core + [ends[chain]]

        # In shift the host registers take group 0's clock through the hclk
        # multiplexer, and the flow times them on hclk alone, so no hold
        # repair sees the hop from the last host register to the first core
        # register. Delay cells on that hop hold it.
        hop_after = host[-1] if host and core else None
        net = chain_nets[chain]
        for inst in order:
            connect(inst.findITerm("SI"), net)
            net = output_net(inst.findITerm("QN"), f"scan_chain{chain}_{inst.getId()}")
            if inst is hop_after:
                x, y = inst.getLocation()
                for step in range(hop_delay_count):
                    delay = odb.dbInst_create(block, db_master(hop_delay_cell), f"scan_hop_delay_{chain}_{step}")
                    delay.setLocation(x, y)
                    delay.setPlacementStatus("PLACED")
                    delay.findITerm("A").connect(net)
                    net = odb.dbNet_create(block, f"scan_hop_delay_{chain}_{step}_net")
                    delay.findITerm("Y").connect(net)

        # The port keeps its output buffer, whose tie input takes the chain.
        port_net = scan_outs[chain].getNet()
        drivers = [iterm for iterm in port_net.getITerms() if iterm.isOutputSignal()]
        if drivers and drivers[0].getInst().getMaster().getName().startswith("BUF"):
            connect(drivers[0].getInst().findITerm("A"), net)
        else:
            scan_outs[chain].disconnect()
            scan_outs[chain].connect(net)
            remove_if_unloaded(port_net)

# ------------------------------- Groups ------------------------------------

# The shift group of a clock pin is that of the stagger gate found behind
# it, through buffers, the tree and the hclk multiplexer.
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_group(iterm):
    groups = set()
    pending = [iterm.getNet()]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        inst = driver_of(net)
        if inst is None:
            continue
        found = group_gate.fullmatch(inst.getName())
        if found:
            groups.add(int(found.group(1)))
            continue
        pending.extend(pin.getNet() for pin in inst.getITerms() if pin.isInputSignal())
    return groups


def group_of(inst):
    pin = inst.findITerm("clk") if inst.getMaster().isBlock() else inst.findITerm("CLK")
    groups = clock_group(pin)
    return groups.pop() if len(groups) == 1 else None


# ------------------------------- Trace -------------------------------------

failures = []

# Each chain is traced from its port through the partitions' scan pins and
# the flops' SI and QN, so the table shows what the database holds.
flop_names = {inst.getName() for inst in flops}
partition_names = {inst.getName() for inst in partitions}
seen = set()
chains = []
for chain in range(chain_count):
    segments = []
    net = scan_ins[chain].getNet()
    while net is not None:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        partition_loads = [iterm for iterm in loads if iterm.getInst().getName() in partition_names]
        flop_loads = [iterm for iterm in loads
                      if iterm.getInst().getName() in flop_names and iterm.getMTerm().getName() == "SI"]
        # A hop's delay cells, and the buffers that placement's repair puts
        # on a long hop between ports and partitions (the slew limit on the
        # partitions' pins, T25), pass the chain on unchanged.
        delay_loads = [iterm for iterm in loads if iterm.getInst().getName().startswith("scan_hop_delay_")
                       or iterm.getInst().getMaster().getName().startswith(("BUF", "HB"))]
        if not partition_loads and not flop_loads and len(delay_loads) == 1:
            net = delay_loads[0].getInst().findITerm("Y").getNet()
            continue
        if len(partition_loads) + len(flop_loads) != 1:
            break
        if partition_loads:
            iterm = partition_loads[0]
            inst = iterm.getInst()
            index = int(re.fullmatch(r"scan_in\[(\d+)\]", iterm.getMTerm().getName()).group(1))
            segments.append({"name": inst.getName(), "chain": index, "length": partition_lengths.get(index, 0),
                             "group": group_of(inst), "flops": []})
            net = inst.findITerm(f"scan_out[{index}]").getNet()
            continue
        inst = flop_loads[0].getInst()
        if inst.getId() in seen:
            failures.append(f"chain {chain} loops at {inst.getName()}")
            break
        seen.add(inst.getId())
        if not segments or segments[-1]["name"] != "top":
            segments.append({"name": "top", "chain": chain, "length": 0, "group": group_of(inst), "flops": []})
        segment = segments[-1]
        segment["flops"].append(inst)
        segment["length"] += 1
        if group_of(inst) != segment["group"]:
            failures.append(f"chain {chain}: {inst.getName()} is in group {group_of(inst)}, its segment in {segment['group']}")
        net = inst.findITerm("QN").getNet()

    port_net = scan_outs[chain].getNet()
    ends = net is not None and port_net is not None and (
        net.getId() == port_net.getId()
        or any(iterm.getInst().getMaster().getName().startswith("BUF")
               and iterm.getInst().getFirstOutput().getNet().getId() == port_net.getId()
               for iterm in net.getITerms() if iterm.isInputSignal()))
    if not ends:
        failures.append(f"chain {chain} does not reach scan_out[{chain}]")
    expected = [inst.getName() for inst in reversed(partitions)] + ["top"]
    if [segment["name"] for segment in segments] != expected:
        failures.append(f"chain {chain} runs {' '.join(segment['name'] for segment in segments)}")
    for previous, segment in zip(segments, segments[1:]):
        if previous["group"] is None or segment["group"] is None or segment["group"] > previous["group"]:
            failures.append(f"chain {chain}: hop from {previous['name']} (group {previous['group']}) "
                            f"to {segment['name']} (group {segment['group']})")
    if segments and segments[-1]["flops"] and is_last_excluded(segments[-1]["flops"][-1]):
        failures.append(f"chain {chain} ends on {segments[-1]['flops'][-1].getName()}")
    chains.append(segments)

missing = len(flops) - len(seen)
if missing:
    failures.append(f"{missing} top scan flops are on no chain")
totals = [sum(segment["length"] for segment in segments) for segments in chains]
if totals and max(totals) - min(totals) > 1:
    failures.append(f"chains unbalanced, lengths {min(totals)} to {max(totals)}")

# ------------------------------- Report ------------------------------------

lines = ["Scan chains and shift groups of swa_top", ""]
lines.append("1 Shift groups")
lines.append("")
lines.append(f"In shift the tester drives clk with a period of {shift_period_ns / 4:.1f} ns, high for {shift_high_ns:.1f} ns. "
             f"Each group takes one pulse in four, so its own period is {shift_period_ns:.1f} ns. Times are in ns from the "
             "first clk edge after scan_en rises.")
lines.append("")
lines.append(f"{'group':<6} {'clock':<9} {'members':<30} {'rise':>6} {'fall':>6}  gate")
members = {}
for partition in partitions:
    members.setdefault(group_of(partition), []).append(partition.getName())
members.setdefault(0, []).insert(0, "top")
gates = {}
for inst in block.getInsts():
    found = group_gate.fullmatch(inst.getName())
    if found:
        gates[int(found.group(1))] = inst.getName()
for group in sorted(key for key in members if key is not None):
    rise = group * shift_period_ns / 4
    lines.append(f"{group:<6} {'shift_g' + str(group):<9} {' '.join(members[group]):<30} {rise:>6.2f} "
                 f"{rise + shift_high_ns:>6.2f}  {gates.get(group, '-')}")
lines.append("")
lines.append("2 Chains")
lines.append("")
lines.append("Each chain runs from scan_in on the east edge to scan_out on the west edge. SDFHx1 has only QN, so every "
             "flop inverts, and a chain returns scan_in inverted once per flop.")
lines.append("")
lines.append(f"{'chain':<6} {'scan_in (um)':<20} {'scan_out (um)':<20} {'length':>7} {'parity':>7}")
for chain, segments in enumerate(chains):
    x_in, y_in = centre(scan_ins[chain].getBBox())
    x_out, y_out = centre(scan_outs[chain].getBBox())
    parity = "odd" if totals[chain] % 2 else "even"
    lines.append(f"{chain:<6} {f'{x_in:.1f}, {y_in:.1f}':<20} {f'{x_out:.1f}, {y_out:.1f}':<20} {totals[chain]:>7} {parity:>7}")
lines.append("")
lines.append("3 Segments in shift order")
lines.append("")
lines.append(f"{'chain':<6} {'order':>5} {'segment':<10} {'pins':<26} {'length':>7} {'group':>6}")
for chain, segments in enumerate(chains):
    for order, segment in enumerate(segments):
        if segment["name"] == "top":
            pins = "SI / QN"
        else:
            pins = f"scan_in[{segment['chain']}] / scan_out[{segment['chain']}]"
        lines.append(f"{chain:<6} {order:>5} {segment['name']:<10} {pins:<26} {segment['length']:>7} {str(segment['group']):>6}")
lines.append("")
lines.append("4 Top segments")
lines.append("")
lines.append(f"{'chain':<6} {'first flop':<52} last flop")
for chain, segments in enumerate(chains):
    top_flops = segments[-1]["flops"] if segments and segments[-1]["name"] == "top" else []
    if top_flops:
        lines.append(f"{chain:<6} {top_flops[0].getName():<52} {top_flops[-1].getName()}")
lines.append("")
lines.append(f"{'top scan flops':<24} {len(flops):>8}")
lines.append(f"{'flops without scan':<24} {len(plain):>8}")
lines.extend(f"without scan {name}" for name in plain)
lines.extend(f"CHAIN FAIL {failure}" for failure in failures)
report = "\n".join(lines) + "\n"
print(report)

if not trace_only:
    with open(f"{out_dir}/3_4_scan_chains.rpt", "w") as output:
        output.write(report)
    if not failures:
        design.writeDb(f"{out_dir}/3_4_stitch.odb")

sys.stdout.flush()
os._exit(1 if failures else 0)
