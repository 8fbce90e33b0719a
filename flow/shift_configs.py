# ---------------------------------------------------------------------------
# shift_configs.py  Shift-power sign-off configurations from the main ones
# ---------------------------------------------------------------------------

# Usage: python3 flow/shift_configs.py [--check]
# Writes signoff/swa_part_shift.toml and signoff/swa_top_shift.toml. With
# --check it writes nothing and fails when either file is out of date.

import re
import sys

SHIFT_POWER = '''mode     = "shift"
workload = "+test=shift"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
'''

# The SRAM wrappers hold the chip enables low while scan_en is high, so in
# shift each macro draws the specification's idle figure.
IDLE_MACROS = {"fakeram7_128x64": "0.05", "fakeram_256x64": "0.05"}

PARTITION_REPORT = 'report = "build/signoff/swa_part_shift/report.json"\n'


def shift_config(level):
    source = f"signoff/{level}.toml"
    with open(source) as handle:
        text = handle.read()
    header = (f"# {level}_shift: power and IR of {level} in scan shift\n"
              f"# Written by flow/shift_configs.py from {source}; edit that file instead.\n"
              "# The shift run is not a listed run of the bench, so it is named by its\n"
              "# plusargs, and its FIGURE lines bound the window to the shift itself.\n")
    lines = text.split("\n", 1)
    if not lines[0].startswith(f"# {level}:"):
        sys.exit(f"shift_configs: {source} does not start with its title line")
    text = header + lines[1]
    text, count = re.subn(r'^mode = "func"\n', SHIFT_POWER, text, flags=re.M)
    if count != 1:
        sys.exit(f"shift_configs: {source} has no [power] mode of func")
    text = text.replace("# Power and IR: the dense-tile workload, with the specification's SRAM\n"
                        "# figures at one access per cycle added to each macro.",
                        "# Power and IR: scan shift, with the specification's idle SRAM figure\n"
                        "# added to each macro.")
    text = text.replace("# Power and IR: the dense-tile workload.", "# Power and IR: scan shift.")
    for macro, idle in IDLE_MACROS.items():
        text, count = re.subn(rf"^(macro_mw\.{macro} *= ).*$", rf"\g<1>{idle}", text, flags=re.M)
        if level == "swa_part" and count != 1:
            sys.exit(f"shift_configs: {source} has no macro_mw line for {macro}")
    if level == "swa_top":
        # Each partition counts with the power of its own shift run.
        text, count = re.subn(r'^(lib  = \{ slow = "build/swa_part/views.*\n)', r"\1" + PARTITION_REPORT, text, flags=re.M)
        if count != 1:
            sys.exit(f"shift_configs: {source} has no swa_part lib line")
    return text


check = sys.argv[1:] == ["--check"]
stale = []
for level in ("swa_part", "swa_top"):
    target = f"signoff/{level}_shift.toml"
    text = shift_config(level)
    if check:
        try:
            current = open(target).read()
        except FileNotFoundError:
            current = None
        if current != text:
            stale.append(target)
    else:
        with open(target, "w") as handle:
            handle.write(text)
if stale:
    sys.exit(f"shift_configs: out of date: {' '.join(stale)}")
