# ============================================================================
# congestion_picture.py  PNG map of global-route overflow
# ============================================================================
#
# Usage: python3 flow/scripts/congestion_picture.py PNG OUTLINES REPORT [BIN_UM]
#
# OUTLINES holds the die as its first line and one macro a line after it,
# each as x0 y0 x1 y1 in um (written by flow/tcl/global_route.tcl). REPORT is
# the global router's congestion report.

import re
import struct
import sys
import zlib

import numpy as np

png_path = sys.argv[1]
outline_path = sys.argv[2]
report_path = sys.argv[3]
bin_um = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0

boxes = [list(map(float, line.split())) for line in open(outline_path).read().splitlines() if line.strip()]
if not boxes or len(boxes[0]) != 4:
    sys.exit(f"congestion_picture: no die outline in {outline_path}")
die = boxes[0]
columns = int(np.ceil((die[2] - die[0]) / bin_um))
rows = int(np.ceil((die[3] - die[1]) / bin_um))

# Overflowing global-route cells, counted into bins
text = open(report_path).read()
found = re.findall(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", text)
if text.count("violation type") != len(found):
    sys.exit(f"congestion_picture: {text.count('violation type')} entries but {len(found)} boxes read in {report_path}")
overflow = np.zeros((rows, columns))
for x0, y0, x1, y1 in found:
    column = min(columns - 1, max(0, int((float(x0) + float(x1)) / 2 / bin_um)))
    row = min(rows - 1, max(0, int((float(y0) + float(y1)) / 2 / bin_um)))
    overflow[row, column] += 1

# White ground, macros in grey, overflow from yellow to red
image = np.full((rows, columns, 3), 255, dtype=np.uint8)
for x0, y0, x1, y1 in boxes[1:]:
    c0, c1 = int(x0 / bin_um), int(np.ceil(x1 / bin_um))
    r0, r1 = int(y0 / bin_um), int(np.ceil(y1 / bin_um))
    image[r0:r1, c0:c1] = (200, 200, 200)
    image[r0:r1, [c0, max(c0, c1 - 1)]] = (90, 90, 90)
    image[[r0, max(r0, r1 - 1)], c0:c1] = (90, 90, 90)
if overflow.max() > 0:
    scale = np.clip(overflow / np.percentile(overflow[overflow > 0], 95), 0.0, 1.0)
    hot = overflow > 0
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
print(f"congestion_picture: {len(found)} overflowing cells, {columns} x {rows} bins of {bin_um} um")
