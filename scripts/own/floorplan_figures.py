# Tile utilization, channels and die shapes

import argparse
import sys

import odb

UTILIZATION = (0.55, 0.61)
CHANNEL_LIMIT_UM = 12.0
ASPECT = {"tvsr_top": 1.2, "tvsr_tile": 1.5}
ASPECT_TOLERANCE = 0.05
SKIPPED = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

failures = []


def judge(passed, message):
    print(f"floorplan: {'' if passed else 'missed: '}{message}", flush=True)
    if not passed:
        failures.append(message)


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def box_um(box, units):
    return (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)


# Check the die's width over height
def check_aspect(block, units, name):
    die = box_um(block.getDieArea(), units)
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    target = ASPECT[name]
    print(f"FIGURE {name}_aspect_ratio {ratio:.3f}")
    judge(abs(ratio / target - 1) <= ASPECT_TOLERANCE,
          f"{name} die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {ratio:.3f}:1 against {target}:1 within 5%")


# Standard cell area over core area, taps and fill left out
def check_utilization(block, units):
    core = box_um(block.getCoreArea(), units)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in SKIPPED:
            continue
        cell_area += master.getWidth() * master.getHeight() / units ** 2
        cells += 1
    utilization = cell_area / core_area
    print(f"FIGURE tile_utilization_percent {100 * utilization:.2f}")
    judge(UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"tile {cells} cells of {cell_area:.1f} um2 in a core of {core_area:.1f} um2, "
          f"{100 * utilization:.2f}% against {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")


# Gap between two boxes that face each other, or None
def facing_gap(first, second):
    x_overlap = min(first[2], second[2]) - max(first[0], second[0])
    y_overlap = min(first[3], second[3]) - max(first[1], second[1])
    if x_overlap > 0 and y_overlap > 0:
        return "overlap", None
    if x_overlap > 0:
        low, high = sorted((first, second), key=lambda box: box[1])
        return "vertical", (max(first[0], second[0]), low[3], min(first[2], second[2]), high[1])
    if y_overlap > 0:
        left, right = sorted((first, second), key=lambda box: box[0])
        return "horizontal", (left[2], max(first[1], second[1]), right[0], min(first[3], second[3]))
    return None, None


def blocked(gap, boxes):
    return any(box[0] < gap[2] and gap[0] < box[2] and box[1] < gap[3] and gap[1] < box[3] for box in boxes)


# Channels between tiles that face each other with no block between them
def check_channels(block, units):
    tiles = []
    blocks = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = box_um(inst.getBBox(), units)
            blocks.append(box)
            if inst.getMaster().getName() == "tvsr_tile":
                tiles.append((inst.getName(), box))
    print(f"floorplan: {len(tiles)} tiles and {len(blocks) - len(tiles)} other blocks at the top")
    widths = []
    for index, (first_name, first) in enumerate(tiles):
        for second_name, second in tiles[index + 1:]:
            kind, gap = facing_gap(first, second)
            if kind == "overlap":
                judge(False, f"{first_name} overlaps {second_name}")
            if gap is None or blocked(gap, [box for box in blocks if box not in (first, second)]):
                continue
            width = gap[3] - gap[1] if kind == "vertical" else gap[2] - gap[0]
            widths.append(width)
            print(f"floorplan: channel of {width:.2f} um between {first_name} and {second_name}")
    if len(tiles) != 8 or not widths:
        judge(False, f"{len(tiles)} tiles and {len(widths)} channels found")
        return
    print(f"FIGURE tile_channels {len(widths)}")
    print(f"FIGURE tile_channel_max_um {max(widths):.2f}")
    judge(max(widths) <= CHANNEL_LIMIT_UM, f"widest channel {max(widths):.2f} um against {CHANNEL_LIMIT_UM} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        tile, tile_units = read_block(args.tile)
        print(f"floorplan: tile from {args.tile}")
        check_utilization(tile, tile_units)
        check_aspect(tile, tile_units, "tvsr_tile")
        top, top_units = read_block(args.top)
        print(f"floorplan: top from {args.top}")
        check_channels(top, top_units)
        check_aspect(top, top_units, "tvsr_top")
    except Exception as error:
        judge(False, f"stopped: {error}")
    print("FAIL floorplan figures" if failures else "PASS floorplan figures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
