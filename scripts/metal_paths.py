#!/usr/bin/env python3
"""Each spare cell's delay and the wire after it, on the change's paths.

Usage: metal_paths.py PATHS_REPORT

PATHS_REPORT is metal_paths.tcl's report: for each spare cell that a
metal-only change uses, the worst setup path through it at the slow corner
and the worst hold path at the fast corner. For each cell and corner the
table gives the path's slack, the cell's own delay (from its input pin to
its output) and the delay of the wire from its output to the next pin. A
section without a path, or a path without the cell, fails the script.
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    text = open(sys.argv[1]).read()
    sections = re.split(r"^==== (\S+) (\S+) (\S+)\n", text, flags=re.M)
    rows = []
    for index in range(1, len(sections), 4):
        cell, corner, kind, body = sections[index:index + 4]
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", body, re.M)
        if not slack:
            sys.exit(f"metal_paths: no path through {cell} at {corner} {kind}")
        lines = body.splitlines()
        own = wire = None
        for number, line in enumerate(lines):
            match = re.match(rf"\s*(-?[\d.]+)\s+(-?[\d.]+) [v^] {re.escape(cell)}/(\w+) \(", line)
            if match and match.group(3) in ("Y", "QN") and number + 1 < len(lines):
                # the output pin's line: its delay is the cell's arc; the
                # next line, the next cell's input pin, gives the wire
                following = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+) [v^] (\S+) \(", lines[number + 1])
                own = float(match.group(1))
                wire = float(following.group(1)) if following else 0.0
                break
        if own is None:
            sys.exit(f"metal_paths: the path through {cell} at {corner} {kind} does not list it")
        rows.append((cell, corner, kind, float(slack.group(1)), own, wire))
    print("# cell, corner, check, path slack (ps), cell delay (ps), wire to the next pin (ps)")
    for cell, corner, kind, slack, own, wire in rows:
        print(f"{cell:24s} {corner:5s} {'setup' if kind == 'max' else 'hold':5s} {slack:8.1f} {own:8.1f} {wire:8.1f}")
    setup = [row for row in rows if row[2] == "max"]
    hold = [row for row in rows if row[2] == "min"]
    print(f"metal_paths: {len(setup)} cells; worst setup slack through them {min(r[3] for r in setup):.1f} ps, "
          f"worst hold {min(r[3] for r in hold):.1f} ps; cell delay at the slow corner "
          f"{min(r[4] for r in setup):.1f} to {max(r[4] for r in setup):.1f} ps, wire after it up to {max(r[5] for r in setup):.1f} ps")


if __name__ == "__main__":
    main()
