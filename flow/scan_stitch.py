# ---------------------------------------------------------------------------
# scan_stitch.py  Scan chains stitched by location, with chain table
# ---------------------------------------------------------------------------

import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["OUT_DIR"]
chain_count = int(os.environ["SCAN_CHAINS"])
column_um = float(os.environ["SCAN_COLUMN_UM"])
not_last = os.environ.get("SCAN_NOT_LAST", "").split()

# A second argument traces the chains of a database and writes no new one.
trace_only = len(sys.argv) > 1
source = sys.argv[1] if trace_only else f"{out_dir}/3_3_dplace.odb"

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def port_y(bterm):
    box = bterm.getBBox()
    return (box.yMin() + box.yMax()) / 2 / dbu


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL", "ASYNC"))]
scan_ins = [block.findBTerm(f"scan_in[{index}]") for index in range(chain_count)]
scan_outs = [block.findBTerm(f"scan_out[{index}]") for index in range(chain_count)]
assert all(scan_ins) and all(scan_outs), "scan ports missing"

# ------------------------------- Stitch ------------------------------------

if not trace_only:
    # Bands of equal flop count from south to north, so the chains balance
    # whatever the cell density. Each band feeds the pair of ports at its
    # rank from the south.
    flops.sort(key=lambda inst: (centre(inst)[1], centre(inst)[0]))
    base, extra = divmod(len(flops), chain_count)
    bands = []
    start = 0
    for index in range(chain_count):
        size = base + (1 if index < extra else 0)
        bands.append(flops[start:start + size])
        start += size
    port_rank = sorted(range(chain_count), key=lambda index: port_y(scan_ins[index]))

    for rank, band in enumerate(bands):
        chain = port_rank[rank]

        # Columns from east to west, each walked up and down in turn.
        columns = {}
        for inst in band:
            x, y = centre(inst)
            columns.setdefault(int(x // column_um), []).append(inst)
        order = []
        for turn, key in enumerate(sorted(columns, reverse=True)):
            column = sorted(columns[key], key=lambda inst: centre(inst)[1], reverse=turn % 2 == 1)
            order.extend(column)

        # The last flop drives scan_out, which must not be a synchroniser's
        # first stage, so the nearest flop that is not one ends the chain.
        allowed = [position for position, inst in enumerate(order)
                   if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in not_last)]
        if allowed:
            order.append(order.pop(allowed[-1]))

        source_net = scan_ins[chain].getNet()
        for inst in order:
            scan_input = inst.findITerm("SI")
            scan_input.disconnect()
            scan_input.connect(source_net)
            output = inst.findITerm("QN")
            source_net = output.getNet()
            if source_net is None:
                source_net = odb.dbNet_create(block, f"scan_chain{chain}_{inst.getId()}")
                output.connect(source_net)

        # The port keeps its output buffer, whose tie input now takes the
        # chain. Tie cells left without a load are removed.
        port_net = scan_outs[chain].getNet()
        drivers = [iterm for iterm in port_net.getITerms() if iterm.isOutputSignal()]
        if drivers and drivers[0].getInst().getMaster().getName().startswith("BUF"):
            buffer_input = drivers[0].getInst().findITerm("A")
            tie_net = buffer_input.getNet()
            buffer_input.disconnect()
            buffer_input.connect(source_net)
        else:
            tie_net = port_net
            scan_outs[chain].disconnect()
            scan_outs[chain].connect(source_net)
        if tie_net is not None:
            loads = [iterm for iterm in tie_net.getITerms() if iterm.isInputSignal()]
            if not loads and not tie_net.getBTerms():
                for iterm in list(tie_net.getITerms()):
                    if iterm.getInst().getMaster().getName().startswith("TIE"):
                        odb.dbInst_destroy(iterm.getInst())
                odb.dbNet_destroy(tie_net)

# ------------------------------- Trace -------------------------------------

# Each chain is traced from its port through SI and QN, so the table shows
# what the database holds.
scan_input_of = {}
for inst in flops:
    net = inst.findITerm("SI").getNet()
    if net is not None:
        scan_input_of.setdefault(net.getId(), []).append(inst)

failures = []
rows = []
seen = set()
for chain in range(chain_count):
    net = scan_ins[chain].getNet()
    order = []
    wire_um = 0.0
    previous = None
    while True:
        nexts = scan_input_of.get(net.getId(), []) if net is not None else []
        if len(nexts) != 1:
            break
        inst = nexts[0]
        if inst.getId() in seen:
            failures.append(f"chain {chain} loops at {inst.getName()}")
            break
        seen.add(inst.getId())
        if previous is not None:
            (x0, y0), (x1, y1) = centre(previous), centre(inst)
            wire_um += abs(x1 - x0) + abs(y1 - y0)
        order.append(inst)
        previous = inst
        net = inst.findITerm("QN").getNet()
    if not order:
        failures.append(f"chain {chain}: scan_in[{chain}] reaches no scan flop")
        continue

    # The end reaches scan_out directly or through its buffer.
    port_net = scan_outs[chain].getNet()
    ends = net is not None and port_net is not None and (
        net.getId() == port_net.getId()
        or any(iterm.getInst().getMaster().getName().startswith("BUF")
               and iterm.getInst().getFirstOutput().getNet().getId() == port_net.getId()
               for iterm in net.getITerms() if iterm.isInputSignal()))
    if not ends:
        failures.append(f"chain {chain}: {order[-1].getName()} does not reach scan_out[{chain}]")
    if any(fnmatch.fnmatchcase(order[-1].getName(), pattern) for pattern in not_last):
        failures.append(f"chain {chain} ends on {order[-1].getName()}")
    rows.append((chain, len(order), order[0].getName(), order[-1].getName(), wire_um))

missing = len(flops) - len(seen)
if missing:
    failures.append(f"{missing} scan flops are on no chain")
lengths = [row[1] for row in rows]
if lengths and max(lengths) - min(lengths) > 1:
    failures.append(f"chains unbalanced, lengths {min(lengths)} to {max(lengths)}")

# ------------------------------- Report ------------------------------------

# SDFH has only QN, so every flop inverts: a chain of n flops delivers
# scan_in inverted n times, and its parity is that of n.
lines = ["Scan chains, scan_in[i] on the east edge to scan_out[i] on the west edge", ""]
lines.append(f"{'chain':<6} {'length':>7} {'inversions':>11} {'parity':>7} {'wire_um':>9}  first flop / last flop")
for chain, length, first, last, wire_um in rows:
    parity = "odd" if length % 2 else "even"
    lines.append(f"{chain:<6} {length:>7} {length:>11} {parity:>7} {wire_um:>9.0f}  {first} / {last}")
lines.append("")
lines.append(f"{'scan flops':<24} {len(flops):>8}")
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
