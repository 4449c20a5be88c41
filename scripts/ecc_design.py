#!/usr/bin/env python3
"""Write the design.json of the revision with ECC allowance.

Usage: ecc_design.py BASE_JSON SOURCE_DIR OUT_JSON [PLUSARGS_FILE]

Every path under rtl/, model/ or tb/ is moved to SOURCE_DIR, where make has
applied the revision's patches. A plusargs file, one bench run a line,
replaces the base's list of runs.
"""
import json
import sys

PATCHED = ("rtl/", "model/", "tb/")


def moved(path, source_dir):
    if path.startswith(PATCHED):
        return f"{source_dir}/{path}"
    return path


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.strip())
    base_json, source_dir, out_json = sys.argv[1:4]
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

    if len(sys.argv) == 5:
        with open(sys.argv[4]) as handle:
            runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        if not runs:
            sys.exit(f"{sys.argv[4]}: no bench run listed")
        design["bench"]["plusargs"] = runs

    with open(out_json, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
