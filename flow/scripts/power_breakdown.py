#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
HOLD = re.compile(r"^(hold\d+|eco_delay_\d+)$")
PHYSICAL = re.compile(r"^(FILLER_|TAP_TAPCELL_|PHY_EDGE_ROW_)")
TOLERANCE_MW = 0.1

# A line's output register (y_sample, ten bits a line) sits behind the line's own clock gate
TOP_UNITS = [
    (r"^u_network/gen_line\[(\d+)\]\.", "delay line {}"),
    (r"^u_network/y_sample\[(\d+)\]\$", lambda bit: f"delay line {int(bit) // 10}"),
    (r"^u_network/(collect\[|entry\[|phase\[|gen_slot\[)", "delay lines, entry, collect and phase"),
    (r"^u_network/", "other network registers"),
    (r"^gen_stage\[(\d+)\]\.u_tile$", "tile {}"),
    (r"^gen_stage\[(\d+)\]\.u_est_buf/", "estimate buffer {}"),
    (r"^u_input_(lo|hi)/", "input buffer {}"),
    (r"^u_unpack/", "unpacker"),
    (r"^u_feeder/", "feeder"),
    (r"^u_sched/", "scheduler"),
    (r"^u_seq/", "sequencer"),
    (r"^u_apb/", "APB registers"),
    (r"^u_cfg/stage_", "core copy, staging"),
    (r"^u_cfg/", "core copy, applied and loader"),
    (r"^(u_reset_sync/|core_reset_n\$|tile_reset_n\[|_\d+_$)", "resets and top glue"),
    (r"^(input\d+|output\d+|scan_(in|out)_\d+_buffer)$", "port buffers"),
    (r"^port:", "output ports"),
    (PHYSICAL.pattern, "physical cells"),
]

TILE_UNITS = [
    (r"^g_pixel\[\d+\]\.u_pixel/u_weight/", "weight"),
    (r"^g_pixel\[\d+\]\.u_pixel/u_smooth/", "smoothness multipliers"),
    (r"^g_pixel\[\d+\]\.u_pixel/u_weighted/", "weighted multipliers"),
    (r"^g_pixel\[\d+\]\.u_pixel/", "pixel datapath"),
    (r"^u_fidelity/u_fidelity/", "fidelity multiplier"),
    (r"^u_fidelity/", "fidelity"),
    (r"^u_window/", "window"),
    (r"^(input\d+|output\d+|scan_(in|out)_buffer_\d+)$", "port buffers"),
    (r"^input_", "input registers"),
    (r"^(knot|clip|clip_negative|step_fidelity|step_smooth|weight_shift|cfg_data|cfg_index)\[|^cfg_write\$", "configuration registers"),
    (r"^(valid_delay\[|pipe_enable\$|u_pipe_gate/|_\d+_$)", "control"),
    (r"^port:", "output ports"),
    (PHYSICAL.pattern, "physical cells"),
]

DELAY_LINES = [f"delay line {k}" for k in range(8)] + ["delay lines, entry, collect and phase"]
TOP_ORDER = DELAY_LINES + [
    "other network registers", "unpacker", "feeder", "scheduler", "sequencer", "APB registers",
    "core copy, staging", "core copy, applied and loader"] + [f"estimate buffer {k}" for k in range(8)] + [
    "input buffer lo", "input buffer hi", "resets and top glue", "port buffers"] + [f"tile {k}" for k in range(8)]
TILE_ORDER = ["input registers", "window", "fidelity", "fidelity multiplier", "pixel datapath", "weight",
              "smoothness multipliers", "weighted multipliers", "configuration registers", "control", "port buffers"]
SHARED_CLOCK = "clock tree, shared branches"
SHARED_HOLD = "hold buffers, shared"
SHARED_REPAIR = "repair buffers, shared"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def need(path):
    if not path.is_file():
        fail(f"missing input {path}")
    return path


# Sign-off inputs

