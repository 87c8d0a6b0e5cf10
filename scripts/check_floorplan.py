#!/usr/bin/env python3
"""Floorplan check"""
# Run as: openroad -python -exit scripts/check_floorplan.py --odb PLACED.odb --plan plan.json --config config.mk

import argparse
import json
import re
import sys

import odb

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOLERANCE = 0.01

failures = []


def report(name, passed, detail):
    print(f"check: {name:<12} {'PASS' if passed else 'FAIL'}  {detail}", flush=True)
    if not passed:
        failures.append(name)


def config_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return (microns(block, box.xMin()), microns(block, box.yMin()),
            microns(block, box.xMax()), microns(block, box.yMax()))


def inside(inner, outer):
    return (inner[0] >= outer[0] - TOLERANCE and inner[1] >= outer[1] - TOLERANCE
            and inner[2] <= outer[2] + TOLERANCE and inner[3] <= outer[3] + TOLERANCE)


def overlap(first, second):
    return (first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE
            and first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE)


def block_role(name, plan):
    """Plan entry of a hardened tile or register file, found by its instance name."""
    for entry in plan.get("tiles", []) + plan.get("macros", []):
        if re.search(entry["instance"], name):
            return entry
    return None


def check_utilization(block, plan):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = cell_area / core_area
    target = plan.get("utilization")
    if target is None:
        report("utilization", True, f"{utilization:.3f} of the core, no target at this level")
        return
    low, high = target["placed_min"], target["placed_max"]
    report("utilization", low <= utilization <= high,
           f"{utilization:.3f} of the core after placement, planned {low:.3f} to {high:.3f} "
           f"for {target['final']:.2f} once the tree and repair have added {target['growth']:.0%}")


def check_blocks(block, plan):
    die = box_um(block, block.getDieArea())
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    planned = len(plan.get("tiles", [])) + len(plan.get("macros", []))
    report("block count", len(blocks) == planned, f"{len(blocks)} blocks placed, {planned} planned")
    boxes = []
    for inst in blocks:
        name = inst.getName()
        box = box_um(block, inst.getBBox())
        role = block_role(name, plan)
        if role is None:
            report("orientation", False, f"{name} has no place in the plan")
            continue
        orient = inst.getOrient()
        report("orientation", orient == role["orient"], f"{name} is {orient}, planned {role['orient']}")
        report("region", inside(box, role["region"]) and inside(box, die) and inst.isFixed(),
               f"{name} at ({box[0]:.2f}, {box[1]:.2f}) {inst.getPlacementStatus()}, "
               f"planned in ({role['region'][0]:.2f}, {role['region'][1]:.2f}) to "
               f"({role['region'][2]:.2f}, {role['region'][3]:.2f})")
        boxes.append((name, box))
    overlaps = [f"{a[0]} and {b[0]}" for i, a in enumerate(boxes) for b in boxes[i + 1:] if overlap(a[1], b[1])]
    report("overlap", not overlaps, "; ".join(overlaps) if overlaps else f"{len(boxes)} blocks apart")


def check_keepouts(block, plan):
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not blocks:
        report("keep-outs", True, "no blocks at this level")
        return
    halo = plan["halo"]
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    for inst in blocks:
        name = inst.getName()
        box = box_um(block, inst.getBBox())
        inst_halo = inst.getHalo()
        if inst_halo is None:
            report("keep-outs", False, f"{name} has no halo")
            continue
        halo_box = box_um(block, inst_halo)
        widths = (halo_box[0], halo_box[1], halo_box[2], halo_box[3])
        guarded = (box[0] - halo + TOLERANCE, box[1] - halo + TOLERANCE,
                   box[2] + halo - TOLERANCE, box[3] + halo - TOLERANCE)
        rows_inside = sum(1 for row in rows if overlap(row, guarded))
        cells_inside = sum(1 for cell in cells if overlap(box_um(block, cell.getBBox()), guarded))
        report("keep-outs", min(widths) >= halo - TOLERANCE and rows_inside == 0 and cells_inside == 0,
               f"{name} halo {min(widths):.2f} um (planned {halo:.2f}), {rows_inside} rows and "
               f"{cells_inside} cells inside it")


def check_ports(block, plan):
    die = box_um(block, block.getDieArea())
    for group in plan["pins"]:
        stems = group["ports"]
        members = [bterm for bterm in block.getBTerms()
                   if any(re.fullmatch(re.escape(stem) + r"(\[\d+\])?", bterm.getName())
                          or (stem.endswith("_") and bterm.getName().startswith(stem)) for stem in stems)]
        if not members:
            report("ports", False, f"{group['group']}: no port matches {stems}")
            continue
        low, high = group["range"]
        stray = []
        for bterm in members:
            placed = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() not in ("NONE", "UNPLACED")]
            if not placed:
                stray.append(f"{bterm.getName()} unplaced")
                continue
            for box in placed[0].getBoxes():
                shape = box_um(block, box)
                layer = box.getTechLayer().getName()
                side = edge_of(shape, die)
                along = (shape[1] + shape[3]) / 2 if side in ("east", "west") else (shape[0] + shape[2]) / 2
                if side != group["side"] or layer != group["layer"] or not low - TOLERANCE <= along <= high + TOLERANCE:
                    stray.append(f"{bterm.getName()} on {side} {layer} at {along:.2f}")
        report("ports", not stray,
               f"{group['group']}: {len(members)} ports on the {group['side']} edge ({group['layer']}, "
               f"{low:.1f} to {high:.1f} um)" + (", off plan: " + ", ".join(stray[:5]) if stray else ""))


