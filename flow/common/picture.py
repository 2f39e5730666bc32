import struct
import sys
import zlib

shapes_file, png_file, height = sys.argv[1], sys.argv[2], int(sys.argv[3])

# colours by kind, drawn in this order
colours = {
    "die": (255, 255, 255),
    "core": (236, 236, 236),
    "cell": (120, 160, 210),
    "slvt": (230, 140, 60),
    "flop": (40, 70, 140),
    "macro": (90, 90, 90),
    "pin": (200, 30, 30),
}
shapes = {kind: [] for kind in colours}
with open(shapes_file) as lines:
    for line in lines:
        kind, *box = line.split()
        shapes[kind].append([float(value) for value in box])

die = shapes["die"][0]
scale = (height - 1) / (die[3] - die[1])
width = max(8, int((die[2] - die[0]) * scale) + 1)
pixels = [bytearray(width * 3) for _ in range(height)]


def fill(box, colour, grow=0):
    x0 = int((box[0] - die[0]) * scale) - grow
    x1 = max(x0, int((box[2] - die[0]) * scale)) + grow
    y0 = int((box[1] - die[1]) * scale) - grow
    y1 = max(y0, int((box[3] - die[1]) * scale)) + grow
    for y in range(max(0, y0), min(height, y1 + 1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1 + 1)):
            row[3 * x:3 * x + 3] = bytes(colour)


for kind, colour in colours.items():
    for box in shapes[kind]:
        fill(box, colour, 1 if kind == "pin" else 0)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"tEXt", b"Software\x00flow/common/picture.py"))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
