#!/usr/bin/env python3
"""Write the design.json of the revision with ECC allowance.

Usage: ecc_design.py BASE_JSON SOURCE_DIR OUT_JSON [PLUSARGS_FILE] [--add ADDED_FILE]

Every path under rtl/, model/ or tb/ is moved to SOURCE_DIR, where make has
applied the revision's patches. A plusargs file, one bench run a line,
replaces the base's list of runs, and an added file (a metal revision's
runs) is appended to the list.
"""
import json
import sys

PATCHED = ("rtl/", "model/", "tb/")


def moved(path, source_dir):
    if path.startswith(PATCHED):
        return f"{source_dir}/{path}"
    return path


def read_runs(path):
    with open(path) as handle:
        runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not runs:
        sys.exit(f"{path}: no bench run listed")
    return runs


def main():
    args = sys.argv[1:]
    added = []
    if "--add" in args:
        where = args.index("--add")
        if where + 1 >= len(args):
            sys.exit(__doc__.strip())
        added = read_runs(args[where + 1])
        del args[where:where + 2]
    if len(args) not in (3, 4):
        sys.exit(__doc__.strip())
    base_json, source_dir, out_json = args[0:3]
    source_dir = source_dir.rstrip("/")

    with open(base_json) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, source_dir) for path in design["files"]]
    design["inc"] = [moved(path, source_dir) for path in design["inc"]]
    design["bench"]["files"] = [moved(path, source_dir) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path, source_dir) for path in design["bench"]["inc"]]
    design["bench"]["data"] = [moved(path, source_dir) for path in design["bench"]["data"]]
    if design.get("model"):
        design["model"] = moved(design["model"], source_dir)

    if len(args) == 4:
        design["bench"]["plusargs"] = read_runs(args[3])
    design["bench"]["plusargs"] += [run for run in added if run not in design["bench"]["plusargs"]]

    with open(out_json, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
