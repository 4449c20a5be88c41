# Metal-only change, third step (openroad -python): the wires that the
# scratch session (metal_route.tcl) gave the changed nets go into the
# changed database (6_1_patch.odb), statement by statement as the routed DEF
# lists them, and every other net keeps the wires it had. The result is
# 6_3_splice.odb; metal_final.tcl writes the final views from it and
# metal_compare.py shows that no other net, cell or special wire changed.
#
# Environment: FLOW_DIR (the change's flow folder).
import os
import re
import sys

import odb
from openroad import Design, Tech

flow_dir = os.environ["FLOW_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{flow_dir}/6_1_patch.odb")
block = design.getBlock()
db_tech = block.getDb().getTech()

changed = [line.strip() for line in open(f"{flow_dir}/reports/metal_nets.txt") if line.strip()]
released_path = f"{flow_dir}/reports/metal_released.txt"
released = set(line.strip() for line in open(released_path) if line.strip()) if os.path.exists(released_path) else set()
text = open(f"{flow_dir}/6_2_route_out.def").read()
nets_at = text.index("\nNETS ")
nets_text = text[nets_at:text.index("\nEND NETS", nets_at)]


def fail(message):
    sys.exit(f"metal_splice: {message}")


def parse_point(values, last):
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) > 2 else None
    return x, y, ext


wired = 0
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in 6_1_patch.odb")
    if net.getWire() is not None:
        if name not in released:
            fail(f"net {name} still has a wire in 6_1_patch.odb")
        # a held net released for a rule fault (metal_drc.py)
        odb.dbWire_destroy(net.getWire())
    match = re.search(rf"^    - {re.escape(name)} (.*?);\n", nets_text + "\n", re.M | re.S)
    if match is None:
        fail(f"net {name} is not in the routed DEF")
    entry = match.group(1)
    if "+ ROUTED" not in entry:
        pins = len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]))
        if pins > 1:
            fail(f"net {name} has {pins} pins and no wires in the routed DEF")
        continue
    routing = entry.split("+ ROUTED", 1)[1]
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    statements = []
    current = []
    for token in tokens:
        if token == "NEW":
            statements.append(current)
            current = []
        else:
            current.append(token)
    statements.append(current)

    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for statement in statements:
        layer = db_tech.findLayer(statement[0])
        if layer is None:
            fail(f"net {name}: no layer {statement[0]}")
        rest = statement[1:]
        if rest and rest[0] in ("TAPER", "VIRTUAL", "MASK", "STYLE"):
            fail(f"net {name}: {rest[0]} is not handled")
        encoder.newPath(layer, "ROUTED")
        last = None
        index = 0
        while index < len(rest):
            token = rest[index]
            if token == "(":
                close = rest.index(")", index)
                x, y, ext = parse_point(rest[index + 1:close], last)
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext, 0)
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                close = rest.index(")", index)
                encoder.addRect(*(int(value) for value in rest[index + 2:close]))
                index = close + 1
            else:
                via = db_tech.findVia(token)
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    block_via = block.findVia(token)
                    if block_via is None:
                        fail(f"net {name}: via {token} is neither in the technology nor in the block")
                    encoder.addVia(block_via)
                index += 1
    encoder.end()
    wired += 1

design.writeDb(f"{flow_dir}/6_3_splice.odb")
print(f"metal_splice: wires of {wired} changed nets put back, {len(changed) - wired} changed nets need none")
