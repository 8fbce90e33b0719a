# ---------------------------------------------------------------------------
# scan_map.py  Chain map and netlist copies for the scan simulation
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

CHAINS     = 8
PARTITIONS = 8
MACROS     = ("fakeram7_128x64", "fakeram_256x64")
PHYSICAL   = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
VARIANT    = re.compile(r"_ASAP7_75t_(L|SL|R)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh][0-9a-fA-FxzXZ]+|\d+|\S")


def fail(message):
    print(f"scan: {message}")
    print("scan: FAIL")
    sys.exit(1)


# ------------------------------- Netlist reader ----------------------------

class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.buses     = {}
        self.instances = []
        self.assigns   = []


def bare(token):
    return token[1:] if token.startswith("\\") else token


def read_statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield [token]
            statement = []
        else:
            statement.append(token)


def parse_connection(tokens, position, module):
    """Return the bit nets of one connection, most significant first."""
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            net_bits, position = parse_connection(tokens, position, module)
            bits.extend(net_bits)
        return bits, position + 1
    if tokens[position] == ")":
        return [], position
    name = bare(tokens[position])
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        position += 3
        return [f"{name}[{index}]"], position
    if name in module.buses:
        high, low = module.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def read_netlist(path):
    modules = {}
    module = None
    for statement in read_statements(path):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(bare(statement[1]))
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            width = None
            names = statement[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                name = bare(name)
                if width:
                    module.buses[name] = width
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            equal = statement.index("=")
            left, _ = parse_connection(statement, 1, module)
            right, _ = parse_connection(statement, equal + 1, module)
            module.assigns.append((left, right))
        else:
            cell = head
            name = bare(statement[1])
            pins = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] == ".":
                    pin = statement[position + 1]
                    bits, position = parse_connection(statement, position + 3, module)
                    pins[pin] = bits
                position += 1
            module.instances.append((cell, name, pins))
    return modules


# ------------------------------- Cell models -------------------------------

def read_models(paths):
    """Pins and output pins of every cell model, by cell name."""
    outputs = {}
    headers = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            items = [item.split() for item in header.split(",") if item.strip()]
            headers[name] = [item[-1] for item in items]
            outputs[name] = {item[-1] for item in items if item[0] == "output"}
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", "", declaration)
                outputs[name].update(word.strip() for word in names.split(",") if word.strip())
    return outputs, headers


def kit_name(cell):
    return VARIANT.sub("_ASAP7_75t_R", cell)


def model_name(cell, headers):
    return cell if cell in headers else kit_name(cell)


