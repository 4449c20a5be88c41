#!/usr/bin/env python3
"""Write the routing DEF of a metal-only change.

Usage: metal_special.py PATCH_DEF CHANGED_NETS OUT_DEF

PATCH_DEF is the changed database's DEF (metal_edit.tcl), in which the
changed nets have no wires. Every other net that has wires becomes a
special net in OUT_DEF, with each of its wires, vias and patches as special
wiring, so that the router, which leaves special nets alone, takes them as
fixed shapes and routes only the changed nets. A regular wire ends half its
width past each point unless the point gives its own extension; special
wiring ends at the point, so the extension is written out. A patch
(RECT) becomes a special wire that covers it, rounded up to an even width.
Wires of a net with a non-default rule take the rule's width, except after
TAPER. Placement blockages, which the router does not read and which the
DEF reader refuses when soft and partial at once, are left out. The DEF is
read by a scratch session only (metal_route.tcl); the
wires of the changed nets go back into the database by metal_splice.py.
"""
import re
import sys

LAYER_WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = text.index(f"\nEND {name}\n", start.end())
    return start, end


def entries(body):
    """Split a NETS or SPECIALNETS body into entries, each ending with ';'."""
    items = []
    current = []
    for line in body.splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(";"):
            items.append("".join(current))
            current = []
    if "".join(current).strip():
        sys.exit("metal_special: a net entry does not end with ';'")
    return items


def ndr_widths(text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not match:
        return rules
    for rule in re.finditer(r"- (\S+)(.*?);", match.group(1), re.S):
        widths = {}
        for layer in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", rule.group(2)):
            widths[layer.group(1)] = int(layer.group(2))
        rules[rule.group(1)] = widths
    return rules


def statements(routing):
    """Split '+ ROUTED ...' wiring into statements of tokens."""
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[:2] != ["+", "ROUTED"]:
        sys.exit(f"metal_special: unexpected wiring {' '.join(tokens[:4])}")
    tokens = tokens[2:]
    if tokens and tokens[-1] == ";":
        tokens = tokens[:-1]
    out = []
    current = []
    for token in tokens:
        if token == "NEW":
            out.append(current)
            current = []
        else:
            current.append(token)
    out.append(current)
    return out


def special_wiring(name, statement_list, rule):
    lines = []
    for tokens in statement_list:
        layer = tokens[0]
        rest = tokens[1:]
        taper = False
        if rest and rest[0] == "TAPER":
            taper = True
            rest = rest[1:]
        if rule and not taper and layer in rule:
            width = rule[layer]
        elif layer in LAYER_WIDTHS:
            width = LAYER_WIDTHS[layer]
        else:
            sys.exit(f"metal_special: {name}: no width for layer {layer}")
        points = []
        via = None
        index = 0
        last = None
        while index < len(rest):
            token = rest[index]
            if token == "(":
                close = rest.index(")", index)
                values = rest[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, ext))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                close = rest.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in rest[index + 2:close])
                x1, y1, x2, y2 = last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2
                if x2 - x1 >= y2 - y1:
                    cover = (y2 - y1 + 1) // 2 * 2
                    centre = y1 + cover // 2
                    lines.append(f"{layer} {cover} ( {x1} {centre} 0 ) ( {x2} {centre} 0 )")
                else:
                    cover = (x2 - x1 + 1) // 2 * 2
                    centre = x1 + cover // 2
                    lines.append(f"{layer} {cover} ( {centre} {y1} 0 ) ( {centre} {y2} 0 )")
                index = close + 1
            elif token in ("VIRTUAL", "MASK", "STYLE"):
                sys.exit(f"metal_special: {name}: {token} in wiring is not handled")
            else:
                if via is not None:
                    sys.exit(f"metal_special: {name}: two vias in one statement")
                via = token
                index += 1
        if not points:
            continue
        text = " ".join(f"( {x} {y} {ext} )" for x, y, ext in points)
        if via:
            text += f" {via}"
        if len(points) > 1 or via:
            lines.append(f"{layer} {width} {text}")
    return lines


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    patch_def, changed_file, out_def = sys.argv[1:]
    text = open(patch_def).read()
    changed = {line.strip() for line in open(changed_file) if line.strip()}
    rules = ndr_widths(text)

    nets_start, nets_end = section(text, "NETS")
    keep = []
    held = []
    for entry in entries(text[nets_start.end():nets_end + 1]):
        name = entry.split()[1]
        if name in changed and "+ ROUTED" in entry:
            # a held net released by an earlier pass (metal_drc.py) is
            # routed again from its pins
            keep.append(entry.split("+ ROUTED", 1)[0].rstrip() + " ;\n")
            continue
        if name in changed or "+ ROUTED" not in entry:
            keep.append(entry)
            continue
        head, routing = entry.split("+ ROUTED", 1)
        rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule = rules.get(rule_match.group(1)) if rule_match else None
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head).rstrip()
        lines = special_wiring(name, statements("+ ROUTED" + routing), rule)
        wiring = "\n      + ROUTED " + "\n      NEW ".join(lines) if lines else ""
        held.append(f"{head}{wiring} ;\n")
    for name in changed:
        if not re.search(rf"^    - {re.escape(name)} ", text[nets_start.end():nets_end], re.M):
            sys.exit(f"metal_special: changed net {name} is not in {patch_def}")

    blockages = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", text, re.M | re.S)
    if blockages:
        kept = [line for line in blockages.group(2).splitlines(keepends=True)
                if not line.lstrip().startswith("- PLACEMENT")]
        if any(line.lstrip().startswith("- PLACEMENT") is False and not line.lstrip().startswith("-")
               for line in kept):
            sys.exit("metal_special: a blockage spans more than one line")
        replaced = f"BLOCKAGES {len(kept)} ;\n" + "".join(kept) + "END BLOCKAGES\n" if kept else ""
        text = text[:blockages.start()] + replaced + text[blockages.end():]
        nets_start, nets_end = section(text, "NETS")

    special_start, special_end = section(text, "SPECIALNETS")
    special_body = text[special_start.end():special_end + 1]
    special_count = int(special_start.group(1)) + len(held)
    out = (text[:special_start.start()]
           + f"SPECIALNETS {special_count} ;\n" + special_body + "".join(held)
           + text[special_end + 1:nets_start.start()]
           + f"NETS {len(keep)} ;\n" + "".join(keep)
           + text[nets_end + 1:])
    with open(out_def, "w") as handle:
        handle.write(out)
    print(f"metal_special: {len(held)} nets held as special wiring, {len(keep)} left to the router, "
          f"{len(changed)} of them changed")


if __name__ == "__main__":
    main()
