#!/usr/bin/env python3
"""Tile Liberty view from the stock timing model and the measured boundary arcs."""

import argparse
import re
import sys


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []

    def name(self):
        match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)', self.head)
        return (match.group(1), match.group(2)) if match else (None, None)


def parse(lines):
    root = Group(None)
    stack = [root]
    for line in lines:
        text = line.strip()
        if text.endswith("{"):
            group = Group(text[:-1].strip())
            stack[-1].items.append(group)
            stack.append(group)
        elif text == "}":
            stack.pop()
            if not stack:
                sys.exit("liberty: unbalanced braces in the stock model")
        elif text:
            stack[-1].items.append(text)
    if len(stack) != 1:
        sys.exit("liberty: unclosed group in the stock model")
    return root


def write(group, out, depth=0):
    pad = "  " * depth
    for item in group.items:
        if isinstance(item, Group):
            out.write(f"{pad}{item.head} {{\n")
            write(item, out, depth + 1)
            out.write(f"{pad}}}\n")
        else:
            out.write(f"{pad}{item}\n")


def read_arcs(path):
    arcs = {"check": {}, "delay": {}, "slew": {}, "budget": {}, "index": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "corner":
                continue
            if kind in ("budget", "index"):
                arcs[kind][fields[1]] = [float(value) for value in fields[2:]]
            elif kind in ("check", "delay", "slew"):
                port, arc, edge = fields[1:4]
                values = [None if value == "none" else float(value) for value in fields[4:]]
                arcs[kind].setdefault(port, {})[(arc, edge)] = values
            else:
                sys.exit(f"liberty: {path}:{number}: unknown line '{line.strip()}'")
    for name in ("clock", "data", "load"):
        if name not in arcs["index"]:
            sys.exit(f"liberty: {path} gives no {name} index")
    for name in ("clock", "data"):
        if name not in arcs["budget"]:
            sys.exit(f"liberty: {path} gives no {name} budget")
    return arcs


def index_text(values):
    return ", ".join(f"{value:.4f}" for value in values)


def table(name, template, values, rows, columns, first, second):
    group = Group(f"{name}({template})")
    group.items.append(f'index_1("{index_text(first)}");')
    group.items.append(f'index_2("{index_text(second)}");')
    lines = []
    for row in range(rows):
        lines.append('"' + ", ".join(f"{value:.4f}" for value in values[row * columns:(row + 1) * columns]) + '"')
    group.items.append("values(" + ", \\\n".join(lines) + ");")
    return group


def complete(values, what):
    """A table is whole or absent: a path either reaches the pin at every slew or never."""
    if all(value is None for value in values):
        return False
    if any(value is None for value in values):
        sys.exit(f"liberty: {what} is measured at some table points and not at others")
    return True


def check_groups(port, checks, arcs):
    data = arcs["index"]["data"]
    clock = arcs["index"]["clock"]
    groups = []
    for check, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
        group = Group("timing()")
        group.items.append('related_pin : "clk";')
        group.items.append(f"timing_type : {timing_type};")
        for edge in ("rise", "fall"):
            values = checks.get((check, edge))
            if values is None:
                sys.exit(f"liberty: no {check} {edge} measurement for {port}")
            if complete(values, f"{check} {edge} of {port}"):
                group.items.append(table(f"{edge}_constraint", "tile_check", values, len(data), len(clock), data, clock))
        if len(group.items) > 2:
            groups.append(group)
    return groups


def delay_groups(port, delays, slews, arcs):
    """Late and early clock-to-output arcs. The timer keeps only one of two arcs that agree in their pins, type
    and conditions, so each carries an SDF condition of its own."""
    clock = arcs["index"]["clock"]
    loads = arcs["index"]["load"]
    groups = []
    for kind in ("late", "early"):
        group = Group("timing()")
        group.items.append('related_pin : "clk";')
        group.items.append("timing_type : rising_edge;")
        group.items.append(f'sdf_cond : "{kind}";')
        for edge in ("rise", "fall"):
            values = delays.get((kind, edge))
            transitions = slews.get((kind, edge))
            if values is None or transitions is None:
                sys.exit(f"liberty: no {kind} {edge} measurement for {port}")
            if complete(values, f"{kind} {edge} delay of {port}"):
                complete(transitions, f"{kind} {edge} slew of {port}")
                group.items.append(table(f"cell_{edge}", "tile_delay", values, len(clock), len(loads), clock, loads))
                group.items.append(table(f"{edge}_transition", "tile_delay", transitions, len(clock), len(loads), clock, loads))
        if len(group.items) > 2:
            groups.append(group)
    return groups


def pins(group):
    for item in group.items:
        if isinstance(item, Group):
            kind, name = item.name()
            if kind == "pin":
                yield item
            elif kind == "bus":
                yield from pins(item)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stock")
    parser.add_argument("arcs")
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.stock) as stream:
        root = parse(stream.readlines())
    arcs = read_arcs(options.arcs)
    libraries = [item for item in root.items if isinstance(item, Group) and item.name()[0] == "library"]
    if len(libraries) != 1:
        sys.exit("liberty: the stock model holds no single library")
    library = libraries[0]
    cells = [item for item in library.items if isinstance(item, Group) and item.name()[0] == "cell"]
    if len(cells) != 1:
        sys.exit("liberty: the stock model holds no single cell")

    # Templates of the measured tables
    check_template = Group("lu_table_template(tile_check)")
    check_template.items += [
        "variable_1 : constrained_pin_transition;",
        "variable_2 : related_pin_transition;",
        f'index_1("{index_text(arcs["index"]["data"])}");',
        f'index_2("{index_text(arcs["index"]["clock"])}");',
    ]
    delay_template = Group("lu_table_template(tile_delay)")
    delay_template.items += [
        "variable_1 : input_net_transition;",
        "variable_2 : total_output_net_capacitance;",
        f'index_1("{index_text(arcs["index"]["clock"])}");',
        f'index_2("{index_text(arcs["index"]["load"])}");',
    ]
    position = library.items.index(cells[0])
    for index, item in enumerate(library.items):
        if isinstance(item, Group) and item.name()[0] == "lu_table_template":
            position = index + 1
    library.items[position:position] = [check_template, delay_template]
    library.items = [
        'comment : "written by flow/scripts/tile_liberty.py from arcs measured on the tile";'
        if isinstance(item, str) and item.startswith("comment") else item
        for item in library.items
    ]

    # Replace the stock arcs of every boundary pin
    clock_budget = arcs["budget"]["clock"][0]
    data_budget = arcs["budget"]["data"][0]
    inputs = set(arcs["check"])
    outputs = set(arcs["delay"])
    seen = set()
    for pin in pins(cells[0]):
        name = pin.name()[1]
        if name == "clk":
            pin.items.insert(pin.items.index(next(i for i in pin.items if str(i).startswith("capacitance"))) + 1,
                             f"max_transition : {clock_budget:.4f};")
            seen.add(name)
            continue
        if name not in inputs and name not in outputs:
            continue
        pin.items = [item for item in pin.items if not (isinstance(item, Group) and item.name()[0] == "timing")]
        if name in inputs:
            capacitance = next(i for i, item in enumerate(pin.items) if str(item).startswith("capacitance"))
            pin.items.insert(capacitance + 1, f"max_transition : {data_budget:.4f};")
            pin.items += check_groups(name, arcs["check"][name], arcs)
        else:
            pin.items += delay_groups(name, arcs["delay"][name], arcs["slew"].get(name, {}), arcs)
        seen.add(name)
    missing = sorted((inputs | outputs | {"clk"}) - seen)
    if missing:
        sys.exit(f"liberty: {len(missing)} measured ports are not pins of the stock model, first {missing[0]}")

    with open(options.output, "w") as out:
        write(root, out)
    print(f"liberty: {options.output} with {len(inputs)} inputs and {len(outputs)} outputs measured")


if __name__ == "__main__":
    main()
