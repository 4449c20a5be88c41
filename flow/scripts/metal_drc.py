#!/usr/bin/env python3
"""Rule faults that a metal-only change brought, and blockages against them.

Usage: metal_drc.py START_REPORT FINAL_REPORT CHANGED_NETS BLOCKAGES

The reports are the router's rule check (metal_check.tcl) of the start
layout and of the change's final layout. The scratch session routes the
changed nets against the held wires as special wiring, whose rules the
router checks in part only: it keeps their spacing but not, for one, the
corner spacing of M2 to M4. The check of the whole final layout sees those
faults. Every fault of the final report that the start report lacks and
that names a changed net gets a routing blockage on its layer, its box
grown by 10 nm, appended to BLOCKAGES (LAYER X1 Y1 X2 Y2 in database
units of 1000 a micron), so that the next routing pass keeps the changed
nets away from that spot. A fault that comes back inside a blockage
of an earlier pass lies where the changed net must reach a pin; the held
nets of that fault are then released: added to CHANGED_NETS and to
reports/metal_released.txt beside it, so that the next pass takes their
wires out and routes them again with the changed nets. Exit status 0: no
new fault; 3: new faults, all with a changed net, blockages added or nets
released; 1: a new fault without a changed net, or a report that cannot be
read.
"""
import os
import re
import sys

GROW_NM = 10


def faults(path):
    text = open(path).read()
    out = set()
    for chunk in text.split("violation type:")[1:]:
        kind = chunk.split("\n")[0].strip()
        sources = re.search(r"srcs:(.*)", chunk)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", chunk)
        if not sources or not box:
            sys.exit(f"metal_drc: unread fault in {path}: {chunk[:120]!r}")
        nets = tuple(sorted(re.findall(r"net:(\S+)", sources.group(1))))
        out.add((kind, nets, tuple(float(value) for value in box.groups()[:4]), box.group(5)))
    return out


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    start_report, final_report, changed_file, blockage_file = sys.argv[1:]
    changed = {line.strip() for line in open(changed_file) if line.strip()}
    new = faults(final_report) - faults(start_report)
    if not new:
        print("metal_drc: no rule fault beyond the start layout's")
        return 0
    blocked = []
    if os.path.exists(blockage_file):
        for line in open(blockage_file):
            words = line.split()
            if len(words) >= 5 and not line.startswith("#"):
                blocked.append((words[0], *(int(value) for value in words[1:5])))
    released_file = os.path.join(os.path.dirname(os.path.abspath(changed_file)), "metal_released.txt")
    released = []
    lines = []
    status = 3
    for kind, nets, (x1, y1, x2, y2), layer in sorted(new):
        names = list(nets)
        touched = [name for name in names if name in changed]
        print(f"metal_drc: new {kind} on {layer} at {x1:.3f} {y1:.3f}: {' '.join(names)}")
        if not touched:
            status = 1
            continue
        fx1, fy1, fx2, fy2 = (round(value * 1000) for value in (x1, y1, x2, y2))
        again = any(b[0] == layer and b[1] <= fx2 and fx1 <= b[3] and b[2] <= fy2 and fy1 <= b[4] for b in blocked)
        if again:
            for name in names:
                if name not in changed and name not in released:
                    released.append(name)
                    print(f"metal_drc: {name} released: the fault came back inside a blockage")
            continue
        grow = GROW_NM / 1000.0
        box = [round((x1 - grow) * 1000), round((y1 - grow) * 1000), round((x2 + grow) * 1000), round((y2 + grow) * 1000)]
        lines.append(f"{layer} {box[0]} {box[1]} {box[2]} {box[3]}  # {kind}: {' '.join(names)}\n")
    with open(blockage_file, "a") as handle:
        handle.writelines(lines)
    if released:
        # the database's names of the released nets, as the changed list has them
        with open(changed_file, "a") as handle:
            handle.writelines(name + "\n" for name in released)
        with open(released_file, "a") as handle:
            handle.writelines(name + "\n" for name in released)
    print(f"metal_drc: {len(new)} new rule faults, {len(lines)} blockages added to {blockage_file}, "
          f"{len(released)} held nets released")
    return status


if __name__ == "__main__":
    sys.exit(main())
