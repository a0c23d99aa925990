"""Share of a netlist's flops whose clock comes through a clock gate."""

import argparse
import re
import sys
from collections import Counter

from netlist import Netlist, idle_spares, pin_directions

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--min-share-pct", type=float, default=92.0)
parser.add_argument("--spare-prefix", default="spare")
args = parser.parse_args()

netlist = Netlist(args.netlist)
directions = pin_directions(args.lef)
drivers, loads = netlist.connections(directions)
flop = re.compile(r"^(DFF|SDF)")
repeater = re.compile(r"^(BUF|HB|INV)")
gate = re.compile(r"^ICG")


# The source of a clock pin, through the tree's buffers and inverters
def source(net):
    for _ in range(len(netlist.instances)):
        if net not in drivers:
            return "port" if net == args.clock else "unclocked"
        name, pin = drivers[net]
        cell, pins = netlist.instances[name]
        if gate.match(cell):
            return "gate"
        if not repeater.match(cell):
            return cell
        net = pins["A"]
    return "loop"


# Spare flops that no change has wired in have their clock tied low, so they are counted apart.
spares = idle_spares(netlist, directions, loads, args.spare_prefix)
sources = Counter()
spare_flops = 0
for name, (cell, pins) in netlist.instances.items():
    if flop.match(cell) and name in spares:
        spare_flops += 1
    elif flop.match(cell):
        sources[source(pins.get("CLK", ""))] += 1
flops = sum(sources.values())
gates = sum(1 for cell, pins in netlist.instances.values() if gate.match(cell))
if flops == 0:
    sys.exit(f"{args.netlist}: no flops found")
share = 100.0 * sources["gate"] / flops
print(f"clock gating: {sources['gate']} of {flops} flops behind {gates} clock gates ({share:.2f}%), "
      f"{sources['port']} on the clock port, spare flops: {spare_flops}, not gated")

failures = []
others = {source: count for source, count in sources.items() if source not in ("gate", "port")}
if others:
    failures.append(f"flops clocked from neither a gate nor {args.clock}: {others}")
if share < args.min_share_pct:
    failures.append(f"{share:.2f}% of flops behind clock gates, below {args.min_share_pct:g}%")
for failure in failures:
    print("FAIL " + failure)
sys.exit(1 if failures else 0)
