# Layout picture
import struct
import sys
import zlib

import numpy

dump_file = sys.argv[1]
picture = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 500

# colors by register name, first match wins; unnamed gates are grey
UNITS = [
    ("u_ingest", (44, 160, 44)),
    ("u_update.u_lane", (31, 119, 180)),
    ("u_update.u_scheduler", (23, 190, 207)),
    ("u_update.u_crossbar", (255, 127, 14)),
    ("u_update.u_bank", (255, 127, 14)),
    ("u_eval", (214, 39, 40)),
    ("u_error_chain", (148, 103, 189)),
    ("u_regs", (227, 119, 194)),
    ("u_bridge", (227, 119, 194)),
    ("u_weight_store", (227, 119, 194)),
    ("u_clear", (227, 119, 194)),
]
GATE = (110, 110, 110)
MACRO = (70, 70, 90)
PIN = (255, 215, 0)

# read the dump
print(f"layout_picture: reading {dump_file}")
records = []
with open(dump_file) as stream:
    for line in stream:
        fields = line.split()
        if fields[0] == "die":
            die = list(map(float, fields[1:5]))
        else:
            records.append((fields[0], fields[1].replace("\\", ""), list(map(float, fields[2:6]))))

scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def paint(box, color, grow=0):
    x0 = max(int((box[0] - die[0]) * scale) - grow, 0)
    x1 = min(max(int((box[2] - die[0]) * scale), x0 + 1) + grow, width)
    y0 = max(int((die[3] - box[3]) * scale) - grow, 0)
    y1 = min(max(int((die[3] - box[1]) * scale), y0 + 1) + grow, height)
    image[y0:y1, x0:x1] = color


def color_of(name):
    for prefix, color in UNITS:
        if name.startswith(prefix):
            return color
    return GATE


# paint macros, gates, registers, then pins
for kind, name, box in records:
    if kind == "macro":
        paint(box, MACRO)
for kind, name, box in records:
    if kind == "cell" and color_of(name) == GATE:
        paint(box, GATE)
for kind, name, box in records:
    if kind == "cell" and color_of(name) != GATE:
        paint(box, color_of(name))
for kind, name, box in records:
    if kind == "pin":
        paint(box, PIN, grow=1)

# write the PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
chunks = [
    (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
    (b"IDAT", zlib.compress(rows, 9)),
    (b"IEND", b""),
]
with open(picture, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    for tag, data in chunks:
        stream.write(struct.pack(">I", len(data)) + tag + data)
        stream.write(struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))
print(f"layout_picture: wrote {picture} ({width} x {height})")
