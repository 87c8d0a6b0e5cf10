"""Buffer and clock gate connectivity"""
# Run as: openroad -python -exit flow/scripts/power_units.py --odb DESIGN.odb --out connectivity.tsv

import argparse
import os
import re
import sys

import odb

# Buffers, inverters and clock gates pass a signal on to the cells that they drive
TRANSIT = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

if not os.path.isfile(args.odb):
    sys.exit(f"units: no database {args.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
if db.getChip() is None:
    sys.exit(f"units: {args.odb} holds no design")
block = db.getChip().getBlock()
print(f"units: read {block.getName()} from {args.odb}")


# Names as the timer prints them
# Under a kept module the tree builder escapes the slashes in its names.
def plain(name):
    return name.replace("\\", "")


def driver_of(net):
    if net is None:
        return "-"
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return "port:" + plain(bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return plain(iterm.getInst().getName())
    return "-"


def loads_of(net, driver):
    rows = []
    if net is None:
        return rows
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            rows.append(f"load\t{driver}\t{plain(iterm.getInst().getName())}\t{iterm.getMTerm().getName()}")
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            rows.append(f"load\t{driver}\tport:{plain(bterm.getName())}\t-")
    return rows


lines = []
instances = 0
transits = 0
blocks = 0

# List the blocks, and each buffer, inverter and clock gate with the driver of its input and the loads of its output
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in PHYSICAL:
        continue
    instances += 1
    name = plain(inst.getName())
    if master.isBlock():
        lines.append(f"block\t{name}\t{master.getName()}")
        blocks += 1
        continue
    if not TRANSIT.match(master.getName()):
        continue
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if master.getName().startswith("ICG"):
        inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
    if len(inputs) != 1 or len(outputs) != 1:
        sys.exit(f"units: {name} ({master.getName()}) has {len(inputs)} inputs and {len(outputs)} outputs to follow")
    lines.append(f"cell\t{name}\t{master.getName()}\t{driver_of(inputs[0].getNet())}")
    lines.extend(loads_of(outputs[0].getNet(), name))
    transits += 1

# Follow the input ports, which hold the clock roots
for bterm in block.getBTerms():
    if bterm.getIoType() == "INPUT" and bterm.getNet() is not None and bterm.getSigType() in ("SIGNAL", "CLOCK"):
        lines.extend(loads_of(bterm.getNet(), "port:" + plain(bterm.getName())))

if transits == 0:
    sys.exit(f"units: no buffer, inverter or clock gate in {args.odb}")
with open(args.out, "w") as table:
    table.write("\n".join([f"design\t{block.getName()}\t{instances}"] + lines) + "\n")
print(f"units: {instances} cells, of which {transits} buffers, inverters and clock gates and {blocks} blocks, wrote {args.out}")
