"""LVT cells of a layout and their leakage by unit, path group and slack band, from the tables of cell_slack.tcl."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="cell table: instance, master, slack, leakage, start and end of its worst path")
parser.add_argument("paths", help="path table: worst path of each endpoint with its LVT cells")
parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings, for the loop stages and recovery")
args = parser.parse_args()

# Loop stages by the registers that end them, and the ECO stage's recovery, as the flow's settings give them
settings = open(args.settings).read()
block = re.search(r"set LOOP_STAGES \{(.*?)\n\}", settings, re.S)
floor = re.search(r"set VT_RECOVERY_FLOOR (\S+)", settings)
cost = re.search(r"set VT_RECOVERY_COST (\S+)", settings)
if not (block and floor and cost):
    sys.exit(f"{args.settings}: no LOOP_STAGES, VT_RECOVERY_FLOOR or VT_RECOVERY_COST")
stages = [(stage, patterns.split()) for stage, patterns in re.findall(r"(\w+) \{([^}]*)\}", block.group(1))]
floor = float(floor.group(1))
cost = float(cost.group(1))


def table(name):
    with open(name) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"{name}: no rows")
    return rows


cells = table(args.cells)
paths = table(args.paths)

BANDS = [0, 15, 30, 50, 70, 100, 150, 200]
BAND_NAMES = ["under 0 ps"] + [f"{low} to {high} ps" for low, high in zip(BANDS, BANDS[1:])] + \
    [f"{BANDS[-1]} ps and more", "no path"]
MACRO = re.compile(r"\.u_macro$")


def band(slack):
    if slack is None:
        return BAND_NAMES[-1]
    return BAND_NAMES[sum(1 for bound in BANDS if slack >= bound)]


def instance(point):
    return point.rsplit("/", 1)[0] if "/" in point else ""


# Units are the top-level instances, and the decode core's own units; its clock gates count to the core.
def hierarchy(name):
    parts = name.split(".")
    if parts[0] == "u_decode_core" and len(parts) > 2 and parts[1].startswith("u_") and not parts[1].endswith("_gate"):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else None


units = {hierarchy(row["instance"]) for row in cells} - {None}


# Copies of clock gates that the tree builder made (clone_N_...) carry their gate's name with underscores.
def unit(point):
    if not point:
        return "no path"
    if "/" not in point:
        return "ports"
    name = instance(point)
    found = hierarchy(name)
    if found:
        return found
    plain = re.sub(r"^clone_\d+_", "", name)
    matches = [unit for unit in units if plain.startswith(unit.replace(".", "_") + "_")]
    return max(matches, key=len) if matches else "top"


def group(start, end):
    if not end:
        return "no path"
    for stage, patterns in stages:
        if any(fnmatchcase(instance(end), pattern) for pattern in patterns):
            return f"loop stage {stage}"
    if "/" not in end:
        return "to output ports"
    if end.endswith("/ENA"):
        return "to clock gate enables"
    if MACRO.search(instance(end)):
        return "to macros"
    if MACRO.search(instance(start)):
        return "from macros"
    if "/" not in start:
        return "from input ports"
    return "other registers"


# cells
totals = defaultdict(lambda: [0, 0.0])
groups = {name: defaultdict(lambda: [0, 0.0, None]) for name in ("unit", "path group", "slack band")}
for row in cells:
    flavour = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[row["master"].rsplit("_", 1)[1]]
    leakage = float(row["leakage_nw"])
    totals[flavour][0] += 1
    totals[flavour][1] += leakage
    if flavour != "LVT":
        continue
    slack = None if row["slack_ps"] == "none" else float(row["slack_ps"])
    keys = {"unit": unit(row["endpoint"]), "path group": group(row["startpoint"], row["endpoint"]),
            "slack band": band(slack)}
    # A clock gate's slack is that of the paths from its registers, so it goes by its own name.
    if row["master"].startswith("ICG"):
        keys["unit"] = unit(row["instance"] + "/GCLK")
        keys["path group"] = "clock gates"
    for name, key in keys.items():
        entry = groups[name][key]
        entry[0] += 1
        entry[1] += leakage
        if slack is not None and (entry[2] is None or slack < entry[2]):
            entry[2] = slack

count = sum(number for number, _ in totals.values())
print(f"{count} cells, leakage {sum(leakage for _, leakage in totals.values()) / 1e3:.1f} uW")
for flavour in sorted(totals):
    number, leakage = totals[flavour]
    print(f"  {flavour:5} {number:6} cells ({100.0 * number / count:.1f}%), leakage {leakage / 1e3:.1f} uW")
lvt_cells = max(totals["LVT"][0], 1)
for name, entries in groups.items():
    print(f"\nLVT cells by {name}, worst slack through them")
    order = sorted(entries, key=BAND_NAMES.index) if name == "slack band" else \
        sorted(entries, key=lambda key: -entries[key][1])
    for key in order:
        number, leakage, worst = entries[key]
        worst_text = "none" if worst is None else f"{worst:.1f} ps"
        share = 100.0 * number / lvt_cells
        print(f"  {key:34} {number:6} ({share:4.1f}%)  {leakage / 1e3:7.1f} uW  worst {worst_text}")

# endpoint paths, and how many the slack above the floor would let go to RVT whole
print(f"\nEndpoints' worst paths with LVT cells, by slack band (RVT taken {cost:g} slower, {floor:g} ps kept)")
bands = defaultdict(lambda: [0, 0, 0.0, 0.0, 0])
for row in paths:
    if int(row["lvt_cells"]) == 0:
        continue
    slack = float(row["slack_ps"])
    entry = bands[band(slack)]
    entry[0] += 1
    entry[1] += int(row["lvt_cells"])
    entry[2] += float(row["lvt_delay_ps"])
    entry[3] += float(row["delay_ps"])
    entry[4] += cost * float(row["lvt_delay_ps"]) <= slack - floor
for key in sorted(bands, key=BAND_NAMES.index):
    number, lvt, lvt_delay, delay, whole = bands[key]
    print(f"  {key:16} {number:6} paths, {lvt / number:4.1f} LVT cells and {lvt_delay / number:3.0f} of"
          f" {delay / number:3.0f} ps in LVT on average, {whole} could be RVT whole")