def edge_of(shape, die):
    distances = {"west": shape[0] - die[0], "south": shape[1] - die[1],
                 "east": die[2] - shape[2], "north": die[3] - shape[3]}
    return min(distances, key=distances.get)


def check_layers(block, plan, settings):
    limit = plan["routing"]["max_layer"]
    configured = settings.get("MAX_ROUTING_LAYER", "")
    report("layers", configured == limit, f"MAX_ROUTING_LAYER {configured or 'unset'}, planned {limit}")
    routing = block.getMaxRoutingLayer()
    tech_layer = block.getTech().findRoutingLayer(routing) if routing > 0 else None
    name = tech_layer.getName() if tech_layer else "unset"
    report("layers", name == limit, f"database routing layers end at {name}, planned {limit}")
    top = LAYER_ORDER.index(limit)
    above = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() not in ("POWER", "GROUND") and layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
                    above.append(f"{bterm.getName()} on {layer}")
    report("layers", not above, "no signal pin above " + limit if not above else ", ".join(above[:5]))
    supply = plan["routing"].get("supply_pin_layer")
    if supply:
        layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                  if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
        report("layers", layers == {supply}, f"supply pins on {', '.join(sorted(layers)) or 'nothing'}, planned {supply}")


def check_scan(block, plan):
    scan = plan["scan"]
    names = {bterm.getName() for bterm in block.getBTerms()}
    missing = [scan["enable"]] if scan["enable"] not in names else []
    for stem in (scan["inputs"], scan["outputs"]):
        missing += [f"{stem}[{i}]" for i in range(scan["chains"]) if f"{stem}[{i}]" not in names]
    report("scan ports", not missing, "missing: " + ", ".join(missing) if missing
           else f"{scan['enable']} and {scan['chains']} chains of {scan['inputs']}, {scan['outputs']}")

    # Trace each chain back from its output
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQ")]
    report("scan flops", not plain and flops and all(flop.findITerm("SE").getNet() is not None for flop in flops),
           f"{len(flops)} scan flops, {len(plain)} plain flops left")
    if not flops:
        return
    chained = set()
    for chain in range(scan["chains"]):
        output = block.findBTerm(f"{scan['outputs']}[{chain}]")
        source = block.findBTerm(f"{scan['inputs']}[{chain}]")
        if output is None or source is None:
            continue
        length, tiles, closed = trace_chain(output.getNet(), source, chained)
        through = f" and {tiles} tile chain" if tiles else ""
        report("chains", closed and length > 0, f"chain {chain}: {length} flops{through} from {source.getName()} "
               f"to {output.getName()}" + ("" if closed else ", not closed"))
    report("chains", len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops on a chain")
    cache = {}
    reached = sum(1 for flop in flops if driven_from(flop.findITerm("SE").getNet(), scan["enable"], cache))
    report("scan enable", reached == len(flops),
           f"{scan['enable']} reaches {reached} of {len(flops)} scan flops' SE pins")


def driven_from(net, port, seen=None):
    """Whether a net is fed from a port through buffers and inverters alone."""
    seen = {} if seen is None else seen
    start = net
    while net is not None:
        if net.getName() in seen:
            result = seen[net.getName()]
            break
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            result = True
            break
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()] if driver else []
        if len(inputs) != 1:
            result = False
            break
        net = inputs[0].getNet()
    else:
        result = False
    if start is not None:
        seen[start.getName()] = result
    return result


def trace_chain(net, source, chained):
    """Walk a chain back from its output through flops, buffers and tiles to its input port."""
    length = 0
    tiles = 0
    while net is not None:
        if any(bterm.getName() == source.getName() for bterm in net.getBTerms()):
            return length, tiles, True
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            break
        inst = driver.getInst()
        master = inst.getMaster()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if master.getName().startswith("SDFH"):
            if inst.getName() in chained:
                break
            chained.add(inst.getName())
            length += 1
            net = inst.findITerm("SI").getNet()
        elif master.isBlock():
            bit = re.search(r"\[(\d+)\]$", driver.getMTerm().getName())
            tiles += 1
            net = inst.findITerm(f"scan_in[{bit.group(1)}]").getNet() if bit else None
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            break
    return length, tiles, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    settings = config_settings(args.config)
    database = odb.dbDatabase.create()
    database = odb.read_db(database, args.odb)
    if database is None or database.getChip() is None:
        print(f"check: cannot read {args.odb}")
        sys.exit(1)
    block = database.getChip().getBlock()
    print(f"check: {block.getName()} from {args.odb} against {args.plan}", flush=True)

    check_utilization(block, plan)
    check_blocks(block, plan)
    check_keepouts(block, plan)
    check_ports(block, plan)
    check_layers(block, plan, settings)
    check_scan(block, plan)

    if failures:
        print(f"check: FAIL ({len(failures)}: {', '.join(sorted(set(failures)))})")
        sys.exit(1)
    print("check: PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, TypeError, AttributeError) as error:
        print(f"check: FAIL (the check could not run: {error!r})")
        sys.exit(1)
