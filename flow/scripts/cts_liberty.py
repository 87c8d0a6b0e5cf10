#!/usr/bin/env python3
"""Liberty copy with the insertion delay that the tree builder balances"""

import argparse
import os
import re
import sys

from strip_clock_power import group_end


def pin_bodies(text, names):
    """Yield (start, end) of the body of each named pin group, braces included."""
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.group(1) in names:
            start = match.end() - 1
            yield match.group(1), start, group_end(text, start)


def clock_tree_value(body, kind):
    """Rising value of a scalar min or max clock tree path in a pin body, or None."""
    match = re.search(r"timing_type\s*:\s*" + kind + r"_clock_tree_path\s*;", body)
    if not match:
        return None
    starts = [group.start() for group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body[:match.start()])]
    if not starts:
        sys.exit(f"cts_liberty: the {kind} clock tree path lies outside a timing group")
    timing_start = starts[-1]
    timing_end = group_end(body, body.index("{", timing_start))
    rise = re.search(r"cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"\s*([-0-9.eE+]+)\s*\"\s*\)",
                     body[timing_start:timing_end])
    if not rise:
        sys.exit(f"cts_liberty: the {kind} clock tree path has no scalar rising value")
    return float(rise.group(1)), timing_start, timing_end


def timing_group(kind, value):
    return (f"\n        timing() {{\n"
            f"            timing_type : {kind}_clock_tree_path;\n"
            f"            timing_sense : positive_unate;\n"
            f"            cell_rise(scalar) {{ values(\"{value:.4f}\"); }}\n"
            f"            cell_fall(scalar) {{ values(\"{value:.4f}\"); }}\n"
            f"        }}\n    ")


def rewrite(body, insertion):
    """Replace the pin's clock tree paths by one insertion delay for both."""
    for kind in ("max", "min"):
        while (found := clock_tree_value(body, kind)) is not None:
            body = body[:found[1]] + body[found[2]:]
    closing = body.rindex("}")
    return body[:closing] + timing_group("min", insertion) + timing_group("max", insertion) + body[closing:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pins", required=True, help="clock pins, separated by commas")
    parser.add_argument("--insertion", type=float, help="insertion delay to state, in ps")
    parser.add_argument("--midpoint", action="store_true",
                        help="state the midpoint of the pin's own min and max clock tree paths")
    arguments = parser.parse_args()
    if (arguments.insertion is None) == (not arguments.midpoint):
        sys.exit("cts_liberty: give exactly one of --insertion and --midpoint")

    with open(arguments.source) as handle:
        text = handle.read()
    unit = re.search(r"\btime_unit\s*:\s*\"1(ps|ns)\"\s*;", text)
    if not unit:
        sys.exit(f"cts_liberty: no time unit of 1ps or 1ns in {arguments.source}")
    scale = 1.0 if unit.group(1) == "ps" else 1e-3
    names = set(arguments.pins.split(","))
    pieces = []
    position = 0
    done = []
    for name, start, end in pin_bodies(text, names):
        body = text[start:end]
        if arguments.midpoint:
            earliest = clock_tree_value(body, "min")
            latest = clock_tree_value(body, "max")
            if earliest is None or latest is None:
                sys.exit(f"cts_liberty: pin {name} has no min and max clock tree path")
            insertion = (earliest[0] + latest[0]) / 2
            print(f"cts_liberty: {name} clock tree paths {earliest[0] / scale:.1f} to {latest[0] / scale:.1f} ps, "
                  f"stated as {insertion / scale:.1f} ps")
        else:
            insertion = arguments.insertion * scale
            print(f"cts_liberty: {name} stated with an insertion delay of {arguments.insertion:.1f} ps")
        pieces.append(text[position:start])
        pieces.append(rewrite(body, insertion))
        position = end
        done.append(name)
    pieces.append(text[position:])
    missing = names - set(done)
    if missing:
        sys.exit(f"cts_liberty: no pin {', '.join(sorted(missing))} in {arguments.source}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.target)), exist_ok=True)
    with open(arguments.target, "w") as handle:
        handle.write("".join(pieces))
    print(f"cts_liberty: wrote {arguments.target}")


if __name__ == "__main__":
    main()
