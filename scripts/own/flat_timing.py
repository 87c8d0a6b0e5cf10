#!/usr/bin/env python3
# Flat timing against the top on tile views

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LIMIT_PS = 10.0
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
SIDES = {"model": "views", "flat": "flat"}


def report(message):
    print(f"timing: {message}", flush=True)


def number(text):
    return None if text == "none" else float(text)


# Run one sta session and return what it printed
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
    report(f"{SIDES[view]} at {corner} started (log {log})")
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPT)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    result = {"status": status, "reference": {}, "worst": {}, "pins": {}, "drv": {}, "ended": False}
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == "REFERENCE":
            result["reference"][fields[3]] = (fields[4], float(fields[5]))
        elif len(fields) == 6 and fields[0] == "SLACK" and fields[4] == "all":
            result["worst"][fields[3]] = number(fields[5])
        elif len(fields) == 7 and fields[0] == "PIN":
            result["pins"][(fields[3], fields[4], fields[5])] = number(fields[6])
        elif len(fields) == 5 and fields[0] == "DRV":
            result["drv"][fields[3]] = int(fields[4])
        elif line == f"END {view} {corner}":
            result["ended"] = True
    report(f"{SIDES[view]} at {corner} ended with status {status}, {len(result['pins'])} pin slacks")
    return result


# Return the sections that a session left out
def missing(result):
    gaps = [] if result["status"] == 0 and result["ended"] else ["a clean end"]
    gaps += [] if result["reference"] else ["reference registers"]
    gaps += [f"worst {check} slack" for check in ("setup", "hold") if check not in result["worst"]]
    for check in ("setup", "hold"):
        for group in ("boundary", "port"):
            if not any(key[:2] == (check, group) for key in result["pins"]):
                gaps.append(f"{check} slacks of each {group} pin")
    gaps += [f"{rule} count" for rule in ("slew", "capacitance") if rule not in result["drv"]]
    return gaps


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

    failures = 0
    for corner in ("slow", "fast"):
        flat = results[("flat", corner)]
        views = results[("model", corner)]
        gaps = [f"{SIDES[view]}: {gap}" for view in ("flat", "model") for gap in missing(results[(view, corner)])]
        if gaps:
            report(f"a session at {corner} failed or left out {', '.join(gaps)}")
            failures += 1
            continue

        # Hold both sides to the same port budgets
        for clock in sorted(set(flat["reference"]) | set(views["reference"])):
            flat_pin, flat_arrival = flat["reference"].get(clock, ("none", 0.0))
            views_pin, views_arrival = views["reference"].get(clock, ("none", 0.0))
            report(f"{clock} port budgets at {corner} count from {views_pin} at {views_arrival:.2f} ps on the views "
                   f"and from {flat_pin} at {flat_arrival:.2f} ps flat")
            if flat_pin != views_pin:
                report(f"{clock} port budgets at {corner} count from different registers, so no port path compares")
                failures += 1

        for check in ("setup", "hold"):
            # Compare the worst slacks
            flat_worst = flat["worst"][check]
            views_worst = views["worst"][check]
            print(f"FIGURE views_{check}_slack_{corner}_ps {views_worst}")
            print(f"FIGURE flat_{check}_slack_{corner}_ps {flat_worst}")
            if flat_worst is None or flat_worst < 0:
                report(f"flat {check} slack at {corner} is {flat_worst} ps, under 0")
                failures += 1
            if flat_worst is not None and views_worst is not None:
                difference = views_worst - flat_worst
                print(f"FIGURE {check}_worst_{corner}_difference_ps {difference:.2f}")
                if abs(difference) > LIMIT_PS:
                    report(f"worst {check} at {corner}: views differ from flat by {difference:.2f} ps, "
                           f"over {LIMIT_PS} ps")
                    failures += 1

            # Compare the paths through each tile pin and each port
            for group in ("boundary", "port"):
                names = {key[2] for key in list(flat["pins"]) + list(views["pins"]) if key[:2] == (check, group)}
                compared = 0
                over = 0
                worst = None
                for name in sorted(names):
                    flat_slack = flat["pins"].get((check, group, name))
                    views_slack = views["pins"].get((check, group, name))
                    if flat_slack is None and views_slack is None:
                        continue
                    if flat_slack is None or views_slack is None:
                        report(f"{check} through {name} at {corner} is timed on one side only "
                               f"(views {views_slack}, flat {flat_slack})")
                        failures += 1
                        continue
                    compared += 1
                    difference = views_slack - flat_slack
                    if abs(difference) > LIMIT_PS:
                        over += 1
                    if worst is None or abs(difference) > abs(worst[0]):
                        worst = (difference, name, views_slack, flat_slack)
                if worst is None:
                    report(f"no {group} path compares for {check} at {corner}")
                    failures += 1
                    continue
                difference, name, views_slack, flat_slack = worst
                report(f"{check} at {corner}: {compared} {group} pins compared, widest through {name}, "
                       f"views {views_slack:.2f} ps, flat {flat_slack:.2f} ps")
                print(f"FIGURE {check}_{group}_{corner}_difference_ps {difference:.2f}")
                if over:
                    report(f"{check} at {corner}: {over} {group} pins differ by over {LIMIT_PS} ps")
                    failures += 1

        # Check electrical limits flat
        for rule in ("slew", "capacitance"):
            print(f"FIGURE flat_{rule}_violations_{corner} {flat['drv'][rule]}")
            print(f"FIGURE views_{rule}_violations_{corner} {views['drv'][rule]}")
            if flat["drv"][rule] > 0:
                report(f"flat timing at {corner} breaks {flat['drv'][rule]} {rule} limits")
                failures += 1

    # Verdict
    if failures:
        print("FAIL flat timing")
        return 1
    print("PASS flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
