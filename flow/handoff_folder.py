# ---------------------------------------------------------------------------
# handoff_folder.py  Hand-off folder of one built tree, with manifest
# ---------------------------------------------------------------------------

# Usage: python3 flow/handoff_folder.py --build BUILD --out FOLDER
#        [--ir LEVEL:WORKLOAD:SIGNOFF_NAME ...]

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--ir", action="append", default=[])
arguments = parser.parse_args()

build = arguments.build
out = arguments.out
flow = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(flow)


def fail(message):
    sys.exit(f"handoff: {message}")


# ------------------------------- Commit ------------------------------------

def git(*command):
    try:
        result = subprocess.run(["git", "-C", root, *command], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(command)} failed: {error}")
    return result.stdout


commit = git("rev-parse", "HEAD").strip()
changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
label = f"commit {commit[:7]}" + (" with local changes" if changed else "")

# ------------------------------- Expected files ----------------------------

# Each entry is the path in the folder and its source.
copies = []
for level in ("swa_part", "swa_top"):
    copies += [
        (f"gds/{level}.gds", f"{build}/{level}/final.gds"),
        (f"netlist/{level}.v", f"{build}/{level}/final.v"),
        (f"spef/{level}.spef", f"{build}/{level}/final.spef"),
        (f"scan/{level}_scan_chains.rpt", f"{build}/{level}/3_4_scan_chains.rpt"),
    ]
    for mode in ("func", "shift", "capture", "common"):
        copies.append((f"sdc/{level}_{mode}.sdc", f"{root}/sdc/{level}_{mode}.sdc"))

    # Sign-off extracts its own parasitics per corner. A level that has
    # them must have all three.
    parasitics = f"{build}/signoff/{level}/parasitics"
    if os.path.isdir(parasitics):
        for corner in ("SS", "FF", "TT"):
            copies.append((f"spef/{level}_{corner}.spef", f"{parasitics}/{corner}.spef"))

views = f"{build}/swa_part/views"
copies.append(("views/swa_part.lef", f"{views}/swa_part.lef"))
for corner in ("slow", "fast", "typical"):
    copies.append((f"views/swa_part_{corner}.lib", f"{views}/swa_part_{corner}.lib"))
marks = {corner: f"{views}/handoff_{corner}.done" for corner in ("slow", "fast", "typical")}

maps = []
for entry in arguments.ir:
    fields = entry.split(":")
    if len(fields) != 3 or not all(fields):
        fail(f"--ir {entry} is not LEVEL:WORKLOAD:SIGNOFF_NAME")
    level, workload, name = fields
    for net in ("VDD", "VSS"):
        maps.append((f"ir/ir_{level}_{workload}_{net}.png", f"{build}/signoff/{name}/ir", net, level, workload))
if not maps:
    fail("no IR runs named")

inputs = [source for _, source in copies]
for _, folder, net, _, _ in maps:
    inputs += [f"{folder}/{net}.voltage.csv", f"{folder}/{net}.log", f"{folder}/VDD.log"]
missing = sorted({path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0})
missing += sorted(path for path in marks.values() if not os.path.isfile(path))
if missing:
    fail(f"missing or empty, {len(missing)} in all:\n  " + "\n  ".join(missing))

# The placed views stage writes the same names as the routed one, so a
# view newer than its routed stage's mark is a placed view.
for corner, mark in marks.items():
    routed = os.path.getmtime(mark)
    if routed < os.path.getmtime(f"{build}/swa_part/final.spef"):
        fail(f"{mark} is older than the routed partition's final.spef")
    for view in (f"{views}/swa_part_{corner}.lib",) + ((f"{views}/swa_part.lef",) if corner == "slow" else ()):
        if os.path.getmtime(view) > routed + 1:
            fail(f"{view} is newer than {mark}, so it is not the routed view")

# ------------------------------- Folder ------------------------------------

# A folder is replaced only when it holds a manifest, so that nothing else
# is ever removed.
if os.path.exists(out) and not os.path.isfile(f"{out}/MANIFEST.tsv"):
    fail(f"{out} exists and holds no MANIFEST.tsv, so it is not replaced")
staging = f"{out}.partial"
if os.path.exists(staging):
    shutil.rmtree(staging)
os.makedirs(staging)


def place(relative):
    path = os.path.join(staging, relative)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    return path


for relative, source in copies:
    shutil.copyfile(source, place(relative))

for relative, folder, net, level, workload in maps:
    command = [sys.executable, f"{flow}/ir_map.py", folder, net, place(relative),
               "--level", level, "--workload", workload, "--run", label]
    if subprocess.run(command).returncode != 0:
        fail(f"ir_map.py failed on {folder}/{net}.voltage.csv")

command = [sys.executable, f"{flow}/scan_tables.py", f"{build}/swa_top/3_4_scan_chains.rpt",
           f"{build}/swa_part/3_4_scan_chains.rpt", label, place("scan/scan_tables.rst")]
if subprocess.run(command).returncode != 0:
    fail("scan_tables.py failed")

# ------------------------------- Checks ------------------------------------

def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size).decode(errors="replace")


if "MACRO swa_part" not in open(f"{staging}/views/swa_part.lef").read():
    fail("views/swa_part.lef holds no MACRO swa_part")
for corner in ("slow", "fast", "typical"):
    if f"library (swa_part_{corner})" not in head(f"{staging}/views/swa_part_{corner}.lib"):
        fail(f"views/swa_part_{corner}.lib is not the library swa_part_{corner}")
for level in ("swa_part", "swa_top"):
    if f"module {level}" not in open(f"{staging}/netlist/{level}.v").read():
        fail(f"netlist/{level}.v holds no module {level}")
for relative, _ in copies:
    if relative.endswith(".spef") and not head(f"{staging}/{relative}", 64).startswith("*SPEF"):
        fail(f"{relative} is not a SPEF file")

# ------------------------------- Manifest ----------------------------------

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


sources = {relative: source for relative, source in copies}
sources.update({relative: f"{folder}/{net}.voltage.csv" for relative, folder, net, _, _ in maps})
sources["scan/scan_tables.rst"] = f"{build}/swa_top/3_4_scan_chains.rpt"
files = sorted(os.path.relpath(os.path.join(folder, name), staging)
               for folder, _, names in os.walk(staging) for name in names)
lines = [
    f"# commit\t{commit}",
    f"# dirty\t{'yes, ' + str(len(changed)) + ' paths differ from the commit' if changed else 'no'}",
    f"# build\t{os.path.abspath(build)}",
    "path\tbytes\tsha256\tsource",
]
for relative in files:
    path = os.path.join(staging, relative)
    source = os.path.abspath(sources[relative])
    if source.startswith(root + os.sep):
        source = os.path.relpath(source, root)
    lines.append(f"{relative}\t{os.path.getsize(path)}\t{digest(path)}\t{source}")
with open(f"{staging}/MANIFEST.tsv", "w") as manifest:
    manifest.write("\n".join(lines) + "\n")

if os.path.exists(out):
    shutil.rmtree(out)
os.rename(staging, out)
print(f"handoff: {len(files)} files from {build} at {label} in {out}")
