# ---------------------------------------------------------------------------
# vt_mix.py  Share of each Vt flavour among standard cells
# ---------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

check = common.Check("VT MIX")
odb_path, settings_path = common.arguments(check, "vt_mix.py DATABASE [SETTINGS]")
settings = common.read_settings(check, settings_path)
slvt_max = common.bar(check, settings, "SLVT_MAX_PCT", common.SLVT_MAX_PCT)
block = common.open_block(check, odb_path)
level = block.getName()

# ------------------------------- Count -------------------------------------

# Macros, fill and decap (CORE SPACER) and well taps are left out. Tie
# cells count as standard cells.
excluded_types = {"BLOCK": "macros", "CORE_SPACER": "fill and decap", "CORE_WELLTAP": "taps"}
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
counts = {name: 0 for name in flavours.values()}
excluded = {name: 0 for name in excluded_types.values()}
unparsed = []

for inst in block.getInsts():
    master = inst.getMaster()
    kind = "BLOCK" if master.isBlock() else master.getType()
    if kind in excluded_types:
        excluded[excluded_types[kind]] += 1
        continue
    match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", master.getName())
    if match is None:
        unparsed.append(master.getName())
        continue
    counts[flavours[match.group(1)]] += 1

# ------------------------------- Verdict -----------------------------------

cells = sum(counts.values())
if unparsed:
    check.fail(f"{len(unparsed)} cells of no known flavour, first master {unparsed[0]}")
if cells == 0:
    check.stop(f"{level}: no standard cells found")

shares = {name: 100.0 * count / cells for name, count in counts.items()}
if shares["SLVT"] > slvt_max:
    check.fail(f"SLVT {shares['SLVT']:.2f}% of cells, bar {slvt_max:g}%")

for name, count in counts.items():
    print(f"{level:10s} {name:6s} {count:8d} {shares[name]:7.2f}%")
left_out = ", ".join(f"{count} {name}" for name, count in excluded.items())
check.verdict(f"{level}, {cells} standard cells, RVT {shares['RVT']:.2f}%, LVT {shares['LVT']:.2f}%,"
              f" SLVT {shares['SLVT']:.2f}% (bar {slvt_max:g}%), left out {left_out}")
