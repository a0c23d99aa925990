"""Writes a DEF whose nets matching a pattern take their statements, wires included, from a second DEF."""

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("routed")
parser.add_argument("--nets", default="spare_*_tie0")
parser.add_argument("--drop-pin-via", metavar="NET", help="leave out the first via onto a cell pin (M1) of this net")
parser.add_argument("--output", required=True)
args = parser.parse_args()

start = re.compile(r"^\s*-\s+(\S+)")


def net_statements(path):
    """Lines before the nets, the nets as (name, text) in order, and the lines after them."""
    head, nets, tail = [], [], []
    part = head
    current = None
    with open(path) as stream:
        for line in stream:
            if part is head and line.startswith("NETS "):
                head.append(line)
                part = nets
            elif part is nets and line.startswith("END NETS"):
                part = tail
                tail.append(line)
            elif part is nets:
                match = start.match(line)
                if current is None and match:
                    current = [match.group(1), line]
                elif current is not None:
                    current[1] += line
                if current is not None and line.rstrip().endswith(";"):
                    nets.append(tuple(current))
                    current = None
            else:
                part.append(line)
    if not nets or not tail:
        sys.exit(f"{path}: no NETS section")
    return head, nets, tail


head, nets, tail = net_statements(args.layout)
routed = {name: text for name, text in net_statements(args.routed)[1] if fnmatch.fnmatch(name, args.nets)}
wanted = [name for name, text in nets if fnmatch.fnmatch(name, args.nets)]
missing = [name for name in wanted if name not in routed]
if not wanted or missing:
    sys.exit(f"{len(wanted)} nets match {args.nets}, {len(missing)} of them not in {args.routed}: {missing[:4]}")
if args.drop_pin_via:
    if args.drop_pin_via not in routed:
        sys.exit(f"net {args.drop_pin_via} not among the nets taken")
    lines = routed[args.drop_pin_via].splitlines(keepends=True)
    vias = [index for index, line in enumerate(lines) if re.match(r"^\s*NEW M1 \( \d+ \d+ \) \S+\s*$", line)]
    if not vias:
        sys.exit(f"net {args.drop_pin_via} has no via onto M1")
    print(f"{args.drop_pin_via}: left out {lines[vias[0]].strip()}")
    routed[args.drop_pin_via] = "".join(lines[:vias[0]] + lines[vias[0] + 1:])
with open(args.output, "w") as out:
    out.writelines(head)
    out.writelines(routed.get(name, text) for name, text in nets)
    out.writelines(tail)
print(f"{len(wanted)} nets from {args.routed} written into {args.output}")
