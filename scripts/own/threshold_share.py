#!/usr/bin/env python3
# Threshold flavors of the final netlists

import argparse
import re
import sys

from netlist import NetlistError, read_netlist

LIMIT = 0.28
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


# Count one module's cells by flavor
def count_flavors(module, macros):
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    blocks = {}
    for master, name, pins in module["instances"]:
        match = CELL.match(master)
        if match:
            counts[FLAVORS[match.group(1)]] += 1
        elif master in macros:
            blocks[master] = blocks.get(master, 0) + 1
        else:
            raise NetlistError(f"{module['name']}: {name} is a {master}, which has no flavor and is no macro")
    return counts, blocks


def share(counts):
    total = sum(counts.values())
    return counts["SLVT"] / total if total else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # Count each level, then the design with eight tiles
    try:
        tile = read_netlist(args.tile)["tvsr_tile"]
        top = [module for name, module in read_netlist(args.top).items() if name != "tvsr_tile"]
        if len(top) != 1:
            raise NetlistError(f"{args.top} holds {len(top)} modules besides the tile")
        tile_counts, tile_blocks = count_flavors(tile, set())
        top_counts, top_blocks = count_flavors(top[0], {"tvsr_tile", "fakeregfile_128x64"})
    except (NetlistError, KeyError, OSError) as error:
        print(f"threshold: {error}")
        print("FAIL threshold share")
        return 1
    tiles = top_blocks.get("tvsr_tile", 0)
    print(f"threshold: top holds {tiles} tiles and {top_blocks.get('fakeregfile_128x64', 0)} register files")
    design_counts = {flavor: top_counts[flavor] + tiles * tile_counts[flavor] for flavor in top_counts}

    # Report and judge
    failed = tiles != 8
    for label, counts in (("tile", tile_counts), ("top", top_counts), ("design", design_counts)):
        fraction = share(counts)
        print(f"threshold: {label} " + ", ".join(f"{flavor} {number}" for flavor, number in counts.items()))
        print(f"FIGURE {label}_cells {sum(counts.values())}")
        if fraction is None:
            print(f"threshold: {label} holds no cell")
            failed = True
            continue
        print(f"FIGURE {label}_slvt_percent {100 * fraction:.2f}")
        if fraction > LIMIT:
            print(f"threshold: {label} has {100 * fraction:.2f}% SLVT cells, over {100 * LIMIT:.0f}%")
            failed = True
    print("FAIL threshold share" if failed else "PASS threshold share")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
