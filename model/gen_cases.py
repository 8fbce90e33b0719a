#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py  Writes the testbench cases into tests/cases
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import swa_model

KEPT_CASES = ("w1h1_s1", "w2h2_s2", "w1h3_s1")
CASE_FOLDER = os.path.join(swa_model.REPOSITORY, "tests", "cases")


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the kept cases for the testbench.")
    parser.add_argument("--tile-rows", type=int, default=swa_model.TILE_ROWS)
    parser.add_argument("--output", default=CASE_FOLDER)
    options = parser.parse_args(arguments)

    command = "python3 model/gen_cases.py"
    if options.tile_rows != swa_model.TILE_ROWS:
        command += f" --tile-rows {options.tile_rows}"

    paths = []
    for name in KEPT_CASES:
        geometry = swa_model.case_geometry(name, options.tile_rows)
        paths += swa_model.write_case(name, geometry, options.output, command)
    size = sum(os.path.getsize(path) for path in paths)
    print(f"gen_cases: {len(KEPT_CASES)} cases, {len(paths)} files, {size // 1024} KB, in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
