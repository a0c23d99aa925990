"""Picks a steady-state window from the traffic marks that a testbench run printed."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("marks", help="log of the run with its MARK lines")
parser.add_argument("--start", required=True, help="status:N, status:last or end, with +CYCLES after it")
parser.add_argument("--end", required=True)
parser.add_argument("--period-ns", type=float, required=True)
args = parser.parse_args()

marks = {}
passed = False
for line in open(args.marks):
    words = line.split()
    if words[:1] == ["MARK"]:
        marks.setdefault(words[1], []).append(float(words[3]))
    passed = passed or line.strip() == "BENCH PASS"
if not passed:
    sys.exit(f"{args.marks}: the run did not pass")


def time_ns(spec):
    point, _, cycles = spec.partition("+")
    kind, _, number = point.partition(":")
    times = marks.get(kind, [])
    if kind == "end":
        index = 0
    elif number == "last":
        index = len(times) - 1
    else:
        index = int(number) - 1
    if not 0 <= index < len(times):
        sys.exit(f"{args.marks}: no mark {point}")
    return times[index] + int(cycles or 0) * args.period_ns


start = time_ns(args.start)
end = time_ns(args.end)
if end - start < 100 * args.period_ns:
    sys.exit(f"window from {start} to {end} ns is shorter than 100 cycles")

# status intervals inside the window, in cycles
inside = [time for time in marks.get("status", []) if start <= time <= end]
intervals = [round((later - earlier) / args.period_ns) for earlier, later in zip(inside, inside[1:])]
print(f"window {args.start} to {args.end}: {start:.3f} to {end:.3f} ns, {(end - start) / args.period_ns:.0f} cycles, "
      f"status intervals {intervals}", file=sys.stderr)
print(round(start * 1000), round(end * 1000))
