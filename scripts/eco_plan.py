"""Figures of a metal-only change's plan: each spare taken with its group, distance and wire delay at SS, the nets
that gain a load, the clock nets that gain a flop, and the nets that the change reroutes."""

import argparse
import gzip
import re
import sys

from netlist import Netlist, pin_directions

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the start layout's netlist")
parser.add_argument("def_file", help="the start layout's DEF")
parser.add_argument("mapping", help="the change's spares and wires")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True, help="SS Liberty of every flavour used")
parser.add_argument("--wire-ff-per-um", type=float, default=0.173)
args = parser.parse_args()

netlist = Netlist(args.netlist)
directions = pin_directions(args.lef)
drivers, loads = netlist.connections(directions)

# Places
places = {}
text = open(args.def_file).read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
if not places:
    sys.exit("eco_plan: no placed component in " + args.def_file)

# Drive of each output, as the slope of its slowest delay table, and input pin capacitance
drive = {}
capacitance = {}
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    library = opener(path, "rt").read()
    for cell_match in re.finditer(r"\n  cell \((\w+)\) \{(.*?)\n  \}", library, re.S):
        cell, body = cell_match.groups()
        for pin_match in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
            pin, pin_body = pin_match.groups()
            cap = re.search(r"\n      capacitance : ([\d.]+);", pin_body)
            if cap:
                capacitance[(cell, pin)] = float(cap.group(1))
            slopes = []
            for table in re.finditer(r"cell_(?:rise|fall) \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                                     r"\s*values \((.*?)\);", pin_body, re.S):
                loads_index = [float(value) for value in table.group(2).split(",")]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
                slopes.append((rows[2][3] - rows[2][2]) / (loads_index[3] - loads_index[2]))
            if slopes:
                drive[(cell, pin)] = max(drive.get((cell, pin), 0.0), max(slopes))
if not drive:
    sys.exit("eco_plan: no delay table read from the Liberty files")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# The change
taken = {}
wires = []
for number, line in enumerate(open(args.mapping), 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "take" and len(words) == 3:
        taken[words[1]] = words[2]
    elif words[0] == "wire" and len(words) == 4:
        wires.append(tuple(words[1:]))
    else:
        sys.exit(f"{args.mapping}:{number}: not a take or wire line: {line.rstrip()}")

for instance, pin, net in wires:
    if instance not in netlist.instances or instance not in places:
        sys.exit(f"eco_plan: no placed instance {instance}")
    cell = netlist.instances[instance][0]
    if pin not in directions.get(cell, {}):
        sys.exit(f"eco_plan: {cell} has no pin {pin}")
    if not net.startswith("eco_") and net not in drivers and net not in loads:
        sys.exit(f"eco_plan: no net {net} in the start layout")

# Pins of every net after the change
after = {}
old_net = {}
for name, (cell, pins) in netlist.instances.items():
    for pin, net in pins.items():
        after.setdefault(net, set()).add((name, pin))
for instance, pin, net in wires:
    previous = netlist.instances[instance][1].get(pin)
    old_net[(instance, pin)] = previous
    if previous is not None:
        after[previous].discard((instance, pin))
    after.setdefault(net, set()).add((instance, pin))


def net_driver(net):
    for instance, pin in after.get(net, ()):
        cell = netlist.instances[instance][0]
        if directions[cell].get(pin) == "OUTPUT":
            return instance, pin
    return None


def group_of(instance):
    match = re.match(r"spare_(x\d+_y\d+)_", instance)
    return match.group(1) if match else "-"


# Each spare: its farthest input source and output load, and the wire delay of both at the plan's figures
print("spare                     type     group    RTL signal                          in um  in ps  out um  out ps")
for instance, signal in taken.items():
    cell = netlist.instances[instance][0]
    here = places[instance]
    in_um = in_ps = out_um = out_ps = 0.0
    for pin, direction in directions[cell].items():
        net = next((n for (i, p, n) in wires if i == instance and p == pin), None)
        if net is None:
            continue
        others = [places[i] for (i, p) in after[net] if i != instance and i in places]
        if not others:
            continue
        far = max(distance(here, other) for other in others)
        if direction == "INPUT":
            source = net_driver(net)
            near = min(distance(here, places[i]) for (i, p) in after[net] if i != instance and i in places)
            slope = drive.get((netlist.instances[source[0]][0], source[1]), 0.0) if source else 0.0
            if near > in_um:
                in_um, in_ps = near, near * args.wire_ff_per_um * slope
        elif direction == "OUTPUT":
            slope = drive.get((cell, pin), 0.0)
            out_um, out_ps = far, far * args.wire_ff_per_um * slope
    print(f"{instance:25s} {cell.split('_')[0]:8s} {group_of(instance):8s} {signal:35s} {in_um:5.1f} {in_ps:6.1f} "
          f"{out_um:7.1f} {out_ps:7.1f}")

# Existing nets that gain loads, with the load and its delay behind their driver
print()
print("existing net              driver                              added um  added fF  added ps  pins")
changed = set()
for instance, pin, net in wires:
    changed.add(net)
    if old_net[(instance, pin)] is not None:
        changed.add(old_net[(instance, pin)])
for net in sorted(n for n in changed if not n.startswith("eco_")):
    source = net_driver(net)
    gained = [(i, p) for (i, p) in after[net] if (i, p, net) in {(w[0], w[1], w[2]) for w in wires}]
    if not gained or source is None:
        continue
    existing = [places[i] for (i, p) in after[net] if (i, p) not in gained and i in places]
    added_um = sum(min(distance(places[i], other) for other in existing) for (i, p) in gained) if existing else 0.0
    added_ff = added_um * args.wire_ff_per_um + sum(capacitance.get((netlist.instances[i][0], p), 0.0) for (i, p) in gained)
    cell = netlist.instances[source[0]][0]
    slope = drive.get((cell, source[1]), 0.0)
    print(f"{net:25s} {source[0][:28] + '.' + source[1]:35s} {added_um:8.1f} {added_ff:9.2f} {added_ff * slope:9.1f}  "
          f"{len(after[net])}")

# Nets rerouted: every net that gains or loses a pin
new_nets = sorted(n for n in changed if n.startswith("eco_"))
old_nets = sorted(n for n in changed if not n.startswith("eco_"))
print()
print(f"nets rerouted: {len(changed)} ({len(new_nets)} new, {len(old_nets)} of the start layout)")
for net in old_nets + new_nets:
    print(f"  {net}")