def read_instances(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: a power that is not a number")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_groups(path):
    text = need(path).read_text()
    if "SCRIPT FINISHED" not in text:
        fail(f"{path}: the grouping session did not finish")
    found = re.findall(r"^GROUP (\w+) (\S+)$", text, re.M)
    if not found:
        fail(f"{path}: no GROUP lines")
    # Later lines win, as in sign-off, so a clock gate that is listed as sequential and then as clock counts as clock.
    return dict((name, group) for group, name in found)


def read_figures(path):
    try:
        figures = json.loads(need(path).read_text())["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


# Connectivity from the databases

def connectivity(odb, work, name):
    # Name the table after the database's path, size and time, so another build never reuses it
    status = need(odb).stat()
    key = hashlib.sha1(f"{odb.resolve()} {status.st_size} {status.st_mtime_ns}".encode()).hexdigest()[:10]
    table = work / "connectivity" / f"{name}_{key}.tsv"
    if table.is_file():
        progress(f"reusing {table} for {odb}")
        return table
    progress(f"reading the connectivity of {odb}")
    table.parent.mkdir(parents=True, exist_ok=True)
    log = table.with_suffix(".log")
    script = Path(__file__).resolve().parent / "power_units.py"
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-python", "-exit", str(script), "--odb", str(odb), "--out", str(table)],
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not table.is_file():
        fail(f"the connectivity pass on {odb} failed; see {log}")
    return table


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.loads = defaultdict(list)
        self.blocks = {}
        design = None
        for number, line in enumerate(need(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            if kind == "design" and len(fields) == 3 and fields[2].isdigit():
                design = fields[1]
                self.instances = int(fields[2])
            elif kind == "block" and len(fields) == 3:
                self.blocks[fields[1]] = fields[2]
            elif kind == "cell" and len(fields) == 4:
                self.cells[fields[1]] = (fields[2], fields[3])
            elif kind == "load" and len(fields) == 4:
                self.loads[fields[1]].append((fields[2], fields[3]))
            else:
                fail(f"{path}:{number}: unreadable line")
        if design is None or not self.cells:
            fail(f"{path}: no design or no cells")
        self.memo = {}

    def passes(self, sink, pin, through_gates):
        """Whether a signal goes on through this load. A clock gate passes only its clock pin."""
        if sink not in self.cells:
            return False
        if self.cells[sink][0].startswith("ICG"):
            return through_gates and pin == "CLK"
        return True

    def cone(self, name, label, through_gates):
        """Labels of the cells at the end of the fanout of one buffer, inverter or clock gate."""
        key = (name, label, through_gates)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = frozenset()
        found = set()
        for sink, pin in self.loads.get(name, []):
            if self.passes(sink, pin, through_gates):
                found |= self.cone(sink, label, through_gates)
            else:
                found.add(label(sink))
        self.memo[key] = frozenset(found)
        return self.memo[key]

    def root(self, name):
        seen = set()
        while name in self.cells and name not in seen:
            seen.add(name)
            name = self.cells[name][1]
        return name

    def gate_above(self, name):
        seen = set()
        while name in self.cells and name not in seen:
            seen.add(name)
            if self.cells[name][0].startswith("ICG"):
                return name
            name = self.cells[name][1]
        return None


def unit_by_name(name, rules):
    for pattern, label in rules:
        match = re.match(pattern, name)
        if match:
            return label(*match.groups()) if callable(label) else label.format(*match.groups())
    return None


def leaf(name):
    return name.rsplit("/", 1)[-1]


def only(units, shared):
    return next(iter(units)) if len(units) == 1 else shared


# Attribution

class Level:
    def __init__(self, netlist, rules, rows=None, groups=None):
        self.netlist = netlist
        self.rules = rules
        self.rows = rows
        self.groups = groups or {}
        if rows is None:
            return
        missing = [name for name, group in self.groups.items() if group == "clock" and name not in netlist.cells]
        if missing:
            fail(f"{len(missing)} cells of the clock group are not in the connectivity, such as {missing[0]}")
        absent = [name for name in list(netlist.cells) + list(netlist.blocks) + list(self.groups) if name not in rows]
        if absent:
            fail(f"{len(absent)} cells of the database have no power row, such as {absent[0]}")
        listed = sum(1 for name in rows if not PHYSICAL.match(name))
        if listed != netlist.instances:
            fail(f"the power table lists {listed} cells and the database holds {netlist.instances}")

    def sink_unit(self, name):
        unit = unit_by_name(name, self.rules)
        if unit is None:
            fail(f"no unit for the sink {name}")
        return unit

    def sink_kind(self, name):
        if self.netlist.blocks.get(name) == "tvsr_tile":
            return "tile"
        if name in self.netlist.blocks:
            return "register file"
        if name in self.netlist.cells:
            return "gate"
        return "register"

    def served(self, name, through_gates, shared):
        # A dummy load drives nothing, so it goes with the cell that drives it
        units = self.netlist.cone(name, self.sink_unit, through_gates)
        driver = self.netlist.cells[name][1]
        if not units and driver in self.netlist.cells:
            return self.served(driver, through_gates, shared)
        return only(units, shared)

    def attribute(self, name):
        """Column and unit of one instance."""
        if name in self.netlist.blocks:
            return "macros", unit_by_name(name, self.rules)
        if HOLD.match(leaf(name)):
            if name not in self.netlist.cells:
                fail(f"the hold buffer {name} is not in the connectivity")
            return "hold", self.served(name, False, SHARED_HOLD)
        if self.groups.get(name) == "clock":
            return "clock", self.served(name, True, SHARED_CLOCK)
        unit = unit_by_name(name, self.rules)
        if unit is not None:
            return "logic", unit
        if name in self.netlist.cells:
            return "logic", self.served(name, False, SHARED_REPAIR)
        fail(f"no unit for {name} ({self.rows[name][0]})")

    def branch(self, name):
        """Clock tree branch of one cell of the clock group."""
        netlist = self.netlist
        root = netlist.root(name)
        if root != "port:clk":
            return f"{root.removeprefix('port:')} tree"
        gate = netlist.gate_above(name)
        if gate is not None:
            return f"gated tree, {only(netlist.cone(gate, self.sink_unit, True), gate)}"
        kinds = netlist.cone(name, self.sink_kind, False)
        if not kinds:
            driver = netlist.cells[name][1]
            return self.branch(driver) if driver in netlist.cells else "trunk and root"
        if kinds == {"tile"}:
            return "tile branches"
        if kinds == {"register file"}:
            return "register-file branches"
        if kinds <= {"register", "gate"}:
            return "ungated register tree"
        return "trunk and root"

    def clock_reach(self):
        """Cells that the clock ports reach through buffers, inverters and clock gates."""
        reached = set()
        front = [sink for port in ("port:clk", "port:pclk") for sink, pin in self.netlist.loads.get(port, [])
                 if self.netlist.passes(sink, pin, True)]
        while front:
            name = front.pop()
            if name in reached:
                continue
            reached.add(name)
            front += [sink for sink, pin in self.netlist.loads.get(name, []) if self.netlist.passes(sink, pin, True)]
        return reached


def check(label, measured_mw, reported_mw):
    if abs(measured_mw - reported_mw) > TOLERANCE_MW:
        fail(f"{label}: {measured_mw:.3f} mW from the instances against {reported_mw:.3f} mW in the report")


def sign_off_groups(level, figures, adders):
    parts = defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in level.rows.items():
        parts["internal"] += internal * 1e3
        parts["switching"] += switching * 1e3
        parts["leakage"] += leakage * 1e3
        group = "macro" if name in level.netlist.blocks else level.groups.get(name, "combinational")
        parts[group] += total * 1e3 + adders.get(name, 0.0)
    parts["total"] = sum(parts[group] for group in ("clock", "sequential", "combinational", "macro"))
    for part in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        check(f"{part} power", parts[part], figures[f"{part}_power_mw"])
    check("total power", parts["total"], figures["power_mw"])
    return parts


# Tables

def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print(f"\n{title}")
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        print("  " + "  ".join(cells))


def mw(value):
    return f"{value:.2f}"


def share(value, total):
    return f"{100 * value / total:.1f}%"


def print_groups(title, parts, adder_text):
    total = parts["total"]
    rows = [[group, mw(parts[group]), share(parts[group], total)] for group in ("clock", "sequential", "combinational", "macro")]
    rows.append(["total", mw(total), share(total, total)])
    rows += [[f"  of which {part}", mw(parts[part]), share(parts[part], total)] for part in ("internal", "switching", "leakage")]
    table(title + adder_text, ["group", "mW", "share"], rows)


def breakdown(level, adders, order, total):
    columns = ("logic", "clock", "hold", "macros")
    units = defaultdict(lambda: dict.fromkeys(columns, 0.0) | {"cells": 0, "filled": set()})
    branches = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, watts) in level.rows.items():
        column, unit = level.attribute(name)
        if unit == "physical cells" and watts == 0.0:
            continue
        milliwatts = watts * 1e3 + adders.get(name, 0.0)
        units[unit][column] += milliwatts
        units[unit]["cells"] += 1
        units[unit]["filled"].add(column)
        if column == "clock":
            branch = branches[level.branch(name)]
            branch[0] += 1
            branch[1] += milliwatts
            branch[2] += milliwatts if unit != SHARED_CLOCK else 0.0
    names = [unit for unit in order if unit in units] + sorted(unit for unit in units if unit not in order)
    rows = []
    for unit in names:
        values = units[unit]
        whole = sum(values[column] for column in columns)
        rows.append([unit, values["cells"]] + [mw(values[column]) if column in values["filled"] else "-" for column in columns]
                    + [mw(whole), share(whole, total)])
    sums = [sum(units[unit][column] for unit in names) for column in columns]
    rows.append(["total", sum(units[unit]["cells"] for unit in names)] + [mw(value) for value in sums]
                + [mw(sum(sums)), share(sum(sums), total)])
    check("sum of the units", sum(sums), total)
    return units, rows, branches


def print_branches(title, branches, clock_total):
    rows = [[branch, count, mw(milliwatts), mw(attributed), share(milliwatts, clock_total)]
            for branch, (count, milliwatts, attributed) in sorted(branches.items(), key=lambda item: -item[1][1])]
    count, milliwatts, attributed = (sum(values) for values in zip(*branches.values()))
    rows.append(["total", count, mw(milliwatts), mw(attributed), share(milliwatts, clock_total)])
    table(title, ["branch", "cells", "mW", "of it one unit's", "share of clock"], rows)


def print_macros(level, adders, total):
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, master in level.netlist.blocks.items():
        kind = kinds[master]
        kind[0] += 1
        kind[1] += level.rows[name][4] * 1e3
        kind[2] += level.rows[name][3] * 1e3
        kind[3] += adders[name]
    rows = [[master, count, mw(view), mw(leakage), mw(added), mw(view + added)]
            for master, (count, view, leakage, added) in sorted(kinds.items())]
    added = sum(kind[3] for kind in kinds.values())
    rows.append(["top's own cells and wires", "", mw(total - added), "", "", mw(total - added)])
    table("Macro group and the rest (mW)", ["master", "copies", "own rows", "of it leakage", "added", "total"], rows)


def clock_kind(name, netlist):
    cell = leaf(name)
    if cell.startswith("clkload"):
        return "dummy loads"
    if re.match(r"^(trim_)?delaybuf_", cell):
        return "delay buffers"
    if netlist.cells[name][0].startswith("ICG"):
        return "clock gates"
    return "tree buffers and inverters"


def print_clock_kinds(title, level, clock_total):
    kinds = defaultdict(lambda: [0, 0.0])
    for name, group in level.groups.items():
        if group == "clock":
            kinds[clock_kind(name, level.netlist)][0] += 1
            kinds[clock_kind(name, level.netlist)][1] += level.rows[name][4] * 1e3
    rows = [[kind, count, mw(milliwatts), share(milliwatts, clock_total)]
            for kind, (count, milliwatts) in sorted(kinds.items(), key=lambda item: -item[1][1])]
    table(title, ["kind", "cells", "mW", "share of clock"], rows)


def hold_by_stage(stages, rows, rules):
    counts = defaultdict(lambda: defaultdict(int))
    names = {}
    for stage, netlist in stages.items():
        level = Level(netlist, rules)
        names[stage] = {name for name in netlist.cells if HOLD.match(leaf(name))}
        for name in names[stage]:
            counts[level.served(name, False, SHARED_HOLD)][stage] += 1
    final = list(stages)[-1]
    power = defaultdict(float)
    level = Level(stages[final], rules)
    for name in names[final]:
        if name not in rows:
            fail(f"the hold buffer {name} of {final} has no power row")
        power[level.served(name, False, SHARED_HOLD)] += rows[name][4] * 1e3
    order = [unit for unit in TOP_ORDER if unit in counts] + sorted(unit for unit in counts if unit not in TOP_ORDER)
    lines = [[unit] + [counts[unit][stage] for stage in stages] + [mw(power[unit])] for unit in order]
    lines.append(["delay lines, all"] + [sum(counts[line][stage] for line in DELAY_LINES) for stage in stages]
                 + [mw(sum(power[line] for line in DELAY_LINES))])
    lines.append(["total"] + [len(names[stage]) for stage in stages] + [mw(sum(power.values()))])
    table("Top hold buffers by the unit that they serve", ["unit"] + list(stages) + [f"mW at {final}"], lines)
    previous = None
    for stage in stages:
        if previous is not None:
            added = len(names[stage] - names[previous])
            removed = len(names[previous] - names[stage])
            progress(f"hold buffers from {previous} to {stage}: {added} added, {removed} removed")
        previous = stage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path, help="build folder with flow_top and flow_tile")
    parser.add_argument("--work", required=True, type=Path, help="folder for the connectivity tables")
    parser.add_argument("--stages", nargs="+", default=["4_cts", "5_1_grt", "6_final"],
                        help="top databases to count hold buffers in; the last one is the layout that sign-off measured")
    parser.add_argument("--limits", type=Path,
                        default=Path(__file__).resolve().parents[2] / "signoff" / "tvsr_top.limits.toml")
    args = parser.parse_args()

    # Read the tile's sign-off and connectivity
    tile_folder = args.build / "flow_tile" / "signoff_full"
    progress(f"reading {tile_folder}")
    tile_figures = read_figures(tile_folder / "report.json")
    tile_rows = read_instances(tile_folder / "power" / "instances.tsv")
    tile_groups = read_groups(tile_folder / "power" / "clocks.log")
    tile_table = connectivity(args.build / "flow_tile" / "results" / "6_final.odb", args.work, "tile_6_final")
    tile = Level(Netlist(tile_table), TILE_UNITS, tile_rows, tile_groups)
    tile_parts = sign_off_groups(tile, tile_figures, {})

    # Read the top's sign-off and connectivity
    top_folder = args.build / "flow_top" / "signoff_full"
    progress(f"reading {top_folder}")
    top_figures = read_figures(top_folder / "report.json")
    top_rows = read_instances(top_folder / "power" / "instances.tsv")
    top_groups = read_groups(top_folder / "power" / "clocks.log")
    stages = {}
    for stage in args.stages:
        odb = args.build / "flow_top" / "results" / f"{stage}.odb"
        stages[stage] = Netlist(connectivity(odb, args.work, f"top_{stage}"))
    top = Level(stages[args.stages[-1]], TOP_UNITS, top_rows, top_groups)

    # Add what sign-off adds to each macro
    # A tile counts with its own run's total, and a register file with the limits' power.macro_mw on top of its
    # view's own figures.
    try:
        macro_mw = tomllib.loads(need(args.limits).read_text())["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError):
        fail(f"{args.limits}: no power.macro_mw")
    adders = {}
    for name, master in top.netlist.blocks.items():
        if master == "tvsr_tile":
            adders[name] = tile_figures["power_mw"]
        elif master in macro_mw:
            adders[name] = float(macro_mw[master])
        else:
            fail(f"no power for the block {name} ({master})")
    top_parts = sign_off_groups(top, top_figures, adders)
    progress("group totals agree with both reports within 0.1 mW")

    # Compare the clock groups with what the clock ports reach
    for label, level in (("tile", tile), ("top", top)):
        clock = {name for name, group in level.groups.items() if group == "clock"}
        reached = level.clock_reach()
        progress(f"{label} clock group: {len(clock)} cells, {len(reached)} reached from the clock ports, "
                 f"{len(clock ^ reached)} in one set only")

    # Print the top
    tiles = sum(1 for master in top.netlist.blocks.values() if master == "tvsr_tile")
    files = len(top.netlist.blocks) - tiles
    print_groups("Top by sign-off group", top_parts,
                 f" ({tiles} tiles at {tile_figures['power_mw']:.2f} mW and {files} register files at "
                 f"{', '.join(f'{value} mW' for value in macro_mw.values())} in the macro group)")
    units, rows, branches = breakdown(top, adders, TOP_ORDER, top_parts["total"])
    table("Top by unit (mW)", ["unit", "cells", "logic", "clock", "hold", "macros", "total", "share"], rows)
    lines = [[column, mw(sum(units[line][column] for line in DELAY_LINES))] for column in ("logic", "clock", "hold")]
    whole = sum(units[line][column] for line in DELAY_LINES for column in ("logic", "clock", "hold"))
    lines.append(["total", mw(whole)])
    table("Delay lines together", ["part", "mW"], lines)
    print_macros(top, adders, top_parts["total"])
    print_branches("Top clock network by branch", branches, top_parts["clock"])
    print_clock_kinds("Top clock network by kind of cell", top, top_parts["clock"])
    hold_by_stage(stages, top_rows, TOP_UNITS)

    # Print the tile
    print_groups("Tile by sign-off group", tile_parts, "")
    units, rows, branches = breakdown(tile, {}, TILE_ORDER, tile_parts["total"])
    table("Tile by pipeline stage (mW)", ["stage", "cells", "logic", "clock", "hold", "total", "share"],
          [row[:5] + row[6:] for row in rows])
    pixels = defaultdict(float)
    for name, row in tile_rows.items():
        match = re.match(r"^g_pixel\[(\d+)\]\.u_pixel/", name)
        if match:
            pixels[int(match[1])] += row[4] * 1e3
    table("Tile cells named under each pixel", ["pixel", "mW"],
          [[f"g_pixel[{index}]", mw(pixels[index])] for index in sorted(pixels)])
    print_branches("Tile clock network by branch", branches, tile_parts["clock"])
    print_clock_kinds("Tile clock network by kind of cell", tile, tile_parts["clock"])


if __name__ == "__main__":
    main()