def write_aliases(path, cells, headers, outputs):
    """The kit models RVT cells only, so L and SL cells instantiate them."""
    with open(path, "w") as handle:
        for cell in sorted(cells):
            pins = headers[kit_name(cell)]
            handle.write(f"module {cell} ({', '.join(pins)});\n")
            for pin in pins:
                direction = "output" if pin in outputs[kit_name(cell)] else "input"
                handle.write(f"  {direction} wire {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            handle.write(f"  {kit_name(cell)} u_cell ({connections});\n")
            handle.write("endmodule\n\n")


def copy_without_physical(source, handle_out):
    """Copy a netlist, leaving out fill and tap cells, which have no pins."""
    with open(source) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if PHYSICAL.match(word) and line.rstrip().endswith("();"):
                continue
            handle_out.write(line)


# ------------------------------- Chain trace -------------------------------

class Level:
    """Drivers and pin directions of one netlist module."""

    def __init__(self, module, outputs, part_module):
        self.module = module
        self.driver = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            if cell == "swa_part":
                directions = {pin for pin, way in part_module.ports.items() if way == "output"}
            elif cell in MACROS:
                directions = {"rd_out"}
            else:
                directions = outputs.get(model_name(cell, outputs), set())
            for pin, bits in pins.items():
                if pin in directions:
                    for index, net in enumerate(reversed(bits)):
                        self.driver[net] = (name, pin, index)
        for left, right in module.assigns:
            for net, source in zip(left, right):
                self.driver[net] = ("assign", source, 0)

    def back(self, net):
        """Follow buffers and inverters back from a net to a scan source."""
        parity = 0
        while True:
            if self.module.ports.get(net.split("[")[0]) == "input":
                return ("port", net), parity
            if net not in self.driver:
                fail(f"{self.module.name}: net {net} has no driver")
            name, pin, index = self.driver[net]
            if name == "assign":
                net = pin
                continue
            cell, pins = self.instances[name]
            if cell == "swa_part":
                return ("part", name, pin, index), parity
            kit = kit_name(cell)
            if kit.startswith("SDF") and pin == "QN":
                return ("flop", name), parity
            if re.match(r"(BUF|HB)", kit):
                net = pins["A"][0]
                continue
            if re.match(r"(INV|CKINV)", kit):
                parity ^= 1
                net = pins["A"][0]
                continue
            fail(f"{self.module.name}: scan path through {cell} {name}")

    def segment(self, end_net, start):
        """Flops from a start source to the net end_net, first flop first."""
        flops = []
        seen = set()
        source, parity = self.back(end_net)
        out_parity = parity
        while source != start:
            if source[0] != "flop" or source[1] in seen:
                return None, source
            name = source[1]
            seen.add(name)
            _, pins = self.instances[name]
            source, parity = self.back(pins["SI"][0])
            flops.append((name, parity))
        flops.reverse()
        return (flops, out_parity), None


# ------------------------------- Main --------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True)
    parser.add_argument("--top")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap", nargs=2, metavar="INSTANCE")
    arguments = parser.parse_args()

    for path in (arguments.part, arguments.top):
        if path and not os.path.isfile(path):
            fail(f"missing netlist {path}")
    os.makedirs(arguments.out, exist_ok=True)
    outputs, headers = read_models(arguments.models)
    if "SDFHx1_ASAP7_75t_R" not in headers:
        fail(f"no scan flop among the cell models {' '.join(arguments.models)}")

    # Partition chains
    part_modules = read_netlist(arguments.part)
    if "swa_part" not in part_modules:
        fail(f"{arguments.part} holds no module swa_part")
    part = Level(part_modules["swa_part"], outputs, part_modules["swa_part"])
    part_chains = []
    for chain in range(CHAINS):
        result, stop = part.segment(f"scan_out[{chain}]", ("port", f"scan_in[{chain}]"))
        if result is None:
            fail(f"swa_part chain {chain} reaches {stop} before scan_in[{chain}]")
        part_chains.append(result)
    part_flops = {name for cell, name, _ in part.module.instances if kit_name(cell).startswith("SDF")}
    on_chains = sum(len(flops) for flops, _ in part_chains)
    if on_chains != len(part_flops):
        fail(f"swa_part: {len(part_flops) - on_chains} scan flops on no chain")
    cells = {cell for cell, _, _ in part.module.instances}
    macros = [f"dut.\\{name} .ce_in" for cell, name, _ in part.module.instances if cell in MACROS]

    # Block chains
    # Entries are (probe index, scan-in parity, group). Probes are numbered
    # by netlist and the expected order follows the chain rule, so that
    # --swap changes the map alone and the bench needs no new build.
    probes = []
    chains = []
    out_parities = []
    group_probes = []
    part_clocks = []
    if arguments.top:
        top_modules = read_netlist(arguments.top)
        if "swa_top" not in top_modules:
            fail(f"{arguments.top} holds no module swa_top")
        top = Level(top_modules["swa_top"], outputs, part_modules["swa_part"])
        order = [f"u_part{index}" for index in reversed(range(PARTITIONS))]
        if arguments.swap:
            first, second = (order.index(name) for name in arguments.swap)
            order[first], order[second] = order[second], order[first]
        parts = {name for cell, name, _ in top.module.instances if cell == "swa_part"}
        if parts != set(order):
            fail(f"swa_top has partitions {sorted(parts)}")
        probe_base = {}
        for index in range(PARTITIONS):
            for chain in range(CHAINS):
                probe_base[(f"u_part{index}", chain)] = len(probes)
                flops, _ = part_chains[chain]
                probes.extend(f"dut.u_part{index}.\\{flop} .QN" for flop, _ in flops)
        top_flops = {name for cell, name, _ in top.module.instances if kit_name(cell).startswith("SDF")}
        on_top_chains = 0
        for chain in range(CHAINS):
            last_part = ("part", "u_part0", "scan_out", chain)
            result, stop = top.segment(f"scan_out[{chain}]", last_part)
            if result is None:
                fail(f"swa_top chain {chain} reaches {stop} before u_part0/scan_out[{chain}]")
            top_segment, out_parity = result
            on_top_chains += len(top_segment)
            flops, part_out = part_chains[chain]
            entries = []
            for rank, name in enumerate(order):
                _, pins = top.instances[name]
                _, join = top.back(list(reversed(pins["scan_in"]))[chain])
                if rank > 0:
                    join ^= part_out
                group = int(name[len("u_part"):]) // 2
                base = probe_base[(name, chain)]
                for index, (_, parity) in enumerate(flops):
                    entries.append((base + index, parity ^ (join if index == 0 else 0), group))
            for index, (flop, parity) in enumerate(top_segment):
                join = part_out if index == 0 else 0
                entries.append((len(probes), parity ^ join, 0))
                probes.append(f"dut.\\{flop} .QN")
            if not top_segment:
                out_parity ^= part_out
            chains.append(entries)
            out_parities.append(out_parity)
        if on_top_chains != len(top_flops):
            fail(f"swa_top: {len(top_flops) - on_top_chains} scan flops on no chain")
        cells |= {cell for cell, _, _ in top.module.instances}
        macros = [f"dut.u_part{index}.\\{name} .ce_in"
                  for index in range(PARTITIONS)
                  for cell, name, _ in part.module.instances if cell in MACROS]
        gates = {}
        for cell, name, pins in top.module.instances:
            match = re.search(r"u_stagger/g_group\[(\d)\]", name)
            if match and kit_name(cell).startswith("ICG"):
                gates[int(match.group(1))] = f"dut.\\{name} .GCLK"
        if sorted(gates) != [0, 1, 2, 3]:
            fail(f"swa_top: stagger gates found for groups {sorted(gates)}")
        group_probes = [gates[group] for group in range(4)]
        part_clocks = [f"dut.u_part{index}.clk" for index in range(PARTITIONS)]
    else:
        order = list(range(CHAINS))
        if arguments.swap:
            first, second = (int(chain) for chain in arguments.swap)
            order[first], order[second] = order[second], order[first]
        starts = []
        for chain in range(CHAINS):
            starts.append(len(probes))
            flops, _ = part_chains[chain]
            probes.extend(f"dut.\\{flop} .QN" for flop, _ in flops)
        for chain in range(CHAINS):
            flops, out_parity = part_chains[order[chain]]
            base = starts[order[chain]]
            chains.append([(base + index, parity, 0) for index, (_, parity) in enumerate(flops)])
            out_parities.append(part_chains[chain][1])

    # Cell models
    cells = {cell for cell in cells if not PHYSICAL.match(cell)}
    unknown = sorted(cell for cell in cells
                     if cell not in MACROS and cell != "swa_part" and model_name(cell, headers) not in headers)
    if unknown:
        fail(f"no model for {', '.join(unknown)}")
    aliases = {cell for cell in cells
               if cell not in MACROS and cell != "swa_part" and cell not in headers}
    write_aliases(os.path.join(arguments.out, "cell_aliases.v"), aliases, headers, outputs)

    with open(os.path.join(arguments.out, "netlist.v"), "w") as handle:
        copy_without_physical(arguments.part, handle)
        if arguments.top:
            copy_without_physical(arguments.top, handle)

    # Chain map
    lengths = [len(entries) for entries in chains]
    longest = max(lengths)
    with open(os.path.join(arguments.out, "scan_map.svh"), "w") as handle:
        handle.write(f"localparam int MAX_LENGTH  = {longest};\n")
        handle.write(f"localparam int FLOP_COUNT  = {len(probes)};\n")
        handle.write(f"localparam int MACRO_COUNT = {len(macros)};\n")
    with open(os.path.join(arguments.out, "scan_probes.svh"), "w") as handle:
        for index, path in enumerate(probes):
            handle.write(f"assign flop_state[{index}] = {path};\n")
        for index, path in enumerate(macros):
            handle.write(f"assign macro_enable[{index}] = {path};\n")
        for group, path in enumerate(group_probes):
            handle.write(f"assign group_clock[{group}] = {path};\n")
        for index, path in enumerate(part_clocks):
            handle.write(f"assign part_clock[{index}] = {path};\n")
    with open(os.path.join(arguments.out, "scan_map.hex"), "w") as handle:
        for chain, entries in enumerate(chains):
            handle.write(f"{len(entries) << 1 | out_parities[chain]:08x}\n")
        for chain, entries in enumerate(chains):
            for position in range(longest):
                if position < len(entries):
                    index, parity, group = entries[position]
                    handle.write(f"{index << 3 | group << 1 | parity:08x}\n")
                else:
                    handle.write("00000000\n")

    # Chain table
    with open(os.path.join(arguments.out, "chains.rpt"), "w") as handle:
        handle.write("chain  length  inversions  first probe / last probe\n")
        for chain, entries in enumerate(chains):
            inversions = len(entries) + sum(parity for _, parity, _ in entries) + out_parities[chain]
            first = probes[entries[0][0]]
            last = probes[entries[-1][0]]
            handle.write(f"{chain:<5}  {len(entries):>6}  {inversions:>10}  {first} / {last}\n")
    print(f"scan map: {CHAINS} chains, lengths {min(lengths)} to {longest}, {sum(lengths)} flops, "
          f"{len(macros)} macros, {len(aliases)} cell aliases")


if __name__ == "__main__":
    main()
