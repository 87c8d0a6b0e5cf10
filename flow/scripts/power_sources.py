"""Supply feed points under the bump pads"""
# Run as: openroad -python -exit flow/scripts/power_sources.py --odb TOP.odb --out sources.toml

import argparse
import sys

import odb

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POINT_STEP = 3.0
LAYER = "M9"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = [die.xMin() / unit, die.yMin() / unit, die.xMax() / unit, die.yMax() / unit]

# Collect the upright straps of each supply net on the top layer
straps = {"VDD": [], "VSS": []}
for name in straps:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"sources: no net {name}")
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != LAYER:
                continue
            box = [wire.xMin() / unit, wire.yMin() / unit, wire.xMax() / unit, wire.yMax() / unit]
            if box[3] - box[1] > box[2] - box[0]:
                straps[name].append(box)
for name, boxes in straps.items():
    if not boxes:
        sys.exit(f"sources: {name} has no {LAYER} straps")
    boxes.sort()
    print(f"sources: {name} has {len(boxes)} {LAYER} straps")


def centre(box):
    return (box[0] + box[2]) / 2


# Put a column of pads over each VDD strap and the VSS strap beside it, one column every bump pitch
# Along a column the pads alternate between the nets, so each net's bumps stand a bump pitch apart both ways.
columns = []
for vdd in straps["VDD"]:
    width = vdd[2] - vdd[0]
    neighbours = [vss for vss in straps["VSS"] if abs(centre(vss) - centre(vdd)) <= PAD_SIZE - width]
    if not neighbours:
        continue
    x = (centre(vdd) + centre(neighbours[0])) / 2
    if columns and x - columns[-1][0] < BUMP_PITCH - 1e-6:
        continue
    if x - PAD_SIZE / 2 < die_box[0] or x + PAD_SIZE / 2 > die_box[2]:
        continue
    columns.append((x, vdd, neighbours[0]))

# Feed points along every strap of the pad's own net that lies under the pad, every few microns
sources = {"VDD": [], "VSS": []}
offsets = [-PAD_SIZE / 2 + 0.5 + step * POINT_STEP for step in range(int((PAD_SIZE - 1.0) // POINT_STEP) + 1)]
pads = 0
for x, vdd, vss in columns:
    y = die_box[1] + PAD_SIZE / 2
    row = 0
    while y + PAD_SIZE / 2 <= die_box[3]:
        name = "VDD" if row % 2 == 0 else "VSS"
        under = [strap for strap in straps[name] if strap[0] >= x - PAD_SIZE / 2 and strap[2] <= x + PAD_SIZE / 2]
        for strap in under:
            for offset in offsets:
                if strap[1] <= y + offset <= strap[3]:
                    sources[name].append((centre(strap), y + offset))
        pads += 1 if under else 0
        y += BUMP_PITCH / 2
        row += 1

with open(args.out, "w") as out:
    for name, points in sources.items():
        listed = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        out.write(f"sources.{name} = [{listed}]\n")
        print(f"sources: {name} fed at {len(points)} points")
print(f"sources: {pads} pads in {len(columns)} columns, wrote {args.out}")
