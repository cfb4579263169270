# ============================================================================
# congestion_picture.py  PNG map of global-route overflow
# ============================================================================
#
# Usage: python3 flow/scripts/congestion_picture.py PNG OUTLINES ROUTES [BIN_UM]
#
# OUTLINES holds the die as its first line and one macro a line after it,
# each as x0 y0 x1 y1 in um, a macro followed by the routing layers that its
# obstructions block (flow/tcl/route_outlines.tcl). ROUTES is FastRoute's
# congestion report, or for CUGR, which writes none, the routes written by
# write_global_route_segments (a name ending in .segments). From the routes
# the map counts each wire that enters a routing cell lying wholly inside a
# macro on a layer the macro blocks, which is where CUGR's overflow sits
# when access points fall inside a macro.
import math
import re
import struct
import sys
import zlib

import numpy as np

png_path = sys.argv[1]
outline_path = sys.argv[2]
routes_path = sys.argv[3]
bin_um = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0

lines = [line.split() for line in open(outline_path).read().splitlines() if line.strip()]
if not lines or len(lines[0]) < 4:
    sys.exit(f"congestion_picture: no die outline in {outline_path}")
die = list(map(float, lines[0][:4]))
boxes = [list(map(float, fields[:4])) for fields in lines[1:]]
blocked_layers = [set(fields[4:]) for fields in lines[1:]]
columns = int(np.ceil((die[2] - die[0]) / bin_um))
rows = int(np.ceil((die[3] - die[1]) / bin_um))
overflow = np.zeros((rows, columns))


def count_at(x, y):
    column = min(columns - 1, max(0, int(x / bin_um)))
    row = min(rows - 1, max(0, int(y / bin_um)))
    overflow[row, column] += 1


def report_cells(path):
    text = open(path).read()
    found = re.findall(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", text)
    if text.count("violation type") != len(found):
        sys.exit(f"congestion_picture: {text.count('violation type')} entries but {len(found)} boxes read in {path}")
    for x0, y0, x1, y1 in found:
        count_at((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
    return len(found)


def read_segments(path):
    segments = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) == 6:
            try:
                segments.append((int(fields[0]), int(fields[1]), fields[2], int(fields[3]), int(fields[4]), fields[5]))
            except ValueError:
                sys.exit(f"congestion_picture: line {number} of {path} is not a segment: {line.strip()}")
        elif len(fields) != 1:
            sys.exit(f"congestion_picture: line {number} of {path} is not a net, a bracket or a segment: {line.strip()}")
    if not segments:
        sys.exit(f"congestion_picture: no segments in {path}")
    return segments


# Segment ends sit at cell centres, so the cell pitch is the greatest common
# divisor of their spacings and the first centre lies half a pitch in
def blocked_entries(path):
    segments = read_segments(path)
    values = sorted({value for s in segments for value in (s[0], s[1], s[3], s[4])})
    pitch = 0
    for low, high in zip(values, values[1:]):
        pitch = math.gcd(pitch, high - low)
    if pitch == 0 or 2 * (values[0] % pitch) != pitch:
        sys.exit(f"congestion_picture: segment ends in {path} are not on a cell grid")
    dbu = float(lines[0][4]) if len(lines[0]) > 4 else 1000.0
    cell = pitch / dbu

    # Cells wholly inside a macro, by layer
    grid_columns = int(np.ceil((die[2] - die[0]) / cell))
    grid_rows = int(np.ceil((die[3] - die[1]) / cell))
    inside = {}
    for box, layers in zip(boxes, blocked_layers):
        i0, i1 = int(np.ceil(box[0] / cell - 1e-6)), int(np.floor(box[2] / cell + 1e-6))
        j0, j1 = int(np.ceil(box[1] / cell - 1e-6)), int(np.floor(box[3] / cell + 1e-6))
        for layer in layers:
            inside.setdefault(layer, np.zeros((grid_rows, grid_columns), dtype=bool))[j0:j1, i0:i1] = True

    def blocked(layer, i, j):
        return layer in inside and 0 <= j < grid_rows and 0 <= i < grid_columns and inside[layer][j, i]

    found = 0
    for x1, y1, layer, x2, y2, layer2 in segments:
        if layer != layer2:
            continue
        i1, j1, i2, j2 = x1 // pitch, y1 // pitch, x2 // pitch, y2 // pitch
        cells = [(i, j1) for i in range(min(i1, i2), max(i1, i2) + 1)] if j1 == j2 else \
                [(i1, j) for j in range(min(j1, j2), max(j1, j2) + 1)]
        for (ia, ja), (ib, jb) in zip(cells, cells[1:]):
            for i, j in ((ia, ja), (ib, jb)):
                if blocked(layer, i, j):
                    count_at((i + 0.5) * cell, (j + 0.5) * cell)
                    found += 1
                    break
    return found


if routes_path.endswith(".segments"):
    found = blocked_entries(routes_path)
    what = "wires into blocked cells"
else:
    found = report_cells(routes_path)
    what = "overflowing cells"

# White ground, macros in grey, overflow from yellow to red. Each hot bin is
# drawn with its eight neighbours, or a lone cell on a macro edge would be
# hidden by the outline.
image = np.full((rows, columns, 3), 255, dtype=np.uint8)
for x0, y0, x1, y1 in boxes:
    c0, c1 = int(x0 / bin_um), int(np.ceil(x1 / bin_um))
    r0, r1 = int(y0 / bin_um), int(np.ceil(y1 / bin_um))
    image[r0:r1, c0:c1] = (200, 200, 200)
    image[r0:r1, [c0, max(c0, c1 - 1)]] = (90, 90, 90)
    image[[r0, max(r0, r1 - 1)], c0:c1] = (90, 90, 90)
if overflow.max() > 0:
    shown = overflow.copy()
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            shown = np.maximum(shown, np.roll(np.roll(overflow, dr, axis=0), dc, axis=1))
    scale = np.clip(shown / np.percentile(overflow[overflow > 0], 95), 0.0, 1.0)
    hot = shown > 0
    image[hot, 0] = 255
    image[hot, 1] = (220 * (1.0 - scale[hot])).astype(np.uint8)
    image[hot, 2] = 0
image = image[::-1]


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(rows))
with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"congestion_picture: {found} {what}, {columns} x {rows} bins of {bin_um} um")
