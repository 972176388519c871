#!/usr/bin/env python3
# Spare cell picture
#
# Usage: spare_picture.py DEF PATCH_TCL PICTURE LEF...
#
# Draws the die with the cell density in grey, the macros in red, every
# spare cell in blue and the spares that the patch uses in yellow.

import re
import struct
import sys
import zlib

import numpy

SCALE = 4


def log(text):
    print("spare_picture: " + text, flush=True)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = []
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units))
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: spare_picture.py DEF PATCH_TCL PICTURE LEF...")
    def_path, patch_path, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    sizes = read_sizes(lefs)
    die, cells = read_def(def_path)
    used = set(re.findall(r"^  \{(spare_\S+)", open(patch_path).read(), re.M)) if patch_path != "-" else set()
    width = int(round(die[2] * SCALE))
    height = int(round(die[3] * SCALE))
    density = numpy.zeros((height, width))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    marks = []
    missing = set()
    for name, master, x, y in cells:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        x0, y0 = int(x * SCALE), int(y * SCALE)
        x1, y1 = int((x + cell_width) * SCALE) + 1, int((y + cell_height) * SCALE) + 1
        if master.startswith("fakeram"):
            image[y0:y1, x0:x1] = (110, 20, 20)
            image[y0:y1, [x0, x1 - 1]] = (220, 80, 80)
            image[[y0, y1 - 1], x0:x1] = (220, 80, 80)
            continue
        if name.startswith("spare_"):
            marks.append((x0, y0, x1, y1, name in used))
            continue
        density[y0:y1, x0:x1] += 1.0
    if missing:
        raise SystemExit("spare_picture: no LEF size for %s" % " ".join(sorted(missing)[:5]))
    shade = numpy.clip(density / max(density.max(), 1.0), 0.0, 1.0) * 150
    free = image.sum(axis=2) == 0
    for channel in range(3):
        image[..., channel][free] = shade[free].astype(numpy.uint8)
    for x0, y0, x1, y1, taken in sorted(marks, key=lambda mark: mark[4]):
        colour = (255, 220, 0) if taken else (60, 140, 255)
        image[max(y0 - 1, 0):y1 + 1, max(x0 - 1, 0):x1 + 1] = colour
    image[[0, height - 1], :] = (200, 200, 200)
    image[:, [0, width - 1]] = (200, 200, 200)
    write_png(picture, image)
    log("%s: %d spare cells marked, %d of them used, %d x %d pixels" % (
        picture, len(marks), sum(1 for mark in marks if mark[4]), width, height))


if __name__ == "__main__":
    main()
