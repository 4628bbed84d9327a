#!/usr/bin/env python3
"""Draw a placed DEF as a small PNG, with cells coloured by unit."""
import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import lef_sizes, read_def  # noqa: E402

UNITS = [
    ("u_qr.u_rotate_0", (230, 120, 40)),
    ("u_qr.g_rotate_1", (240, 180, 60)),
    ("u_qr.u_boundary", (200, 60, 60)),
    ("u_qr", (240, 150, 150)),
    ("u_err_basis", (80, 170, 80)),
    ("u_capture", (70, 140, 210)),
    ("u_back_sub", (150, 90, 190)),
    ("u_apb", (120, 200, 200)),
    ("u_seq", (120, 200, 200)),
]
OTHER = (175, 175, 175)
MACRO = (40, 50, 110)
TAP = (215, 215, 215)
STRIPE = (235, 235, 250)
FENCE = (220, 0, 0)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            out.write(struct.pack(">I", len(data)) + kind + data)
            out.write(struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))


def main():
    def_file = os.environ.get("DEF") or sys.argv[1]
    image = os.environ.get("IMAGE") or sys.argv[2]
    scale = float(os.environ.get("PIXELS_PER_UM", "3"))
    sizes = lef_sizes()
    design = read_def(def_file)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width = int((die_x1 - die_x0) * scale) + 1
    height = int((die_y1 - die_y0) * scale) + 1
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def fill(x0, y0, x1, y1, colour):
        left, right = int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + 1)
        top, bottom = height - max(int(y1 * scale), int(y0 * scale) + 1), height - int(y0 * scale)
        pixels[max(top, 0):bottom, max(left, 0):right] = colour

    # M7 RESERVATION
    for x0, y0, x1, y1 in design["m7_blockages"]:
        fill(x0, y0, x1, y1, STRIPE)

    # CELLS
    for cell in design["components"]:
        if cell["x"] is None or cell["master"] not in sizes:
            continue
        cell_width, cell_height = sizes[cell["master"]]
        if cell["master"].startswith("fake"):
            colour = MACRO
        elif cell["master"].startswith("TAPCELL"):
            colour = TAP
        else:
            colour = next((colour for prefix, colour in UNITS if cell["name"].startswith(prefix + ".")), OTHER)
        fill(cell["x"], cell["y"], cell["x"] + cell_width, cell["y"] + cell_height, colour)

    # FENCE
    for x0, y0, x1, y1 in design.get("regions", []):
        fill(x0, y0, x1, y0 + 0.4, FENCE)
        fill(x0, y1 - 0.4, x1, y1, FENCE)
        fill(x0, y0, x0 + 0.4, y1, FENCE)
        fill(x1 - 0.4, y0, x1, y1, FENCE)

    write_png(image, pixels)
    print("wrote %s (%d x %d)" % (image, width, height))


if __name__ == "__main__":
    main()
