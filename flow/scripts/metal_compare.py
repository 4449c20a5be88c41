#!/usr/bin/env python3
"""Compare a metal-only change's final DEF with the DEF it started from.

Usage: metal_compare.py START_DEF FINAL_DEF CHANGED_NETS REPORT

Rows, components (every cell, its master, place, orientation and status),
pins, blockages, vias, special nets and every net outside CHANGED_NETS must
be the same text in both; a net of CHANGED_NETS may differ, and nets that
the change made appear only in FINAL_DEF. Nets that the routing passes
released for a rule fault (metal_released.txt beside CHANGED_NETS) are
named as such. The report names each net whose
text differs, with the layers of its wiring before and after, and the last
line is the verdict; the exit status is 1 when anything outside the changed
nets differs, or when a changed net's wiring on M6 or M7, or its vias to
them (V5, V6), differs: a metal-only change keeps those masks. This is the change's own record of what it rewired; sign-off's
frozen check judges the layout.
"""
import os
import re
import sys


def split(text):
    """Section name -> text, and net name -> entry text for NETS."""
    sections = {}
    for match in re.finditer(r"^([A-Z]+)(?: (\d+))? ;\n(.*?)^END \1\n", text, re.M | re.S):
        sections[match.group(1)] = match.group(3)
    header = text[:text.index("\nCOMPONENTS ")] if "\nCOMPONENTS " in text else ""
    nets = {}
    body = sections.get("NETS", "")
    for entry in re.finditer(r"^    - (\S+) (.*?);\n", body, re.M | re.S):
        nets[entry.group(1)] = entry.group(2)
    return header, sections, nets


UPPER = re.compile(r"^(M6|M7)\b|VIA56|VIA67|via5_6|via6_7")


def upper_statements(entry):
    """Statements of a net's wiring on M6 or M7 or with a via to them."""
    if not entry or "+ ROUTED" not in entry:
        return set()
    routing = entry.split("+ ROUTED", 1)[1]
    return {" ".join(statement.split()) for statement in routing.split("NEW") if UPPER.search(statement.strip())}


def layers(entry):
    return sorted(set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", entry)))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    start_def, final_def, changed_file, report = sys.argv[1:]
    changed = {line.strip() for line in open(changed_file) if line.strip()}
    released_path = os.path.join(os.path.dirname(os.path.abspath(changed_file)), "metal_released.txt")
    released = {line.strip() for line in open(released_path) if line.strip()} if os.path.exists(released_path) else set()
    start_header, start, start_nets = split(open(start_def).read())
    final_header, final, final_nets = split(open(final_def).read())
    faults = []
    lines = []
    if start_header != final_header:
        faults.append("header (die area, rows, tracks) differs")
    for name in sorted(set(start) | set(final)):
        if name == "NETS":
            continue
        if start.get(name) != final.get(name):
            faults.append(f"section {name} differs")
    rerouted = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name)
        after = final_nets.get(name)
        if before == after:
            continue
        if name not in changed:
            faults.append(f"net {name} differs and is not a changed net")
            kind = "OUTSIDE THE CHANGE"
        elif name in released:
            kind = "released"
        else:
            kind = "changed"
        if name in changed and upper_statements(before) != upper_statements(after):
            faults.append(f"changed net {name} has other wiring on M6, M7, V5 or V6")
        rerouted.append(name)
        lines.append(f"{name:32s} {kind:18s} before {','.join(layers(before)) if before else '-':18s} "
                     f"after {','.join(layers(after)) if after else '-'}")
    for name in sorted(changed - set(final_nets)):
        faults.append(f"changed net {name} is missing from the final DEF")
    new_layers = set()
    for name in rerouted:
        if name in final_nets:
            new_layers |= set(layers(final_nets[name]))
    with open(report, "w") as handle:
        handle.write(f"# {final_def} against {start_def}\n")
        handle.write(f"# {len(start_nets)} nets before, {len(final_nets)} after; "
                     f"{len(rerouted)} differ, {len(changed)} changed by the change\n")
        handle.write("# net, kind, wiring layers before and after\n")
        handle.write("\n".join(lines) + "\n")
        for fault in faults:
            handle.write(f"FAULT {fault}\n")
        verdict = (f"metal_compare: {'FAIL' if faults else 'PASS'} ({len(faults)} faults; {len(rerouted)} nets differ, "
                   f"all of them changed nets, {len(released)} of them released for a rule fault; their wiring uses {','.join(sorted(new_layers)) or 'no layer'}; "
                   f"cells, pins, special nets and every other net unchanged)" if not faults else
                   f"metal_compare: FAIL ({len(faults)} faults; {len(rerouted)} nets differ)")
        handle.write(verdict + "\n")
    print(verdict)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
