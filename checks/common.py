# ---------------------------------------------------------------------------
# common.py  Targets, settings and verdicts of the layout checks
# ---------------------------------------------------------------------------

import ast
import os
import re
import sys

from openroad import Design, Tech

# ------------------------------- Targets -----------------------------------

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOORPLAN_CHECK = os.path.join(REPOSITORY, "flow", "check_floorplan.py")

# Figures of the specification, sections on the Vt mix and hold buffers.
# The floorplan figures come from the floorplan check.
SLVT_MAX_PCT      = 32.0
HOLD_AREA_MAX_PCT = 8.0

# A settings file may tighten these bars, never loosen them.
SETTINGS = ("SLVT_MAX_PCT", "HOLD_AREA_MAX_PCT", "UTILIZATION_TOLERANCE", "ASPECT_TOLERANCE", "CHANNEL_MAX_UM")


def floorplan_targets():
    # The floorplan check runs when imported, so only its TARGETS assignment
    # is taken from its source and evaluated.
    tree = ast.parse(open(FLOORPLAN_CHECK).read(), FLOORPLAN_CHECK)
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "TARGETS" for target in node.targets):
            module = ast.Module(body=[node], type_ignores=[])
            scope = {}
            exec(compile(module, FLOORPLAN_CHECK, "exec"), scope)
            return scope["TARGETS"]
    raise RuntimeError(f"no TARGETS in {FLOORPLAN_CHECK}")


# ------------------------------- Verdict -----------------------------------

class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.notes = []
        sys.excepthook = self.crashed

    # An error of the tool or the script still ends in the verdict line.
    def crashed(self, kind, value, trace):
        sys.__excepthook__(kind, value, trace)
        self.stop(f"error: {kind.__name__}: {value}")

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)

    def stop(self, message):
        self.fail(message)
        self.verdict(message)

    def verdict(self, summary):
        for note in self.notes:
            print(f"NOTE {note}")
        for failure in self.failures:
            print(f"{self.name} FAIL {failure}")
        if self.failures:
            print(f"{self.name} CHECK FAILED: {summary}, {len(self.failures)} findings")
        else:
            print(f"{self.name} CHECK PASSED: {summary}")
        # Leave without the interpreter's teardown, which only reports swig leaks.
        sys.stdout.flush()
        os._exit(1 if self.failures else 0)


# ------------------------------- Inputs ------------------------------------

def read_settings(check, path):
    values = {}
    if path is None:
        return values
    if not os.path.isfile(path):
        check.stop(f"missing settings file {path}")
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"([A-Z_]+)\s*[:?]?=\s*(\S+)", line)
        if not match or match.group(1) not in SETTINGS:
            check.stop(f"{path} line {number}: unparsed '{line}'")
        try:
            values[match.group(1)] = float(match.group(2))
        except ValueError:
            check.stop(f"{path} line {number}: '{match.group(2)}' is no number")
    return values


def bar(check, settings, key, specification):
    value = settings.get(key, specification)
    if value > specification:
        check.fail(f"settings: {key} {value:g} is looser than the specification's {specification:g}")
        return specification
    return value


def open_block(check, path):
    if not os.path.isfile(path):
        check.stop(f"missing database {path}")
    # The block lives only as long as its design, so the check keeps both.
    check.tech = Tech()
    check.design = Design(check.tech)
    check.design.readDb(path)
    block = check.design.getBlock()
    if block is None:
        check.stop(f"no block in {path}")
    return block


def arguments(check, usage):
    if len(sys.argv) not in (2, 3):
        check.stop(f"usage: {usage}")
    return sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else None


def area_um2(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / float(dbu * dbu)
