# ============================================================================
# ir_picture.py  PNG heat map of a level's IR drop
# ============================================================================
#
# Usage: python3 flow/checks/ir_picture.py PNG SUPPLY_V LIMIT_PCT POWER_MW DIE_X DIE_Y OUTLINES VDD_FILE VSS_FILE

import struct
import sys
import zlib

import numpy as np

png_path = sys.argv[1]
supply = float(sys.argv[2])
limit_pct = float(sys.argv[3])
power_mw = float(sys.argv[4])
die_x = float(sys.argv[5])
die_y = float(sys.argv[6])
outline_path = sys.argv[7]
map_paths = sys.argv[8:10]

# Raster step in um: a heat map's own bin, or for cell voltages about 130
# steps along the longer side, so that each step holds a few rows of cells
first = open(map_paths[0]).read().splitlines()[:2]
if first[0].startswith("Instance"):
    step = max(die_x, die_y) / 130.0
else:
    x0, y0, x1 = map(float, first[1].split(",")[:3])
    step = x1 - x0
columns = int(np.ceil(die_x / step))
rows = int(np.ceil(die_y / step))


# Drop in mV on the raster, the worst value in each step; NaN where empty
def read_map(path, net):
    grid = np.full((rows, columns), np.nan)
    lines = open(path).read().splitlines()
    header = lines[0]
    table = np.array([line.split(",") for line in lines[1:]])
    if header.startswith("Instance"):
        x = table[:, 3].astype(float)
        y = table[:, 4].astype(float)
        volts = table[:, 5].astype(float)
        drop = 1000.0 * (supply - volts if net == "VDD" else volts)
        column = np.clip((x / step).astype(int), 0, columns - 1)
        row = np.clip((y / step).astype(int), 0, rows - 1)
        flat = np.full(rows * columns, -np.inf)
        np.maximum.at(flat, row * columns + column, drop)
        flat[np.isinf(flat)] = np.nan
        grid = flat.reshape(rows, columns)
    else:
        # The dump picks its unit from the values
        unit = header.split("(")[-1].rstrip(")")
        scale = {"uV": 1e-3, "mV": 1.0, "V": 1000.0}[unit]
        for x0, y0, x1, y1, value in table.astype(float) * [1, 1, 1, 1, scale]:
            c0, c1 = int(x0 / step), max(int(x0 / step) + 1, int(x1 / step))
            r0, r1 = int(y0 / step), max(int(y0 / step) + 1, int(y1 / step))
            grid[r0:r1, c0:c1] = np.fmax(grid[r0:r1, c0:c1], value)
    return grid


grids = [read_map(path, net) for path, net in zip(map_paths, ("VDD", "VSS"))]
scale_mv = max(np.nanmax(grid) for grid in grids)

# ============================================================================
# Colours
# ============================================================================

anchors = np.array([[0.00, 30, 20, 90],
                    [0.25, 40, 110, 220],
                    [0.50, 30, 190, 150],
                    [0.75, 245, 200, 40],
                    [1.00, 190, 20, 20]])
empty = np.array([60, 60, 60])


def colour(values):
    scaled = np.clip(values / scale_mv, 0.0, 1.0)
    rgb = np.stack([np.interp(scaled, anchors[:, 0], anchors[:, k]) for k in (1, 2, 3)], axis=-1)
    rgb[np.isnan(values)] = empty
    return rgb.astype(np.uint8)


# 5x7 glyphs, a row of five pixels a word
glyphs = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def draw_text(image, text, x, y, scale=2):
    for index, char in enumerate(text):
        for row, bits in enumerate(glyphs[char].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    left = x + (index * 6 + column) * scale
                    image[y + row * scale:y + (row + 1) * scale, left:left + scale] = 255


# ============================================================================
# Layout
# ============================================================================

# Panels side by side for a square die, one above the other for a wide one
side_by_side = die_x < 1.5 * die_y
zoom = max(1, int((300 if side_by_side else 600) / columns))
outlines = [list(map(float, line.split(","))) for line in open(outline_path).read().splitlines() if line]
margin = 24
caption_height = 22
bar_width = 16
label_width = 150
panel_width = columns * zoom
panel_height = rows * zoom
if side_by_side:
    corners = [(margin, margin), (2 * margin + panel_width, margin)]
    height = 2 * margin + panel_height
    bar_left = 3 * margin + 2 * panel_width
else:
    corners = [(margin, margin), (margin, 2 * margin + panel_height)]
    height = 3 * margin + 2 * panel_height
    bar_left = 2 * margin + panel_width
width = bar_left + bar_width + label_width
height += caption_height
image = np.zeros((height, width, 3), dtype=np.uint8)
image[:] = 25

for (left_edge, top_edge), grid, net in zip(corners, grids, ("VDD", "VSS")):
    panel = np.repeat(np.repeat(colour(grid)[::-1], zoom, axis=0), zoom, axis=1)
    image[top_edge:top_edge + panel_height, left_edge:left_edge + panel_width] = panel
    for x0, y0, x1, y1 in outlines:
        left, right = left_edge + int(x0 / step * zoom), left_edge + int(x1 / step * zoom)
        upper = top_edge + panel_height - int(y1 / step * zoom)
        lower = top_edge + panel_height - int(y0 / step * zoom) - 1
        image[upper:lower + 1, [left, right - 1]] = 255
        image[[upper, lower], left:right] = 255
    draw_text(image, net, left_edge, top_edge - 18)

# Colour bar from 0 to the worst drop of either net
bar_top = margin
bar_height = height - caption_height - 2 * margin
ramp = np.linspace(scale_mv, 0.0, bar_height)[:, None].repeat(bar_width, axis=1)
image[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = colour(ramp)
draw_text(image, "%.2f mV" % scale_mv, bar_left + bar_width + 6, bar_top)
draw_text(image, "%.3f%%" % (100.0 * scale_mv / 1000.0 / supply), bar_left + bar_width + 6, bar_top + 20)
draw_text(image, "0 mV", bar_left + bar_width + 6, bar_top + bar_height - 14)

# The level's limit as a tick on the bar, when the map reaches it
limit_mv = limit_pct / 100.0 * supply * 1000.0
if limit_mv < scale_mv:
    tick = bar_top + int((1.0 - limit_mv / scale_mv) * (bar_height - 1))
    image[tick:tick + 2, bar_left - 4:bar_left + bar_width + 4] = 255
    draw_text(image, "limit %.2f%%" % limit_pct, bar_left + bar_width + 6, min(tick - 6, bar_top + bar_height - 34))

# Power and scale of the map
draw_text(image, "%.1f mW at 1.0x virus load" % power_mw, margin, height - caption_height)

# ============================================================================
# PNG
# ============================================================================


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(png_path, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n")
    channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    channel.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    channel.write(chunk(b"IEND", b""))
