import collections
import csv
import os
import re
import sys

import odb

HEADER = [
    "Node0 Layer", "Node0 X location", "Node0 Y location",
    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current",
]
TILE_UM = 20.0


def fail(message):
    print(f"check_em: FAIL, {message}")
    sys.exit(1)


def current_limits(path):
    limits = {}
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if layer is None and len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer is not None and words == ["END", layer]:
                layer = None
            elif layer is not None and words[0] == "DCCURRENTDENSITY":
                found = re.fullmatch(r"DCCURRENTDENSITY AVERAGE (\S+) ;", " ".join(words))
                if not found:
                    fail(f"{path} line {number}: DCCURRENTDENSITY in a form not read here")
                limits[layer] = float(found.group(1))
    return limits


ir_folder = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/tipton_rdd/ir"
database = sys.argv[2] if len(sys.argv) > 2 else "build/flow/results/final.odb"
tech_lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

if not os.path.isfile(tech_lef):
    fail(f"no technology LEF at {tech_lef}")
limits = current_limits(tech_lef)
if not os.path.isfile(database):
    fail(f"no database at {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
tile = round(TILE_UM * dbu)

supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
if not supplies:
    fail(f"{database} has no supply nets")

# shapes of one supply net
# The solver's nodes lie on wires, via pads and the pins of macros and cells, and it threads
# rail current through the nodes of cell pins that overlap a rail. So the metal under a node
# is the widest grid shape that holds it (by its smaller side), else one that the segment
# touches, and a cell pin only where the segment touches no grid shape. A segment is judged
# by the narrower of its two nodes.
def net_shapes(net):
    metal = collections.defaultdict(list)
    pins = collections.defaultdict(list)
    vias = collections.defaultdict(list)

    def add(table, key, box):
        for column in range(box[0] // tile, box[2] // tile + 1):
            for row in range(box[1] // tile, box[3] // tile + 1):
                table[(key, column, row)].append(box)

    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                add(metal, box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            cuts = collections.Counter()
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                if layer.getType() == "CUT":
                    cuts[layer.getName()] += 1
                else:
                    add(metal, layer.getName(), (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax()))
            for cut, count in cuts.items():
                add(vias, cut, (box.xMin(), box.yMin(), box.xMax(), box.yMax(), count))

    for iterm in net.getITerms():
        table = metal if iterm.getInst().getMaster().isBlock() else pins
        transform = iterm.getInst().getTransform()
        for pin in iterm.getMTerm().getMPins():
            for shape in pin.getGeometry():
                layer = shape.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                low = odb.Point(shape.xMin(), shape.yMin())
                high = odb.Point(shape.xMax(), shape.yMax())
                transform.apply(low)
                transform.apply(high)
                add(table, layer.getName(), (min(low.x(), high.x()), min(low.y(), high.y()),
                                             max(low.x(), high.x()), max(low.y(), high.y())))
    return metal, pins, vias


# The solver puts a via's nodes on each layer's own grid, which can lie just outside the via, so
# a via is the one that the box between its two nodes touches.
def touching(table, key, area):
    found = {}
    for column in range(area[0] // tile, area[2] // tile + 1):
        for row in range(area[1] // tile, area[3] // tile + 1):
            for box in table.get((key, column, row), []):
                if box[0] <= area[2] and area[0] <= box[2] and box[1] <= area[3] and area[1] <= box[3]:
                    found[box] = True
    return list(found)


worst = {}
rows = 0
for net in sorted(supplies, key=lambda net: net.getName()):
    path = os.path.join(ir_folder, f"{net.getName()}.current.csv")
    if not os.path.isfile(path):
        fail(f"no current file {path} for {net.getName()}")
    metal, pins, vias = net_shapes(net)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            fail(f"{path}: header is not {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                lower, upper = row[0], row[3]
                x0, y0, x1, y1 = (round(float(row[index]) * dbu) for index in (1, 2, 4, 5))
                milliamps = abs(float(row[6])) * 1e3
                if len(row) != 7:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {number} not read: {','.join(row)}")
            rows += 1

            if lower == upper:
                if lower not in limits:
                    fail(f"{path} line {number}: no current limit for {lower}")
                area = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                widths = []
                for x, y in ((x0, y0), (x1, y1)):
                    found = (touching(metal, lower, (x, y, x, y)) or touching(metal, lower, area)
                             or touching(pins, lower, (x, y, x, y)))
                    if not found:
                        fail(f"{path} line {number}: no {lower} shape of {net.getName()} at {x / dbu:.3f} {y / dbu:.3f}")
                    widths.append(max(min(box[2] - box[0], box[3] - box[1]) for box in found))
                width = min(widths) / dbu
                key = (net.getName(), lower)
                capacity = limits[lower] * width
                detail = f"{milliamps:.4f} mA in {width:.2f} um"
                x, y = x0, y0
            else:
                below = tech.findLayer(lower)
                cut = below.getUpperLayer() if below else None
                if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != upper:
                    fail(f"{path} line {number}: no cut layer joins {lower} and {upper}")
                cut = cut.getName()
                if cut not in limits:
                    fail(f"{path} line {number}: no current limit for {cut}")
                found = touching(vias, cut, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                if not found:
                    fail(f"{path} line {number}: no {cut} via of {net.getName()} between its nodes")
                cuts = min(box[4] for box in found)
                key = (net.getName(), cut)
                capacity = limits[cut] * cuts
                detail = f"{milliamps:.4f} mA in {cuts} cuts"
                x, y = x1, y1

            ratio = milliamps / capacity
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, detail, x / dbu, y / dbu)

if not rows:
    fail(f"no currents in {ir_folder}")

order = {layer.getName(): layer.getNumber() for layer in tech.getLayers()}
for (net, layer), (ratio, detail, x, y) in sorted(worst.items(), key=lambda item: (item[0][0], order[item[0][1]])):
    print(f"  {net:4} {layer:10} {ratio:6.3f} of limit, {detail} at {x:.2f} {y:.2f}")

(net, layer), (ratio, detail, x, y) = max(worst.items(), key=lambda item: item[1][0])
verdict = "PASS" if ratio <= 1.0 else "FAIL"
print(f"check_em: {verdict}, {rows} segments and vias of {len(supplies)} supply nets, worst {ratio:.3f} "
      f"of the DC limit on {net} {layer} ({detail} at {x:.2f} {y:.2f})")
sys.exit(0 if ratio <= 1.0 else 1)
