#!/usr/bin/env python3
# Flat timing against the top on tile views

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LIMIT_PS = 10.0
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"


def report(message):
    print(f"timing: {message}", flush=True)


# Run one sta session and return its slack lines
def session(args, view, corner):
    log = Path(args.work) / f"{view}_{corner}.log"
    environment = dict(os.environ)
    environment.update({
        "OWN_VIEW": view,
        "OWN_CORNER": corner,
        "OWN_LIBERTY": getattr(args, f"liberty_{corner}"),
        "OWN_TILE_VIEW": args.tile_view.format(corner=corner),
        "OWN_TILE_NETLIST": args.tile_netlist,
        "OWN_TOP_NETLIST": args.top_netlist,
        "OWN_TILE_SPEF": args.tile_spef.format(kit_corner=KIT_CORNERS[corner]),
        "OWN_TOP_SPEF": args.top_spef.format(kit_corner=KIT_CORNERS[corner]),
        "OWN_SDC": args.sdc,
    })
    report(f"{view} view at {corner} started (log {log})")
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPT)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    slacks = {}
    for line in log.read_text().splitlines():
        match = re.match(r"^SLACK (\w+) (\w+) (\w+) (\w+) (\S+)$", line)
        if match:
            slacks[match.group(3, 4)] = None if match.group(5) == "none" else float(match.group(5))
        match = re.match(r"^DRV (\w+) (\w+) (slew|capacitance) (\d+)$", line)
        if match:
            slacks[("drv", match.group(3))] = int(match.group(4))
    report(f"{view} view at {corner} ended with status {status}, {len(slacks)} slacks")
    return status, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty-slow", required=True)
    parser.add_argument("--liberty-fast", required=True)
    parser.add_argument("--tile-view", required=True, help="Liberty view, with {corner}")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="with {kit_corner}, SS or FF")
    parser.add_argument("--top-spef", required=True, help="with {kit_corner}, SS or FF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)

    # Time each corner flat and on the views
    runs = [(view, corner) for corner in ("slow", "fast") for view in ("flat", "model")]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(runs, pool.map(lambda run: session(args, *run), runs)))

    # Compare the paths that cross the tile boundary
    failures = 0
    for corner in ("slow", "fast"):
        flat_status, flat = results[("flat", corner)]
        model_status, model = results[("model", corner)]
        if flat_status != 0 or model_status != 0 or len(flat) != 8 or len(model) != 8:
            report(f"a session at {corner} failed or gave no slacks")
            failures += 1
            continue
        for check in ("setup", "hold"):
            print(f"FIGURE flat_{check}_slack_{corner}_ps {flat[(check, 'all')]}")
            print(f"FIGURE model_{check}_slack_{corner}_ps {model[(check, 'all')]}")
            if flat[(check, "all")] is None or flat[(check, "all")] < 0:
                report(f"flat {check} slack at {corner} is {flat[(check, 'all')]} ps, under 0")
                failures += 1
            for side in ("into_tiles", "out_of_tiles"):
                flat_slack = flat[(check, side)]
                model_slack = model[(check, side)]
                if flat_slack is None or model_slack is None:
                    report(f"{check} {side} at {corner}: no path in one of the views")
                    failures += 1
                    continue
                difference = model_slack - flat_slack
                print(f"FIGURE {check}_{side}_{corner}_flat_ps {flat_slack:.2f}")
                print(f"FIGURE {check}_{side}_{corner}_model_ps {model_slack:.2f}")
                print(f"FIGURE {check}_{side}_{corner}_difference_ps {difference:.2f}")
                if abs(difference) > LIMIT_PS:
                    report(f"{check} {side} at {corner}: views differ by {difference:.2f} ps, over {LIMIT_PS} ps")
                    failures += 1
        for rule in ("slew", "capacitance"):
            print(f"FIGURE flat_{rule}_violations_{corner} {flat[('drv', rule)]}")
            print(f"FIGURE model_{rule}_violations_{corner} {model[('drv', rule)]}")
            if flat[("drv", rule)] > 0:
                report(f"flat timing at {corner} breaks {flat[('drv', rule)]} {rule} limits")
                failures += 1

    # Verdict
    if failures:
        print("FAIL flat timing")
        return 1
    print("PASS flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
