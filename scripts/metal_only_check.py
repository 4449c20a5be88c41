#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/metal_only_check.py --a-odb A.odb --a-gds A.gds
#   --b-odb B.odb --b-gds B.gds --work DIR [--spare-prefix spare_]
# Needs a Python with the klayout module, and openroad on the path.

import argparse
import os
import re
import subprocess
import sys
import time

# ASAP7 GDS layers by number, as the platform's KLayout layer properties and
# the streaming technology's layer map name them. A metal-only change may use
# V1 and the layers above it. Every other layer is a base layer and must be
# identical by XOR, including M1, which holds the cells' own wiring and pins
# and the followpin rails of the power grid. The flow routes signals on M2 to
# M7 and reaches the cells' M1 pins through V1, whose via (VIA12) draws an
# M1 pad of 18 x 22 nm around its 18 x 18 nm cut; where a pin is shorter
# than the pad, the pad shows on M1. M1 may therefore differ only inside the
# pads of the V1 cuts of either layout (the cuts grown by 2 nm up and down):
# M1 XOR outside them counts as a base-layer difference, and the XOR inside
# them is reported on a line of its own.
metal_layers = {
    20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
    50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
    85: "V8", 90: "M9", 95: "V9",
}
base_names = {
    1: "well", 2: "fin", 3: "substrate", 7: "gate", 8: "dummy gate",
    10: "gate cut", 11: "active", 12: "n select", 13: "p select",
    16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 29: "V0 label", 88: "SDT",
    97: "SLVT", 98: "LVT", 99: "SRAM marker", 100: "cell boundary",
    101: "text", 110: "SRAM VT", 235: "die area",
}

# drawn by every logic cell, so a final layout without one is not read right
required_layers = [(1, 0), (2, 0), (7, 0), (10, 0), (11, 0), (12, 0), (13, 0),
                   (16, 0), (17, 0), (18, 0), (19, 0), (88, 0), (100, 0)]

# M1 pads of V1: the cut grown by this much (um) in y, and none in x
pad_grow_y = 0.002
m1_key = (19, 0)
v1_key = (21, 0)

tile_size = 20.0
piece_limit = 100000


purposes = {0: "", 2: " label", 3: " net", 4: " blockage", 251: " pin"}


def layer_name(layer, datatype):
    name = metal_layers.get(layer) or base_names.get(layer)
    if name is None:
        return f"{layer}/{datatype} not in the kit's layer table"
    return f"{layer}/{datatype} {name}{purposes.get(datatype, '')}"


