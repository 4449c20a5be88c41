import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]
scale = 3.0

# unit colours; cells that lost their names in synthesis are drawn grey
colours = {
    "u_bank0": (31, 119, 180),
    "u_bank1": (23, 190, 207),
    "u_bank2": (44, 160, 44),
    "u_bank3": (120, 200, 110),
    "u_classifier": (214, 39, 40),
    "u_ingress": (255, 152, 150),
    "u_list_store": (148, 103, 189),
    "gen_solver": (255, 127, 14),
    "u_solution_out": (188, 189, 34),
    "u_axi_regs": (140, 86, 75),
    "other": (190, 190, 190),
    "macro": (70, 70, 70),
    "pin": (0, 0, 0),
    "mark": (230, 0, 0),
}

records = []
with open(source) as text:
    for line in text:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        else:
            records.append(fields)

width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

def fill(x0, y0, x1, y1, colour, grow=0.0):
    left = max(0, int((x0 - grow) * scale))
    right = min(width - 1, int((x1 + grow) * scale))
    bottom = max(0, int((y0 - grow) * scale))
    top = min(height - 1, int((y1 + grow) * scale))
    for y in range(bottom, top + 1):
        row = pixels[height - 1 - y]
        for x in range(left, right + 1):
            row[3 * x:3 * x + 3] = bytes(colour)

# cells first, then macros and pins over them, and marked cells (the spare
# cells that a metal-only change uses) last, grown to be seen
for kind in ("cell", "macro", "pin", "mark"):
    for fields in records:
        if fields[0] != kind:
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[2:6])
        if kind == "cell":
            unit = fields[1].split("\\")[0].split("[")[0]
            fill(x0, y0, x1, y1, colours.get(unit, colours["other"]))
        elif kind == "macro":
            fill(x0, y0, x1, y1, colours["macro"])
        elif kind == "mark":
            fill(x0, y0, x1, y1, colours["mark"], grow=1.0)
        elif fields[1] not in ("VDD", "VSS"):
            fill(x0, y0, x1, y1, colours["pin"], grow=0.3)

# die outline
for x in range(width):
    pixels[0][3 * x:3 * x + 3] = b"\x00\x00\x00"
    pixels[height - 1][3 * x:3 * x + 3] = b"\x00\x00\x00"
for row in pixels:
    row[0:3] = b"\x00\x00\x00"
    row[3 * width - 3:3 * width] = b"\x00\x00\x00"

raw = b"".join(b"\x00" + bytes(row) for row in pixels)

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

with open(target, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
