#!/usr/bin/env python3
"""Supply connection check"""
# Run as: openroad -python -exit scripts/check_supplies.py --odb PLACED.odb

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
print(f"supplies: reading {arguments.odb}, {len(block.getInsts())} instances", flush=True)

# Apply the database's own connection rules
# The flow connects cells that placement adds only at its last step, so the rules are applied here first.
# A supply pin that no rule reaches stays open and fails below.
rules = block.getGlobalConnects()
print(f"supplies: {len(rules)} global connection rules", flush=True)
if not rules:
    print("supplies: FAIL the database holds no global connection rule")
    sys.exit(1)
block.globalConnect(False, False)

# Find the supply nets
supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
failures = []
for net in supplies:
    pins = [bterm.getName() for bterm in net.getBTerms()]
    wires = net.getSWires()
    print(f"supplies: net {net.getName()} ({net.getSigType()}), {len(pins)} block pins, "
          f"{len(wires)} special wires, {len(net.getITerms())} instance pins", flush=True)
    if not pins:
        failures.append(f"{net.getName()} has no block pin")
    if not wires:
        failures.append(f"{net.getName()} has no grid")
if not any(net.getSigType() == "POWER" for net in supplies) or not any(net.getSigType() == "GROUND" for net in supplies):
    failures.append("no power or no ground net")

# Check every supply pin of every instance
open_pins = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() != kind:
            open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
print(f"supplies: {len(open_pins)} supply pins of instances off a supply net of their kind", flush=True)
failures += [f"{name} is not on a supply net" for name in open_pins[:20]]

for failure in failures:
    print(f"supplies: FAIL {failure}")
print("supplies: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