def report_metal_changes(arguments, lines):
    report = os.path.join(arguments.work, "metal_only_odb.rpt")
    log = os.path.join(arguments.work, "metal_only_odb.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "metal_only_check.tcl")
    environment = dict(os.environ, METAL_A_ODB=arguments.a_odb, METAL_B_ODB=arguments.b_odb,
                       METAL_ODB_REPORT=report, METAL_SPARE_PREFIX=arguments.spare_prefix)
    command = [arguments.openroad, "-no_init", "-exit", "-threads", str(arguments.threads), script]
    with open(log, "w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout)
    with open(log) as output:
        summary = re.findall(r"^metal_only_check: report written, ", output.read(), re.M)
    if result.returncode != 0 or len(summary) != 1 or not os.path.exists(report):
        raise RuntimeError(f"the metal change report stopped (exit {result.returncode}), see {log}")
    with open(report) as text:
        lines.extend([""] + text.read().splitlines())


def compare_layouts(arguments, lines, times):
    import klayout.db as db

    # Pieces cut at tile edges are joined again before they are counted,
    # unless a layer gives more than piece_limit of them.
    class Tally(db.TileOutputReceiver):
        def __init__(self):
            self.count = 0
            self.pieces = db.Region()

        def put(self, ix, iy, tile, region, dbu, clip):
            if clip:
                region = region & db.Region(tile)
            self.count += region.count()
            if self.count <= piece_limit:
                self.pieces.insert(region)

        def settle(self):
            if self.count <= piece_limit:
                self.pieces.merge()
                self.count = self.pieces.count()
            self.places = [f"({polygon.bbox().left * layout_a.dbu:.3f} {polygon.bbox().bottom * layout_a.dbu:.3f})"
                           for _, polygon in zip(range(5), self.pieces.each())]

    start = time.time()
    layouts = []
    for path in (arguments.a_gds, arguments.b_gds):
        if not os.path.isfile(path):
            raise RuntimeError(f"cannot read {path}")
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{path} has {len(tops)} top cells, not one")
        layouts.append(layout)
    layout_a, layout_b = layouts
    top_a, top_b = layout_a.top_cells()[0], layout_b.top_cells()[0]
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise RuntimeError(f"database units differ ({layout_a.dbu} against {layout_b.dbu} um)")
    if top_a.name != top_b.name:
        raise RuntimeError(f"top cells differ ({top_a.name} against {top_b.name})")
    times.append(("GDS read", time.time() - start))

    # layers drawn in either layout
    drawn = {}
    for side, layout in (("A", layout_a), ("B", layout_b)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = sum(layout.cell(cell).shapes(index).size() for cell in range(layout.cells()))
            drawn.setdefault((info.layer, info.datatype), {"A": 0, "B": 0})[side] += shapes
    missing = [key for key in required_layers
               if drawn.get(key, {}).get("A", 0) == 0 or drawn.get(key, {}).get("B", 0) == 0]

    # Both layouts are cut into tiles, each tile XORed on its own thread, so
    # a differing polygon that spans tiles is counted once per tile.
    start = time.time()
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = layout_a.dbu
    processor.tile_size(tile_size, tile_size)
    tallies = {}
    numbers = {}
    for number, key in enumerate(sorted(drawn)):
        numbers[key] = number
        processor.input(f"a{number}", top_a.begin_shapes_rec(layout_a.layer(*key)))
        processor.input(f"b{number}", top_b.begin_shapes_rec(layout_b.layer(*key)))
        tallies[key] = Tally()
        processor.output(f"x{number}", tallies[key])
        if key == m1_key and v1_key in drawn:
            # M1 outside the V1 pads of either layout; the XOR inside them is
            # tallied on its own
            v1 = sorted(drawn).index(v1_key)
            grow = round(pad_grow_y / layout_a.dbu)
            pads = f"(a{v1} + b{v1}).sized(0, {grow}, 2)"
            processor.queue(f"_output(x{number}, (a{number} ^ b{number}) - {pads})")
            tallies["pads"] = Tally()
            processor.output("xpads", tallies["pads"])
            processor.queue(f"_output(xpads, (a{number} ^ b{number}) & {pads})")
        else:
            processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("metal-only XOR")
    for tally in tallies.values():
        tally.settle()
    times.append(("GDS XOR", time.time() - start))

    base_shapes = 0
    for title, metal in (("base layers (must be identical)", False), ("metal layers (reported only)", True)):
        lines.extend(["", f"{title}: XOR polygons by layer, shapes in the cell hierarchy (A / B)"])
        for key in sorted(drawn):
            if (key[0] in metal_layers) != metal:
                continue
            tally = tallies[key]
            note = "  missing" if key in missing else ""
            places = f"  at {' '.join(tally.places)}" if tally.count else ""
            label = layer_name(*key) + (" outside V1 pads" if key == m1_key and "pads" in tallies else "")
            lines.append(f"  {label:<40} {tally.count:>9}   {drawn[key]['A']} / {drawn[key]['B']}{note}{places}")
            if not metal:
                base_shapes += tally.count
        if metal and "pads" in tallies:
            tally = tallies["pads"]
            places = f"  at {' '.join(tally.places)}" if tally.count else ""
            lines.append(f"  {'V1-pads M1 inside the pads of V1 vias':<40} {tally.count:>9}{places}")
    for key in missing:
        if key not in drawn:
            lines.append(f"  {layer_name(*key):<40} missing in both layouts")
    lines.append(f"  XOR in {tile_size:g} um tiles on {arguments.threads} threads; a layer with more than {piece_limit} pieces")
    lines.append("  is counted by tile. The SRAMs are empty cells in the GDS.")
    return base_shapes, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a-odb", required=True)
    parser.add_argument("--a-gds", required=True)
    parser.add_argument("--b-odb", required=True)
    parser.add_argument("--b-gds", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    report = os.path.join(arguments.work, "metal_only.rpt")

    lines = ["metal-only check, A against B", f"  A {arguments.a_odb}, {arguments.a_gds}",
             f"  B {arguments.b_odb}, {arguments.b_gds}", ""]
    times = []
    errors = []
    base_shapes = None
    missing = []

    try:
        base_shapes, missing = compare_layouts(arguments, lines, times)
    except Exception as error:
        errors.append(f"GDS XOR: {error}")

    # The report has no verdict of its own, but a report that can't be
    # written still fails the check.
    start = time.time()
    try:
        report_metal_changes(arguments, lines)
    except Exception as error:
        errors.append(f"metal change report: {error}")
    times.append(("metal change report", time.time() - start))

    lines.extend(["", "run time"] + [f"  {step:<20} {seconds:7.1f} s" for step, seconds in times])
    if errors:
        lines.extend([""] + [f"error: {error}" for error in errors])
        verdict = f"metal-only: FAIL ({'; '.join(errors)})"
    elif base_shapes or missing:
        verdict = f"metal-only: FAIL ({base_shapes} base-layer XOR shapes"
        if missing:
            verdict += ", missing " + " ".join(f"{layer}/{datatype}" for layer, datatype in missing)
        verdict += ")"
    else:
        verdict = "metal-only: PASS"
    lines.extend(["", verdict])
    with open(report, "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "metal-only: PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException as error:
        print(f"metal-only: FAIL (error: {error})")
        sys.exit(1)
