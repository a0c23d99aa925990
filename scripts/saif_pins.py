"""Rewrites the simulator's activity of a netlist's nets as the activity of every cell pin on them."""

import argparse
import re
import sys

from netlist import Netlist

parser = argparse.ArgumentParser()
parser.add_argument("activity", help="SAIF with the nets of the design's top level")
parser.add_argument("netlist")
parser.add_argument("--scope", default="ldpc_decoder_tb/dut")
parser.add_argument("--window", nargs=2, type=int, help="start and end of the wanted window, in the file's unit")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# The nets of the wanted scope come before its first inner instance, whose lines are then passed over.
header = {}
nets = {}
scope = []
wanted = args.scope.split("/")
entry = re.compile(r"^\((\S+)\s+(\(T0 .*\))\)\s*$")
for line in open(args.activity):
    words = line.split()
    if line.startswith("(TIMESCALE") or line.startswith("(DURATION"):
        header[words[0][1:]] = line.strip()
    elif line.startswith("(INSTANCE"):
        scope.append(words[1].replace("\\", ""))
    elif scope == wanted:
        match = entry.match(line.strip())
        if match:
            nets[match.group(1).replace("\\", "")] = match.group(2)
if not nets or "DURATION" not in header:
    sys.exit(f"{args.activity}: no nets under {args.scope}")
duration = int(header["DURATION"].split()[1].rstrip(")"))
if args.window and duration != args.window[1] - args.window[0]:
    sys.exit(f"{args.activity}: lasts {duration}, not the window of {args.window[1] - args.window[0]}")


# The reader takes names as they stand and splits them at the divider, so a name may not hold one.
def checked(name):
    if "/" in name or "(" in name or ")" in name:
        sys.exit(f"name {name} cannot stand in the activity file")
    return name


netlist = Netlist(args.netlist)
pins = missing = 0
with open(args.output, "w") as out:
    out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
    out.write('(PROGRAM_NAME "scripts/saif_pins.py")\n(DIVIDER / )\n')
    out.write(f"{header['TIMESCALE']}\n{header['DURATION']}\n")
    for name in wanted:
        out.write(f"(INSTANCE {checked(name)}\n")
    out.write("(NET\n")
    for port in netlist.ports:
        if port in nets:
            out.write(f"({checked(port)} {nets[port]})\n")
    out.write(")\n")
    for name, (cell, connections) in netlist.instances.items():
        lines = []
        for pin, net in connections.items():
            if net in nets:
                lines.append(f"({checked(pin)} {nets[net]})\n")
            else:
                missing += 1
        pins += len(lines)
        if lines:
            out.write(f"(INSTANCE {checked(name)}\n(NET\n{''.join(lines)})\n)\n")
    out.write(")\n" * (len(wanted) + 1))
print(f"saif_pins: {pins} pins from {len(nets)} nets, {missing} pins on nets without activity")
if missing:
    sys.exit(f"{missing} pins have no activity in {args.activity}")
