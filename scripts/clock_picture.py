import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]
scale = 3.0

colours = {
    "cell": (232, 232, 232),
    "register": (196, 182, 228),
    "macro": (70, 70, 70),
    "clk": (215, 25, 28),
    "axi_clk": (33, 102, 222),
    "tap": (245, 130, 0),
    "root": (150, 75, 0),
    "root_wire": (250, 200, 150),
    "sram": (0, 158, 70),
    "other": (128, 128, 128),
    "outline": (0, 0, 0),
}

# segment kind: colour, line width in pixels
wires = {
    "root": ("root_wire", 1),
    "tap": ("tap", 1),
    "sram": ("sram", 1),
    "other": ("other", 1),
    "clk_trunk": ("clk", 2),
    "axi_clk_trunk": ("axi_clk", 2),
}

# cell role: colour, mark size in pixels
marks = {
    "root": ("root", 3),
    "tap_buffer": ("tap", 5),
    "sram_driver": ("sram", 5),
    "clk_stage": ("clk", 5),
    "axi_clk_stage": ("axi_clk", 5),
}

die = None
records = []
taps = set()
with open(source) as text:
    for number, entry in enumerate(text, 1):
        fields = entry.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "die" and len(fields) == 5:
            die = [float(value) for value in fields[1:5]]
        elif kind == "segment" and len(fields) == 8 and fields[1] in wires:
            records.append((kind, fields[1], [float(value) for value in fields[4:8]]))
            if fields[1] == "tap":
                taps.add(fields[2])
        elif (kind in ("cell", "register", "macro", "pin") or kind in marks) and len(fields) == 6:
            records.append((kind, fields[1], [float(value) for value in fields[2:6]]))
        else:
            sys.exit(f"clock_picture: {source} line {number} not understood: {entry.strip()}")
if die is None:
    sys.exit(f"clock_picture: no die line in {source}")

width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

def put(x, y, colour):
    if 0 <= x < width and 0 <= y < height:
        row = pixels[height - 1 - y]
        row[3 * x:3 * x + 3] = bytes(colour)

def fill(x0, y0, x1, y1, colour):
    for y in range(int(y0 * scale), int(y1 * scale) + 1):
        for x in range(int(x0 * scale), int(x1 * scale) + 1):
            put(x, y, colour)

def square(x, y, size, colour):
    left = int(x * scale) - size // 2
    bottom = int(y * scale) - size // 2
    for row in range(bottom, bottom + size):
        for column in range(left, left + size):
            put(column, row, colour)

def line(x0, y0, x1, y1, colour, thickness):
    x0, y0, x1, y1 = int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale)
    dx, dy = abs(x1 - x0), -abs(y1 - y0)
    step_x = 1 if x0 < x1 else -1
    step_y = 1 if y0 < y1 else -1
    error = dx + dy
    while True:
        for offset_y in range(thickness):
            for offset_x in range(thickness):
                put(x0 + offset_x, y0 + offset_y, colour)
        if x0 == x1 and y0 == y1:
            break
        double = 2 * error
        if double >= dy:
            error += dy
            x0 += step_x
        if double <= dx:
            error += dx
            y0 += step_y

def centre(box):
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0

def of_kind(kinds):
    return [record for record in records if record[0] in kinds]

# placement
for kind, name, box in of_kind(("cell", "register")):
    fill(*box, colours["cell"])
for kind, name, box in of_kind(("register",)):
    x, y = centre(box)
    put(int(x * scale), int(y * scale), colours["register"])
for kind, name, box in of_kind(("macro",)):
    fill(*box, colours["macro"])

# wires, the trunk last so that it stays on top
for wire in ("root", "other", "tap", "sram", "clk_trunk", "axi_clk_trunk"):
    colour, thickness = wires[wire]
    for kind, name, points in of_kind(("segment",)):
        if name == wire:
            line(*points, colours[colour], thickness)

# cells of the distribution
# The stage that drives a tap net gets a larger, outlined mark. The SRAM
# drivers go last because two of them stand within a micron of a tap.
for role in ("root", "tap_buffer", "clk_stage", "axi_clk_stage", "sram_driver"):
    colour, size = marks[role]
    for kind, name, box in of_kind((role,)):
        if name in taps:
            square(*centre(box), size + 4, colours["outline"])
            square(*centre(box), size + 2, colours[colour])
        else:
            square(*centre(box), size, colours[colour])

# Clock pins closer than a pixel apart are drawn side by side in the order
# of their x position, so that each stays visible.
previous = -4
for kind, name, box in sorted(of_kind(("pin",)), key=lambda record: centre(record[2])[0]):
    colour = colours.get(name, colours["outline"])
    column = max(int(centre(box)[0] * scale), previous + 4)
    previous = column
    for y in range(height - 10, height):
        for x in range(column - 1, column + 2):
            put(x, y, colour)

# die outline
for x in range(width):
    put(x, 0, colours["outline"])
    put(x, height - 1, colours["outline"])
for y in range(height):
    put(0, y, colours["outline"])
    put(width - 1, y, colours["outline"])

raw = b"".join(b"\x00" + bytes(row) for row in pixels)

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

with open(target, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
