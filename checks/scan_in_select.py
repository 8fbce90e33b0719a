# ---------------------------------------------------------------------------
# scan_in_select.py  Proof that scan_in is not sampled while scan_en is low
# ---------------------------------------------------------------------------

# The functional mode's false path from the scan_in ports rests on three
# facts, each checked here on a routed database:
#   1. every load that a scan_in port reaches through buffers, delay cells
#      and inverters is the SI pin of a scan flop or, at the top, a
#      partition's scan_in pin, whose inside this check covers in the
#      partition's own run;
#   2. the SE pin of each of those scan flops is driven from the scan_en
#      port through buffers and an even number of inverters, so that SE is
#      low while the tester holds scan_en low;
#   3. the scan flop's next state in the kit's Liberty, with SE low, is the
#      same for SI low and SI high, for every value of the other inputs.

import gzip
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

check = common.Check("SCAN IN SELECT")
odb_path, settings_path = common.arguments(check, "scan_in_select.py DATABASE [LIBERTY_FOLDER]")
block = common.open_block(check, odb_path)
level = block.getName()

SCAN_IN = re.compile(r"scan_in(\[\d+\])?$")
SCAN_ENABLE = "scan_en"
# Cells with one input A and one output Y that pass a value on.
PASSING = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_75t_\w+$")


def single_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1 or outputs[0].getNet() is None:
        return None
    return outputs[0].getNet()


# ------------------------------- 1. scan_in loads --------------------------

flops = {}
partition_pins = 0
ports = [bterm for bterm in block.getBTerms() if SCAN_IN.match(bterm.getName())]
if not ports:
    check.stop(f"{level} has no scan_in port")
for bterm in ports:
    net = bterm.getNet()
    if net is None:
        check.fail(f"{bterm.getName()} has no net")
        continue
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if PASSING.match(master) or INVERTING.match(master):
                after = single_output(inst)
                if after is None:
                    check.fail(f"{bterm.getName()} reaches {inst.getName()} ({master}) with no single output net")
                else:
                    pending.append(after)
            elif SCAN_FLOP.match(master) and pin == "SI":
                flops[inst.getName()] = inst
            elif inst.getMaster().isBlock() and SCAN_IN.match(pin):
                partition_pins += 1
            else:
                check.fail(f"{bterm.getName()} reaches {inst.getName()}/{pin} ({master}), not a scan flop's SI")

# ------------------------------- 2. SE from scan_en ------------------------

def se_source(iterm):
    """The port that drives the pin through passing cells, and the number of inversions."""
    inversions = 0
    for _ in range(200):
        net = iterm.getNet()
        if net is None:
            return None, f"no net"
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName(), inversions
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None, f"net {net.getName()} has {len(drivers)} drivers"
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if INVERTING.match(master):
            inversions += 1
        elif not PASSING.match(master):
            return None, f"driven by {inst.getName()} ({master})"
        inputs = [other for other in inst.getITerms() if other.isInputSignal()]
        if len(inputs) != 1:
            return None, f"{inst.getName()} ({master}) has {len(inputs)} inputs"
        iterm = inputs[0]
    return None, "no port within 200 cells"


for name, inst in sorted(flops.items()):
    select = inst.findITerm("SE")
    if select is None:
        check.fail(f"{name} has no SE pin")
        continue
    port, detail = se_source(select)
    if port != SCAN_ENABLE:
        check.fail(f"SE of {name} does not come from {SCAN_ENABLE}: {detail if port is None else 'port ' + port}")
    elif detail % 2:
        check.fail(f"SE of {name} comes from {SCAN_ENABLE} through {detail} inverters")

# ------------------------------- 3. Liberty function -----------------------

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
folder = settings_path or os.path.join(platform, "lib", "NLDM")
masters = sorted({inst.getMaster().getName() for inst in flops.values()})
functions = {}
for path in sorted(os.listdir(folder)):
    if not re.match(r"asap7sc7p5t_SEQ_(RVT|LVT|SLVT)_TT_\w+\.lib(\.gz)?$", path):
        continue
    full = os.path.join(folder, path)
    text = (gzip.open(full, "rt") if path.endswith(".gz") else open(full)).read()
    for cell in re.finditer(r"cell \((\w+)\) \{", text):
        if cell.group(1) not in masters:
            continue
        state = re.compile(r'next_state : "([^"]+)"').search(text, cell.end())
        if state is None:
            check.fail(f"{cell.group(1)}: no next_state in {path}")
            continue
        functions[cell.group(1)] = state.group(1)


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for name in sorted(values, key=len, reverse=True):
        python = re.sub(rf"\b{name}\b", str(values[name]), python)
    if re.search(r"[A-Za-z_]\w*", python.replace("not", "").replace("and", "").replace("or", "")
                 .replace("True", "").replace("False", "")):
        raise ValueError(f"unknown name in '{expression}'")
    return eval(python)


for master in masters:
    if master not in functions:
        check.fail(f"{master}: no Liberty function found in {folder}")
        continue
    expression = functions[master]
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    others = [name for name in names if name not in ("SE", "SI")]
    if "SE" not in names or "SI" not in names:
        check.fail(f"{master}: next_state '{expression}' does not name SE and SI")
        continue
    for combination in itertools.product([False, True], repeat=len(others)):
        values = dict(zip(others, combination), SE=False)
        low = evaluate(expression, dict(values, SI=False))
        high = evaluate(expression, dict(values, SI=True))
        if low != high:
            check.fail(f"{master}: next_state '{expression}' depends on SI with SE low at {values}")
            break
    else:
        check.note(f"{master}: next_state '{expression}' does not depend on SI with SE low")

check.note(f"{level}: {len(ports)} scan_in ports reach {len(flops)} scan flops' SI pins and {partition_pins} partition pins")
check.verdict(f"{level}, {len(ports)} scan_in ports, {len(flops)} scan flops, {partition_pins} partition pins")
