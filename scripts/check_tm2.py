#!/usr/bin/env python3
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"check_tm2: FAIL, {message}")
    sys.exit(1)


def kit_layers(path):
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if name.startswith("TopMetal2.") and "/" in source:
            number, datatype = source.split("/")
            layers[name.split(".", 1)[1]] = (int(number), int(datatype))
    return layers


gds = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/final.gds"
lyp = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

if not os.path.isfile(lyp):
    fail(f"no layer properties at {lyp}")
try:
    layers = kit_layers(lyp)
except ElementTree.ParseError as error:
    fail(f"{lyp} unreadable ({error})")
if "drawing" not in layers:
    fail(f"{lyp} names no TopMetal2.drawing layer")
numbers = {number for number, _ in layers.values()}

if not os.path.isfile(gds):
    fail(f"no GDS at {gds}")
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} unreadable ({error})")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells, one expected")
top = tops[0]
if top.bbox().empty():
    fail(f"{gds} top cell {top.name} is empty")

# anything on TopMetal2, every purpose and every level of the hierarchy
drawn = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        drawn[f"{info.layer}/{info.datatype}"] = count

# TM2.bR
# Lines at least 5 um wide are kept by an opening of half that width, and every drawn edge
# that faces one closer than 5 um over a projected run of more than 50 um is a marker. Parts
# of one merged shape count too, so straps joined by a ring are held to the rule. Shielding
# stays off, because each wide edge lies on a drawn edge that would otherwise hide it.
metal = db.Region()
drawing = layout.find_layer(*layers["drawing"])
if drawing is not None:
    metal = db.Region(top.begin_shapes_rec(drawing))
    metal.merge()
half = round(WIDE_UM / 2.0 / layout.dbu)
wide = metal.sized(-half).sized(half)
markers = metal.separation_check(
    wide,
    round(SPACE_UM / layout.dbu),
    min_projection=round(RUN_UM / layout.dbu) + 1,
    shielded=False,
)
places = markers.polygons().merged()

size = top.dbbox()
summary = (
    f"{top.name} ({size.width():.2f} x {size.height():.2f} um): "
    f"{sum(drawn.values())} shapes on TopMetal2"
)
if drawn:
    summary += " (" + ", ".join(f"{count} on {layer}" for layer, count in sorted(drawn.items())) + ")"
summary += f", {places.count()} TM2.bR markers (under {SPACE_UM:g} um beside a line of {WIDE_UM:g} um or wider, run over {RUN_UM:g} um)"
boxes = sorted(polygon.bbox().to_dtype(layout.dbu) for polygon in places.each())
for box in boxes[:3]:
    summary += f", at {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f}"

if drawn or places.count():
    fail(summary)
print(f"check_tm2: PASS, {summary}")
