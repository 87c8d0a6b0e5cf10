"""Timing triage"""
# Run in the flow's environment: make tile-triage TRIAGE_STAGE=4_cts TRIAGE_CORNER=fast

import os
import re
from collections import Counter

from openroad import Design, Tech

PATHS = 10

stage = os.environ.get("TRIAGE_STAGE", "3_place")
corner = os.environ.get("TRIAGE_CORNER", "slow")
results = os.environ["RESULTS_DIR"]
report_path = os.path.join(os.environ["REPORTS_DIR"], f"triage_{stage}_{corner}.txt")

# Load one corner alone
tech = Tech()
for lib in os.environ[f"{corner.upper()}_LIB_FILES"].split():
    tech.readLiberty(lib)
design = Design(tech)
design.readDb(os.path.join(results, f"{stage}.odb"))
if stage[0] >= "4":
    design.evalTclString("set ::clock_tree_built 1")
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/setRC.tcl")

# Parasitics of the stage: extracted after routing, from the global routes, or from placement
# Extracted parasitics come first, so that the port budgets count from the routed clock arrival.
if stage.startswith("6_"):
    design.evalTclString(f"read_spef {os.path.join(results, '6_final.spef')}")
design.evalTclString(f"read_sdc {os.environ['FLOW_SDC_FILE']}")
if stage.startswith("5_"):
    design.evalTclString("estimate_parasitics -global_routing")
elif not stage.startswith("6_"):
    design.evalTclString("set_wire_rc -clock -layer M5")
    design.evalTclString("estimate_parasitics -placement")


def tcl(command):
    return design.evalTclString(command)


def module_of(name):
    """RTL module path and register of an instance or pin name."""
    name = name.replace("\\", "")
    instance = name.rsplit("/", 1)[0] if "/" in name else name
    register = re.sub(r"\$_.*$", "", instance)
    register = re.sub(r"\[\d+\]$", "", register)
    parts = re.split(r"[/.]", register)
    return ".".join(parts[:-1]) or "(top)", parts[-1]


# Summary figures
wns = float(tcl("sta::time_sta_ui [sta::worst_slack_cmd max]"))
tns = float(tcl("sta::time_sta_ui [sta::total_negative_slack_cmd max]"))
hold = float(tcl("sta::time_sta_ui [sta::worst_slack_cmd min]"))
failing = int(tcl("sta::endpoint_violation_count max"))

# Worst endpoints with their depth, over all paths and between registers alone
def worst_paths(selection):
    tcl(f"""
set ::triage_rows {{}}
foreach path_end [find_timing_paths -path_delay max {selection} -group_path_count {PATHS} -endpoint_path_count 1 -sort_by_slack] {{
  set cells {{}}
  foreach point [get_property $path_end points] {{
    set inst [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {{[lsearch -exact $cells $inst] < 0}} {{ lappend cells $inst }}
  }}
  lappend ::triage_rows [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [expr {{[llength $cells] - 1}}]]
}}
""")
    found = []
    for index in range(int(tcl("llength $::triage_rows"))):
        row = [tcl(f"lindex $::triage_rows {index} {field}") for field in range(4)]
        found.append((float(row[0]), row[1], row[2], int(row[3])))
    return found


rows = worst_paths("")
internal = worst_paths("-from [all_registers] -to [all_registers]")

# Stages behind the failing endpoints
stages = Counter()
for slack, start, end, depth in rows + internal:
    stages[(module_of(start)[0] + "." + module_of(start)[1], module_of(end)[0] + "." + module_of(end)[1])] += 1

# Threshold voltage shares of the standard cells
flavors = Counter()
area = 0.0
block = design.getBlock()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.getName().startswith("TAPCELL"):
        continue
    flavors[master.getName().rsplit("_", 1)[-1]] += 1
    area += master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
cells = sum(flavors.values())
shares = ", ".join(f"{name} {count / cells:.1%}" for name, count in sorted(flavors.items()))

lines = [
    f"Timing triage of {stage} at the {corner} corner",
    "",
    f"WNS {wns:.1f} ps, TNS {tns:.1f} ps, failing endpoints {failing}, worst hold {hold:.1f} ps",
    f"{cells} standard cells, {area:.0f} um2; threshold voltages: {shares}",
    "",
    f"{'slack ps':>9}  {'depth':>5}  startpoint -> endpoint",
]
for slack, start, end, depth in rows:
    lines.append(f"{slack:9.1f}  {depth:5d}  {start} -> {end}")
lines += ["", "Between registers:", f"{'slack ps':>9}  {'depth':>5}  startpoint -> endpoint"]
for slack, start, end, depth in internal:
    lines.append(f"{slack:9.1f}  {depth:5d}  {start} -> {end}")
lines += ["", "Register stages among these paths:"]
for (start, end), number in stages.most_common():
    lines.append(f"  {number:3d}  {start} -> {end}")
text = "\n".join(lines) + "\n"
print(text)
with open(report_path, "w") as report:
    report.write(text)
print(f"triage: wrote {report_path}")
