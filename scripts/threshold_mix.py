"""Counts the cells of a netlist or DEF by threshold voltage and holds the SLVT share to its limit."""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="Verilog netlist or DEF")
parser.add_argument("--max-slvt-pct", type=float, default=35.0)
args = parser.parse_args()

# Fill, decap and taps are no logic, so they stay out of the share
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
cell = re.compile(r"^\s*(?:-\s+\S+\s+)?(\w+)_ASAP7_75t_(R|L|SL)\s")
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

counts = Counter()
with open(args.layout) as stream:
    for line in stream:
        match = cell.match(line)
        if match and not physical.match(match.group(1)):
            counts[flavours[match.group(2)]] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"{args.layout}: no kit cells found")
shares = {flavour: 100.0 * counts[flavour] / total for flavour in ("RVT", "LVT", "SLVT")}
print("threshold mix: " + ", ".join(f"{flavour} {counts[flavour]} ({shares[flavour]:.1f}%)" for flavour in shares)
      + f" of {total} cells")
if shares["SLVT"] > args.max_slvt_pct:
    sys.exit(f"SLVT share {shares['SLVT']:.1f}% is over {args.max_slvt_pct:g}%")
