import csv
import struct
import sys
import zlib

import numpy

# USAGE
# python3 scripts/drop_map.py VDD.voltage.csv VSS.voltage.csv OUT.png
# The sign-off ir group's voltage lists, one per rail; each rail's map shows
# the drop against its supply, on a 1 um grid, white to dark red at its worst
# (square-root scale). A macro's current lands on one node, which is widened
# to 3 um so that it shows.
SCALE = 4
WIDTH_UM = 191
HEIGHT_UM = 147


def drop_grid(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"drop_map: {path} holds no voltages")
    volts = numpy.array([float(row["Voltage"]) for row in rows])
    x = numpy.array([float(row["X location"]) for row in rows])
    y = numpy.array([float(row["Y location"]) for row in rows])
    supply = volts.max() if volts.max() > 0.1 else volts.min()
    drop = numpy.abs(volts - supply)
    grid = numpy.zeros((HEIGHT_UM, WIDTH_UM))
    columns = numpy.clip(x.astype(int), 0, WIDTH_UM - 1)
    lines = numpy.clip((HEIGHT_UM - 1 - y).astype(int), 0, HEIGHT_UM - 1)
    numpy.maximum.at(grid, (lines, columns), drop)
    for instance, line, column, value in zip((row["Instance"] for row in rows), lines, columns, drop):
        if "u_macro" in instance:
            block = grid[max(line - 1, 0):line + 2, max(column - 1, 0):column + 2]
            numpy.maximum(block, value, out=block)
    return grid, drop.max(), supply


def colours(grid, worst):
    share = numpy.sqrt(grid / worst) if worst > 0 else grid
    red = 255 - 120 * share
    green = 255 * (1 - share)
    blue = 255 * (1 - share)
    return numpy.stack([red, green, blue], axis=-1).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


panels = []
for path in sys.argv[1:3]:
    grid, worst, supply = drop_grid(path)
    print(f"drop_map: {path}: worst drop {worst * 1000:.2f} mV against {supply:.2f} V")
    panels.append(colours(grid, worst))
    panels.append(numpy.full((HEIGHT_UM, 4, 3), 128, dtype=numpy.uint8))
image = numpy.concatenate(panels[:-1], axis=1)
image = image.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
write_png(sys.argv[3], image)
print(f"drop_map: {sys.argv[3]}")
