# ---------------------------------------------------------------------------
# scan_tables.py  Chain and shift group tables for test engineering
# ---------------------------------------------------------------------------

# Usage: python3 flow/scan_tables.py TOP_REPORT PARTITION_REPORT RUN OUTPUT_RST
# RUN names the run whose stitched databases wrote the two reports.

import re
import sys

top_path, partition_path, run, output_path = sys.argv[1:5]


def fail(message):
    sys.exit(f"scan_tables: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ------------------------------- Top report --------------------------------

top_lines = read_lines(top_path)
if not top_lines or top_lines[0] != "Scan chains and shift groups of swa_top":
    fail(f"{top_path} is not the top's chain report")
failures = [line for line in top_lines if line.startswith("CHAIN FAIL")]
if failures:
    fail(f"{top_path} reports {len(failures)} chain failures, first: {failures[0]}")

sections = {}
current = None
for line in top_lines[1:]:
    heading = re.fullmatch(r"(\d) ([A-Z][a-z ]+)", line)
    if heading:
        current = int(heading.group(1))
        sections[current] = []
    elif current is not None and line.strip():
        sections[current].append(line)
if sorted(sections) != [1, 2, 3, 4]:
    fail(f"{top_path} has sections {sorted(sections)}, expected 1 to 4")


def rows_after(section, header, pattern, stop=None):
    lines = sections[section]
    starts = [index for index, line in enumerate(lines) if line.split()[:len(header)] == header]
    if len(starts) != 1:
        fail(f"section {section} of {top_path} has no table headed {' '.join(header)}")
    rows = []
    for line in lines[starts[0] + 1:]:
        if stop and stop.match(line):
            break
        found = re.fullmatch(pattern, line)
        if not found:
            fail(f"unparsed line in section {section} of {top_path}: {line!r}")
        rows.append(found.groups())
    if not rows:
        fail(f"section {section} of {top_path} has an empty table")
    return rows, lines[:starts[0]]


# Shift groups
group_rows, group_text = rows_after(
    1, ["group", "clock", "members", "rise", "fall", "gate"],
    r"(\d+)\s+(shift_g\d+)\s+(.+?)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\S+)")
timing = re.search(r"period of ([\d.]+) ns, high for ([\d.]+) ns\. .* own period is ([\d.]+) ns", " ".join(group_text))
if not timing:
    fail(f"{top_path} does not give the shift clock's period and pulse width")
clock_period, clock_high, group_period = timing.groups()
for group, _, _, _, _, gate in group_rows:
    if gate == "-":
        fail(f"shift group {group} has no gate instance in {top_path}")

# Chains
chain_rows, _ = rows_after(
    2, ["chain", "scan_in", "(um)", "scan_out", "(um)", "length", "parity"],
    r"(\d+)\s+([\d.]+, [\d.]+)\s+([\d.]+, [\d.]+)\s+(\d+)\s+(odd|even)")
chain_count = len(chain_rows)
if [int(row[0]) for row in chain_rows] != list(range(chain_count)):
    fail(f"chains in {top_path} are not numbered 0 to {chain_count - 1}")

# Segments
segment_rows, _ = rows_after(
    3, ["chain", "order", "segment", "pins", "length", "group"],
    r"(\d+)\s+(\d+)\s+(\S+)\s+(SI / QN|scan_in\[\d+\] / scan_out\[\d+\])\s+(\d+)\s+(\S+)")
segments = {chain: [] for chain in range(chain_count)}
for chain, order, name, pins, length, group in segment_rows:
    if not group.isdigit():
        fail(f"segment {name} of chain {chain} has no shift group")
    segments.setdefault(int(chain), []).append((int(order), name, pins, int(length), int(group)))
for chain, row in enumerate(chain_rows):
    names = [segment[1] for segment in segments[chain]]
    partitions = names[:-1]
    expected = sorted(partitions, key=lambda name: -int(name.removeprefix("u_part")) if name.startswith("u_part") else 0)
    if not partitions or names[-1] != "top" or partitions != expected or not all(re.fullmatch(r"u_part\d+", name) for name in partitions):
        fail(f"chain {chain} runs {' '.join(names)}, expected u_partN down to u_part0, then top")
    if [segment[0] for segment in segments[chain]] != list(range(len(names))):
        fail(f"segments of chain {chain} are out of order")
    total = sum(segment[3] for segment in segments[chain])
    if total != int(row[3]):
        fail(f"segments of chain {chain} add up to {total}, the chain table gives {row[3]}")
    for order, name, pins, _, _ in segments[chain]:
        if name != "top" and pins != f"scan_in[{chain}] / scan_out[{chain}]":
            fail(f"chain {chain} passes {name} on {pins}")

# Top segments and flops without scan
stop = re.compile(r"top scan flops\s")
top_rows, _ = rows_after(4, ["chain", "first", "flop", "last", "flop"], r"(\d+)\s+(\S+)\s+(\S+)", stop)
if [int(row[0]) for row in top_rows] != list(range(chain_count)):
    fail(f"section 4 of {top_path} does not give both ends of every top segment")
tail = sections[4][sections[4].index(next(line for line in sections[4] if stop.match(line))):]
top_flops = re.fullmatch(r"top scan flops\s+(\d+)", tail[0])
plain_count = re.fullmatch(r"flops without scan\s+(\d+)", tail[1]) if len(tail) > 1 else None
plain = [line.removeprefix("without scan ") for line in tail[2:] if line.startswith("without scan ")]
if not top_flops or not plain_count or len(plain) != int(plain_count.group(1)) or len(tail) != 2 + len(plain):
    fail(f"unparsed flop counts at the end of {top_path}")

# ------------------------------- Partition report --------------------------

partition_lines = read_lines(partition_path)
partition_rows = []
for line in partition_lines:
    found = re.fullmatch(r"(\d+)\s+(\d+)\s+(\d+)\s+(odd|even)\s+(\d+)\s+(\S+) / (\S+)", line)
    if found:
        partition_rows.append(found.groups())
    elif line.split()[:1] and line.split()[0].isdigit():
        fail(f"unparsed line in {partition_path}: {line!r}")
if any(line.startswith("CHAIN FAIL") for line in partition_lines):
    fail(f"{partition_path} reports chain failures")
if [int(row[0]) for row in partition_rows] != list(range(chain_count)):
    fail(f"{partition_path} gives {len(partition_rows)} chains, the top {chain_count}")
for chain, row in enumerate(partition_rows):
    lengths = {segment[3] for segment in segments[chain] if segment[1] != "top"}
    if lengths != {int(row[1])}:
        fail(f"partition chain {chain} is {row[1]} long, the top's table gives {sorted(lengths)}")

# ------------------------------- Document ----------------------------------


def literal(text):
    return f"``{text}``"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


top_group = [row[0] for row in group_rows if "top" in row[2].split()]
if len(top_group) != 1:
    fail(f"{top_path} puts the top's flops in {len(top_group)} groups")
document = [
    f".. Generated by flow/scan_tables.py from the scan chain reports of {run}.",
    "   Edit the generator or the stitch scripts, not this file.",
    "",
    "=================================",
    "SWA Scan Chains and Shift Groups",
    "=================================",
    "",
    "Scan chains and staggered shift clocks of swa_top for test engineering",
    "",
    "",
]

document += heading("1 Design", "=")
document += [
    f"swa_top has {chain_count} block chains. Chain i enters at scan_in[i] on the east edge, passes chain i of",
    "each partition from u_part7 down to u_part0, then the top's own chain i, and leaves at scan_out[i] on",
    "the west edge. Every scan flop is an SDFHx1, whose only output is QN, so a chain inverts once per flop",
    "and returns scan_in inverted when its length is odd. The tables were generated from the stitched",
    f"databases of {run}.",
    "",
    "",
]

document += heading("2 Shift groups", "=")
document += [
    f"In shift the tester drives clk with a period of {clock_period} ns, high for {clock_high} ns. Each group gate",
    f"passes one clk pulse in four, so every group has a shift period of {group_period} ns. Edge times below are",
    "in ns within that period, from the first clk edge after scan_en rises. The top's own flops are in",
    f"group {top_group[0]}. The groups are listed below.",
    "",
]
document += table(
    ["Group", "Clock", "Members", "Rise ns", "Fall ns", "Gate instance"],
    [[group, clock, ", ".join(members.split()), rise, fall, literal(gate)]
     for group, clock, members, rise, fall, gate in group_rows])
document += [""]

document += heading("3 Chains", "=")
document += [
    "The chains with their ports, pin centres and total lengths are listed below.",
    "",
]
document += table(
    ["Chain", "Input", "Output", "Input at um", "Output at um", "Length", "Parity"],
    [[chain, f"scan_in[{chain}]", f"scan_out[{chain}]", start, end, length, parity]
     for chain, start, end, length, parity in chain_rows])
document += [""]

document += heading("4 Segments in shift order", "=")
document += [
    "Each chain's segments are listed below in shift order, from scan_in to scan_out. A partition",
    "segment is entered and left on the partition's scan_in and scan_out pins of the same index. The",
    "top segment runs through SI and QN of the top's own flops.",
    "",
]
segment_table = []
for chain in range(chain_count):
    for order, name, pins, length, group in segments[chain]:
        segment_table.append([chain, order, name, pins, length, group])
document += table(["Chain", "Order", "Segment", "Entry / exit", "Length", "Group"], segment_table)
document += [""]

document += heading("5 Ends of the top segments", "=")
document += [
    f"The top's {top_flops.group(1)} scan flops sit in the last segment of each chain. Its first and last flops",
    "are listed below.",
    "",
]
document += table(["Chain", "First flop", "Last flop"],
                  [[chain, literal(first), literal(last)] for chain, first, last in top_rows])
if plain:
    document += [
        f"The {len(plain)} flops below are kept out of scan by the top's SCAN_EXCLUDE setting.",
        "",
    ]
    document += [f"* {literal(name)}" for name in plain] + [""]
document += [""]

document += heading("6 Partition chains", "=")
document += [
    f"Each partition holds {chain_count} chains from scan_in[i] on its east edge to scan_out[i] on its west",
    "edge, the same in all eight instances. They are listed below.",
    "",
]
document += table(["Chain", "Length", "Parity", "Wire um", "First flop", "Last flop"],
                  [[chain, length, parity, wire, literal(first), literal(last)]
                   for chain, length, _, parity, wire, first, last in partition_rows])

with open(output_path, "w") as output:
    output.write("\n".join(document).rstrip("\n") + "\n")
print(f"scan_tables: {chain_count} chains, {len(group_rows)} groups, {len(segment_table)} segments to {output_path}")
