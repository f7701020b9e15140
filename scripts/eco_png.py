#!/usr/bin/env python3
# usage: eco_png.py BEFORE.def AFTER.def ECO_CELLS.txt LEF... OUT.png
# Draws the area of the ECO from the two DEF files: standard cells in grey, the cells that
# the ECO removed as magenta outlines, its cone cells in red, its registers in orange, its
# taps and repair buffers in blue, and the wiring of its new nets in green.

import re
import sys

from congestion_png import Image

SCALE = 0.5
MARGIN = 20.0
GREY = (200, 200, 200)
MAGENTA = (210, 0, 210)
RED = (220, 30, 30)
ORANGE = (240, 150, 0)
BLUE = (40, 80, 220)
GREEN = (0, 150, 60)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    cells = {}
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         text[start:text.index("END COMPONENTS", start)]):
        cells[name] = (master, int(x) / units, int(y) / units)
    wires = {}
    start = text.index("\nNETS ")
    for entry in text[start:text.index("\nEND NETS", start)].split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        segments = []
        for x1, y1, x2, y2 in re.findall(r"\( (\d+) (\d+)(?: \d+)? \) \( (\d+|\*) (\d+|\*)(?: \d+)? \)", entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            segments.append((int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
        wires[match.group(1)] = segments
    return cells, wires


def main():
    before_path, after_path, list_path = sys.argv[1:4]
    lef_paths, out_path = sys.argv[4:-1], sys.argv[-1]
    sizes = read_sizes(lef_paths)
    before, _ = read_def(before_path)
    after, wires = read_def(after_path)
    added = []
    removed = []
    for line in open(list_path):
        fields = line.split()
        if fields[0] == "added":
            added.append(fields[1])
        elif fields[0] == "removed":
            removed.append(fields[1])

    def box(cells, name):
        master, x, y = cells[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x, y, x + width, y + height

    boxes = [box(after, name) for name in added]
    left = min(item[0] for item in boxes) - MARGIN
    bottom = min(item[1] for item in boxes) - MARGIN
    right = max(item[2] for item in boxes) + MARGIN
    top = max(item[3] for item in boxes) + MARGIN
    image = Image(int((right - left) / SCALE), int((top - bottom) / SCALE))

    def pixels(x0, y0, x1, y1):
        return (int((x0 - left) / SCALE), int((top - y1) / SCALE),
                max(int((x1 - left) / SCALE), int((x0 - left) / SCALE) + 1),
                max(int((top - y0) / SCALE), int((top - y1) / SCALE) + 1))

    new = set(added)
    for name, (master, _, _) in after.items():
        if name not in new and not master.startswith("sg13g2_fill") and master in sizes:
            image.fill(*pixels(*box(after, name)), GREY)
    for name, segments in wires.items():
        if name.startswith("eco_"):
            for x0, y0, x1, y1 in segments:
                image.fill(*pixels(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), GREEN)
    for name in added:
        master = after[name][0]
        colour = ORANGE if master.startswith("sg13g2_sdf") else RED if name.startswith("eco_cell") else BLUE
        image.fill(*pixels(*box(after, name)), colour)
    for name in removed:
        image.frame(*pixels(*box(before, name)), MAGENTA)
    image.write(out_path)
    print(f"eco_png: {len(added)} new and {len(removed)} removed cells in {right - left:.0f} x {top - bottom:.0f} um")


if __name__ == "__main__":
    main()
