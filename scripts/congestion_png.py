import csv
import struct
import sys
import zlib

# two pixels to each 7.2 um routing cell
MICRONS_PER_PIXEL = 3.6
LEGEND_HEIGHT = 40

BACKGROUND = (24, 24, 32)
OUTLINE = (255, 255, 255)
MACRO = (96, 96, 96)
TEXT = (230, 230, 230)

# colour ramp in percent of capacity
RAMP = [
    (0, (40, 40, 90)),
    (25, (0, 110, 220)),
    (50, (0, 190, 110)),
    (75, (240, 220, 0)),
    (100, (240, 40, 0)),
]
OVERFLOW = (255, 0, 255)

# 3 by 5 digits for the legend
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "5": ["111", "100", "111", "001", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "%": ["101", "001", "010", "100", "101"],
    ">": ["100", "010", "001", "010", "100"],
}


def colour(value):
    if value > 100:
        return OVERFLOW
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = (max(value, low) - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def read_gcells(path):
    gcells = []
    with open(path, newline="") as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header is None or [name.strip() for name in header[:4]] != ["x0", "y0", "x1", "y1"]:
            sys.exit(f"congestion: {path} has no x0,y0,x1,y1 header")
        for number, row in enumerate(rows, start=2):
            try:
                gcells.append(tuple(float(field) for field in row[:5]))
            except ValueError:
                sys.exit(f"congestion: {path} line {number} does not parse: {row}")
            if len(row) < 5:
                sys.exit(f"congestion: {path} line {number} has {len(row)} fields")
    if not gcells:
        sys.exit(f"congestion: {path} holds no routing cells")
    return gcells


def read_outlines(path):
    die = None
    macros = []
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ("die", "macro"):
                sys.exit(f"congestion: {path} line {number} does not parse: {line.strip()}")
            box = tuple(float(field) for field in fields[2:])
            if fields[0] == "die":
                die = box
            else:
                macros.append(box)
    if die is None:
        sys.exit(f"congestion: {path} gives no die area")
    return die, macros


class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def fill(self, left, top, right, bottom, rgb):
        left, right = max(left, 0), min(right, self.width)
        top, bottom = max(top, 0), min(bottom, self.height)
        if left >= right:
            return
        for row in range(top, bottom):
            self.pixels[row][3 * left:3 * right] = bytes(rgb) * (right - left)

    def frame(self, left, top, right, bottom, rgb):
        self.fill(left, top, right, top + 1, rgb)
        self.fill(left, bottom - 1, right, bottom, rgb)
        self.fill(left, top, left + 1, bottom, rgb)
        self.fill(right - 1, top, right, bottom, rgb)

    def text(self, left, top, string, size, rgb):
        for glyph in string:
            for row, bits in enumerate(GLYPHS[glyph]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        x = left + column * size
                        y = top + row * size
                        self.fill(x, y, x + size, y + size, rgb)
            left += 4 * size

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n")
            file.write(chunk(b"IHDR", header))
            file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_png.py CONGESTION_CSV OUTLINES PNG")
    gcells = read_gcells(sys.argv[1])
    die, macros = read_outlines(sys.argv[2])

    def x_pixel(x):
        return round((x - die[0]) / MICRONS_PER_PIXEL)

    def y_pixel(y):
        return round((die[3] - y) / MICRONS_PER_PIXEL)

    width = x_pixel(die[2])
    height = y_pixel(die[1])
    image = Image(width, height + LEGEND_HEIGHT)

    # routing cells, then macros and the die outline
    # The macros block Metal2 to Metal4, so the cells over them read full and are painted over
    # in grey to leave the channels readable.
    for x0, y0, x1, y1, value in gcells:
        image.fill(x_pixel(x0), y_pixel(y1), x_pixel(x1), y_pixel(y0), colour(value))
    for x0, y0, x1, y1 in macros:
        image.fill(x_pixel(x0), y_pixel(y1), x_pixel(x1), y_pixel(y0), MACRO)
        image.frame(x_pixel(x0), y_pixel(y1), x_pixel(x1), y_pixel(y0), OUTLINE)
    image.frame(0, 0, width, height, OUTLINE)

    # legend from 0 to 100 percent, then the overflow colour
    bar_left = 10
    bar_width = min(400, width - 100)
    bar_top = height + 8
    for offset in range(bar_width):
        rgb = colour(100 * offset / (bar_width - 1))
        image.fill(bar_left + offset, bar_top, bar_left + offset + 1, bar_top + 12, rgb)
    for percent in (0, 25, 50, 75, 100):
        x = bar_left + round(percent / 100 * (bar_width - 1))
        image.fill(x, bar_top + 12, x + 1, bar_top + 16, TEXT)
        label = str(percent)
        image.text(x - len(label) * 4 + 1, bar_top + 19, label, 2, TEXT)
    image.text(bar_left + bar_width + 12, bar_top + 19, "%", 2, TEXT)
    overflow_left = bar_left + bar_width + 40
    image.fill(overflow_left, bar_top, overflow_left + 24, bar_top + 12, OVERFLOW)
    image.text(overflow_left - 2, bar_top + 19, ">100", 2, TEXT)

    image.write(sys.argv[3])
    overflowing = sum(1 for gcell in gcells if gcell[4] > 100)
    peak = max(gcell[4] for gcell in gcells)
    print(f"congestion: {len(gcells)} routing cells, peak {peak:.0f}%, {overflowing} over 100%")


if __name__ == "__main__":
    main()
