#!/usr/bin/env python3
"""Liberty copy without clock-pin energy or leakage"""

import os
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group whose body opens at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"strip_clock_power: unbalanced braces after offset {start}")


def strip(text):
    """Remove every internal_power group from the pins marked as clocks."""
    pieces = []
    position = 0
    removed = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.start() < position:
            continue
        body_start = match.end() - 1
        body_end = group_end(text, body_start)
        body = text[body_start:body_end]
        if not re.search(r"\bclock\s*:\s*true\s*;", body):
            continue
        kept = body
        while (power := re.search(r"\binternal_power\s*\(\s*\)\s*\{", kept)):
            end = group_end(kept, power.end() - 1)
            kept = kept[:power.start()] + kept[end:]
            removed.append(match.group(1))
        pieces.append(text[position:body_start])
        pieces.append(kept)
        position = body_end
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_clock_power.py KIT.lib COPY.lib")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    copy, removed = strip(text)
    if not removed:
        sys.exit(f"strip_clock_power: no clock pin in {source} has internal power")

    # Zero the cell's leakage too
    # The power check adds power.macro_mw to what the view states, and the specification's 2.0 mW is the
    # macro's whole power, leakage included.
    copy, count = re.subn(r"\bcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0;", copy)
    if count != 1:
        sys.exit(f"strip_clock_power: {source} has {count} cell_leakage_power lines, not one")
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(copy)
    print(f"strip_clock_power: removed the internal power of {', '.join(sorted(set(removed)))} and the leakage in {target}")


if __name__ == "__main__":
    main()
