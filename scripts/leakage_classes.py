"""Cell leakage of a layout at one load by class and threshold voltage, from the instance power of power_breakdown.tcl."""

import argparse
import re
import sys
from collections import defaultdict

from netlist import Netlist, pin_directions

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--instances", required=True, help="per-instance power of the load (power_breakdown.tcl)")
parser.add_argument("--report", required=True, help="the power report of the same load, for its leakage total")
parser.add_argument("--hold-pattern", required=True, help="name pattern of the hold repair's buffers")
parser.add_argument("--repair-cells", help="cells that the ECO stage's repair added, one name and cell a line")
parser.add_argument("--cells", help="table of every cell with its class, flavour and leakage")
args = parser.parse_args()

flop = re.compile(r"^(DFF|SDF|DHL|DLL)")
gate = re.compile(r"^ICG")
repeater = re.compile(r"^(BUF|HB|INV|CKINV)")
passive = re.compile(r"^(FILLER|TAPCELL|DECAP)")
hold = re.compile(args.hold_pattern)
flavour_of = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CLASSES = ["flops", "clock gates", "clock buffers", "hold buffers", "logic"]

netlist = Netlist(args.netlist)
directions = pin_directions(args.lef)
drivers, loads = netlist.connections(directions)
macro_cells = {cell for cell, pins in directions.items() if "clk" in pins}


def outputs(name):
    cell, pins = netlist.instances[name]
    return [net for pin, net in pins.items() if directions[cell].get(pin, directions[cell].get(pin.split("[")[0])) ==
            "OUTPUT"]


# Clock network, traced from the clock port through buffers, inverters and gates
clock_buffers = set()
frontier = ["clk"]
seen = {"clk"}
while frontier:
    net = frontier.pop()
    for name, pin in loads.get(net, []):
        cell = netlist.instances[name][0]
        if repeater.match(cell):
            clock_buffers.add(name)
        elif not (gate.match(cell) and pin == "CLK"):
            continue
        for out in outputs(name):
            if out not in seen:
                seen.add(out)
                frontier.append(out)
if not clock_buffers:
    sys.exit(f"{args.netlist}: no clock buffer found from the port clk")


def kind(name, cell):
    if flop.match(cell):
        return "flops"
    if gate.match(cell):
        return "clock gates"
    if name in clock_buffers:
        return "clock buffers"
    if repeater.match(cell) and hold.search(name):
        return "hold buffers"
    return "logic"


# instance power
with open(args.instances) as stream:
    header = stream.readline().split()
    if header != ["instance", "master", "internal", "switching", "leakage", "total"]:
        sys.exit(f"{args.instances}: header {header} is not that of power_breakdown.tcl")
    rows = {}
    for number, line in enumerate(stream, 2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"{args.instances}:{number}: unparsed line {line.strip()!r}")
        rows[fields[0].replace("\\", "")] = (fields[1], float(fields[4]))
if not rows:
    sys.exit(f"{args.instances}: no instance")

# The instances must add up to the report's leakage less the macros', within what the decap cells leak, which
# power_breakdown.tcl leaves out.
report = open(args.report).read()
total_row = re.search(r"^Total\s+\S+\s+\S+\s+(\S+)\s+\S+", report, re.M)
macro_row = re.search(r"^Macro\s+\S+\s+\S+\s+(\S+)\s+\S+", report, re.M)
if not (total_row and macro_row):
    sys.exit(f"{args.report}: no Total or Macro row")
reported = float(total_row.group(1)) - float(macro_row.group(1))

names = {name.replace("\\", "") for name, (cell, pins) in netlist.instances.items()
         if not passive.match(cell) and cell not in macro_cells}
missing = sorted(names - set(rows))
if missing:
    sys.exit(f"{len(missing)} cells of the netlist have no power row, {missing[:5]}")

added = set()
if args.repair_cells:
    for number, line in enumerate(open(args.repair_cells), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"{args.repair_cells}:{number}: unparsed line {line.strip()!r}")
        added.add(words[0].replace("\\", ""))

totals = defaultdict(lambda: [0, 0.0])
hold_cells = defaultdict(lambda: [0, 0.0, 0, 0.0])
table = []
for name in sorted(names):
    master, leakage = rows[name]
    suffix = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if not suffix:
        sys.exit(f"{name}: master {master} is no kit cell")
    flavour = flavour_of[suffix.group(1)]
    group = kind(name, master)
    totals[(group, flavour)][0] += 1
    totals[(group, flavour)][1] += leakage
    if group == "hold buffers":
        hold_cells[master][0] += 1
        hold_cells[master][1] += leakage
        if name in added:
            hold_cells[master][2] += 1
            hold_cells[master][3] += leakage
    table.append((name, master, group, flavour, leakage))
counted = sum(leakage for _, leakage in totals.values())
if not 0.0 <= reported - counted <= 0.005 * reported:
    sys.exit(f"cells add up to {counted * 1e6:.2f} uW of leakage, the report gives {reported * 1e6:.2f} uW")

if args.cells:
    with open(args.cells, "w") as stream:
        stream.write("instance\tmaster\tclass\tflavour\tleakage_nw\n")
        for name, master, group, flavour, leakage in table:
            stream.write(f"{name}\t{master}\t{group}\t{flavour}\t{leakage * 1e9:.4f}\n")

# tables in uW
cells = sum(number for number, _ in totals.values())
lvt = sum(number for (group, flavour), (number, _) in totals.items() if flavour == "LVT")
print(f"leakage {counted * 1e6:.2f} uW in {cells} cells, LVT {lvt} cells ({100.0 * lvt / cells:.1f}%), report"
      f" {reported * 1e6:.2f} uW with the decap cells")
print(f"{'class':14} {'LVT cells':>9} {'LVT uW':>8} {'RVT cells':>9} {'RVT uW':>8} {'SLVT cells':>10} {'SLVT uW':>8}"
      f" {'all uW':>8}")
for group in CLASSES:
    line = f"{group:14}"
    for flavour in ("LVT", "RVT", "SLVT"):
        number, leakage = totals.get((group, flavour), (0, 0.0))
        line += f" {number:9} {leakage * 1e6:8.2f}" if flavour != "SLVT" else f" {number:10} {leakage * 1e6:8.2f}"
    line += f" {sum(totals.get((group, flavour), (0, 0.0))[1] for flavour in flavour_of.values()) * 1e6:8.2f}"
    print(line)
print(f"hold buffers by cell ({args.hold_pattern}), all and those of the ECO stage's repair")
for master in sorted(hold_cells, key=lambda master: -hold_cells[master][1]):
    number, leakage, eco_number, eco_leakage = hold_cells[master]
    eco = f"{eco_number:6} {eco_leakage * 1e6:8.2f} uW" if args.repair_cells else "not given"
    print(f"  {master:24} {number:6} {leakage * 1e6:8.2f} uW  {eco}")
if args.repair_cells:
    print(f"  {'all':24} {sum(entry[0] for entry in hold_cells.values()):6}"
          f" {sum(entry[1] for entry in hold_cells.values()) * 1e6:8.2f} uW"
          f"  {sum(entry[2] for entry in hold_cells.values()):6}"
          f" {sum(entry[3] for entry in hold_cells.values()) * 1e6:8.2f} uW")
