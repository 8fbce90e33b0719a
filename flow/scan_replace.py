# ---------------------------------------------------------------------------
# scan_replace.py  Swap DFFHQN flops for SDFH scan flops
# ---------------------------------------------------------------------------

import fnmatch
import os
import re

import odb
from openroad import Design, Tech

out_dir = os.environ["OUT_DIR"]
exclude = os.environ.get("SCAN_EXCLUDE", "").split()

tech = Tech()
design = Design(tech)
design.readDb(f"{out_dir}/2_2_grid.odb")
block = design.getBlock()
db = design.getDb()

scan_enable = block.findNet("scan_en")
assert scan_enable is not None, "no scan_en net"

# ------------------------------- Swap --------------------------------------

flop_pattern = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)")
replaced = []
kept = []
for inst in list(block.getInsts()):
    match = flop_pattern.fullmatch(inst.getMaster().getName())
    if not match:
        continue
    name = inst.getName()
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude):
        kept.append(name)
        continue

    scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    group = inst.getGroup()

    scan_flop = odb.dbInst_create(block, scan_master, f"{name}__scan")
    odb.dbInst_destroy(inst)
    scan_flop.rename(name)
    if group is not None:
        group.addInst(scan_flop)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)

    # Until the chains are stitched each flop shifts its own output, so no
    # tie net with thousands of loads reaches the placer.
    scan_flop.findITerm("SI").connect(nets["QN"])
    replaced.append(name)

# ------------------------------- Report ------------------------------------

sequential = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
        sequential[master] = sequential.get(master, 0) + 1

with open(f"{out_dir}/2_3_scan.rpt", "w") as report:
    report.write(f"{'replaced':<24} {len(replaced):>8}\n")
    report.write(f"{'excluded':<24} {len(kept):>8}\n")
    for master, count in sorted(sequential.items()):
        report.write(f"{master:<24} {count:>8}\n")
    for name in kept:
        report.write(f"excluded {name}\n")
print(open(f"{out_dir}/2_3_scan.rpt").read())

design.writeDb(f"{out_dir}/2_3_scan.odb")
