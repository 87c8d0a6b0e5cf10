#!/usr/bin/env python3
# Faults for the own checks

import argparse
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# Tie the scan input of the first scan flop to zero, which breaks its chain
def cut_scan(path):
    text = read(path)
    match = re.search(r"(SDFH\w+\s+\S+\s*\([^;]*?\.SI\()([^)]*)(\))", text, re.S)
    if not match:
        sys.exit(f"plant: no scan flop in {path}")
    print(f"plant: scan input {match.group(2).strip()} of {path} tied to zero")
    write(path, text[:match.start(2)] + "1'b0" + text[match.end(2):])


# Leave the first tile's clock pin unconnected
def cut_tile_clock(path):
    text = read(path)
    match = re.search(r"(tvsr_tile\s+\S+\s*\([^;]*?\.clk\()([^)]*)(\))", text, re.S)
    if not match:
        sys.exit(f"plant: no tile clock pin in {path}")
    print(f"plant: tile clock net {match.group(2).strip()} of {path} cut")
    write(path, text[:match.start(2)] + text[match.end(2):])


# Make every LVT and RVT cell SLVT
def all_slvt(path):
    text, count = re.subn(r"_ASAP7_75t_[LR](\s)", r"_ASAP7_75t_SL\1", read(path))
    if count == 0:
        sys.exit(f"plant: no LVT or RVT cell in {path}")
    print(f"plant: {count} cells of {path} made SLVT")
    write(path, text)


# Halve the core clock period of the functional mode
def halve_period(path):
    text, count = re.subn(r"(create_clock -name clk -period )1000\b", r"\g<1>500", read(path))
    if count != 1:
        sys.exit(f"plant: no 1000 ps core clock in {path}")
    print(f"plant: core clock of {path} at 500 ps")
    write(path, text)


KINDS = {
    "cut-scan": cut_scan,
    "cut-tile-clock": cut_tile_clock,
    "all-slvt": all_slvt,
    "halve-period": halve_period,
}

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=sorted(KINDS))
parser.add_argument("path")
arguments = parser.parse_args()
KINDS[arguments.kind](arguments.path)
