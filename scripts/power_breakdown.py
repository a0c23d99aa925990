"""Groups a layout's per-instance power by unit, clock network part and macro pin, for each load and sweep window."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import Netlist, pin_directions

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--macro-lib", required=True)
parser.add_argument("--dir", required=True, help="folder of the per-instance power files")
parser.add_argument("--load", nargs=4, action="append", default=[], metavar=("LABEL", "STEM", "SAIF", "INTERVAL"),
                    help="a load, its activity and its cycles per codeword (0 without codewords)")
parser.add_argument("--window", nargs=4, action="append", default=[], metavar=("LABEL", "STEM", "SAIF", "SLOT"),
                    help="a sweep window, its activity and the slot that it decodes (-1 for none)")
parser.add_argument("--full", required=True, help="label of the full load")
parser.add_argument("--idle", required=True, help="label of the idle load")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--macro-tolerance-pct", type=float, default=2.0)
parser.add_argument("--algebra", action="store_true",
                    help="per-codeword energies and the ratio algebra, from the windows of tools/power.mk")
parser.add_argument("--text", required=True, help="plain text tables")
parser.add_argument("--rst", help="the same tables in reStructuredText")
parser.add_argument("--spares-in-use", help="a metal-only change's list, whose take lines give each spare in use the "
                    "RTL signal that it builds")
args = parser.parse_args()

# Units by instance name, most specific first. Tool-made cells named after a gate (clone_N_...) take the gate's
# name with its dividers as underscores.
UNITS = [
    ("sequencer", "u_decode_core.u_sequencer."),
    ("code table", "u_decode_core.u_code_table."),
    ("check array", "u_decode_core.u_check_array."),
    ("flip unit", "u_decode_core.u_flip_unit."),
    ("core pipeline", "u_decode_core."),
    ("load unit", "u_load_unit."),
    ("channel ingress", "u_ch_ingress."),
    ("slot control", "u_slot_control."),
    ("decoder config", "u_decoder_config."),
    ("bit store", "u_bit_store."),
    ("drain unit", "u_drain_unit."),
    ("egress", "u_bm_egress."),
    ("reset sync", "u_reset_sync."),
    ("scan-out gates", "scan_out_"),
    ("spare cells", "spare_"),
]
CORE_UNITS = ["sequencer", "code table", "check array", "flip unit", "core pipeline"]
PORT_UNITS = [("ch_axis_", "channel ingress"), ("bm_axis_", "egress"), ("scan_out", "scan-out gates")]


def flat(name):
    return re.sub(r"[.\[\]]", "_", name)


# A spare in use counts in the unit of the RTL signal that it builds.
spare_signals = {}
if args.spares_in_use:
    for line in open(args.spares_in_use):
        words = line.split()
        if words and words[0] == "take":
            if len(words) != 3:
                sys.exit(f"{args.spares_in_use}: not a take line: {line.rstrip()}")
            spare_signals[words[1]] = words[2]
    if not spare_signals:
        sys.exit(f"{args.spares_in_use}: no spare taken")


def unit_of(name):
    name = name.replace("\\", "")
    name = spare_signals.get(name, name)
    plain = re.sub(r"^clone_\d+_", "", name)
    for unit, prefix in UNITS:
        if name.startswith(prefix) or plain.startswith(flat(prefix)):
            return unit
    return None


flop = re.compile(r"^(DFF|SDF)")
gate = re.compile(r"^ICG")
repeater = re.compile(r"^(BUF|HB|INV|CKINV)")
passive = re.compile(r"^(FILLER|TAPCELL|DECAP)")

netlist = Netlist(args.netlist)
directions = pin_directions(args.lef)
drivers, loads = netlist.connections(directions)
net_loads = loads
macro_cells = {cell for cell, pins in directions.items() if "clk" in pins}


def direction_of(cell, pin):
    return directions[cell].get(pin, directions[cell].get(pin.split("[")[0]))


def outputs(name):
    cell, pins = netlist.instances[name]
    return [net for pin, net in pins.items() if direction_of(cell, pin) == "OUTPUT"]


def inputs(name):
    cell, pins = netlist.instances[name]
    return [(pin, net) for pin, net in pins.items() if direction_of(cell, pin) == "INPUT"]


# Clock network
# The tree is traced from the clock port through buffers and inverters. A gate's output starts a gated branch one
# level down, and every buffer below it belongs to the nearest gate above.
clock_cells = {}
gate_depth = {}
frontier = [("clk", 0, None)]
seen = {"clk"}
while frontier:
    net, depth, above = frontier.pop()
    for name, pin in loads.get(net, []):
        cell = netlist.instances[name][0]
        if gate.match(cell) and pin == "CLK":
            gate_depth[name] = depth
            following = (depth + 1, name)
        elif repeater.match(cell):
            clock_cells[name] = (depth, above)
            following = (depth, above)
        else:
            continue
        for out in outputs(name):
            if out not in seen:
                seen.add(out)
                frontier.append((out, *following))
if not gate_depth or not clock_cells:
    sys.exit(f"{args.netlist}: no clock tree found from the port clk")

# Units of registers, gates, macros and ports
unit = {}
unattributed_registers = []
for name, (cell, pins) in netlist.instances.items():
    if flop.match(cell) or gate.match(cell) or cell in macro_cells:
        unit[name] = unit_of(name)
        if unit[name] is None:
            unattributed_registers.append(name)
if unattributed_registers:
    sys.exit(f"registers without a unit: {unattributed_registers[:10]}")


# Gated clock cells take the unit of most of the flops and macro pins that they clock.
sink_units = {}


def sinks(name):
    if name not in sink_units:
        counter = Counter()
        for net in outputs(name):
            for load, pin in loads.get(net, []):
                cell = netlist.instances[load][0]
                if load in clock_cells or (gate.match(cell) and pin == "CLK"):
                    counter.update(sinks(load))
                elif flop.match(cell) or cell in macro_cells:
                    counter[unit[load]] += 1
        sink_units[name] = counter
    return sink_units[name]


clock_unit = {}
for name in list(clock_cells) + list(gate_depth):
    depth = clock_cells[name][0] if name in clock_cells else gate_depth[name]
    if depth == 0:
        clock_unit[name] = unit[name] if name in gate_depth else "clock tree"
    elif sinks(name):
        clock_unit[name] = max(sinks(name).items(), key=lambda item: (item[1], item[0]))[0]
    else:
        sys.exit(f"gated clock cell {name} clocks no flop or macro")

# Logic cells take the unit of the registers, gates, macro pins and ports in their fan-out cone, nearest first.
# Each endpoint at the smallest depth votes once for every path that reaches it.
def is_logic(name):
    cell = netlist.instances[name][0]
    return not (flop.match(cell) or gate.match(cell) or cell in macro_cells or name in clock_cells or passive.match(cell))


def cone_vote(key, ports):
    """Owner of every logic cell by the owners (key of an endpoint instance) of its fan-out cone."""
    endpoint_votes = defaultdict(Counter)
    for name, (cell, pins) in netlist.instances.items():
        if flop.match(cell) or gate.match(cell) or cell in macro_cells:
            for pin, net in inputs(name):
                if pin != "CLK" and pin != "clk":
                    endpoint_votes[net][key(name)] += 1
    for port, direction in netlist.ports.items():
        if direction == "output":
            for prefix, port_owner in ports:
                if port.startswith(prefix):
                    endpoint_votes[port][port_owner] += 1
    owner = {}
    votes = defaultdict(Counter)
    level = {}
    for net, counter in endpoint_votes.items():
        if net in drivers and is_logic(drivers[net][0]):
            votes[drivers[net][0]].update(counter)
    current = list(votes)
    for name in current:
        level[name] = 1
    depth = 1
    while current:
        following = {}
        for name in current:
            owner[name] = max(votes[name].items(), key=lambda item: (item[1], item[0]))[0]
            for pin, net in inputs(name):
                if net in drivers:
                    source = drivers[net][0]
                    if is_logic(source) and level.get(source, depth + 1) == depth + 1:
                        level[source] = depth + 1
                        following.setdefault(source, Counter()).update(votes[name])
        for name, counter in following.items():
            votes[name] = counter
        current = list(following)
        depth += 1
    return owner


unit.update(cone_vote(lambda name: unit[name], PORT_UNITS))


# Power files
def read_instances(stem):
    rows = {}
    path = f"{args.dir}/{stem}.instances"
    with open(path) as table:
        header = table.readline().split()
        if header != ["instance", "master", "internal", "switching", "leakage", "total"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            name, master, *values = line.rstrip("\n").split("\t")
            rows[name.replace("\\", "")] = (master, *[float(value) * 1e3 for value in values])
    missing = [name for name, (cell, pins) in netlist.instances.items() if not passive.match(cell) and name not in rows]
    if missing:
        sys.exit(f"{path}: {len(missing)} instances of the netlist are missing, such as {missing[:3]}")
    return rows


def read_flop_clock(stem):
    clock = {}
    path = f"{args.dir}/{stem}.flop_clock"
    with open(path) as table:
        table.readline()
        for line in table:
            name, internal, *_ = line.rstrip("\n").split("\t")
            clock[name.replace("\\", "")] = float(internal) * 1e3
    if not clock:
        sys.exit(f"{path}: no flops")
    return clock


def report_total(stem):
    for line in open(f"{args.dir}/{stem}.rpt"):
        words = line.split()
        if words[:1] == ["Total"]:
            return float(words[4]) * 1e3
    sys.exit(f"{args.dir}/{stem}.rpt: no total")


# Macro pins, from the toggle counts of the activity and the energies of the macro's Liberty view
def liberty_energies(path):
    energies = {}
    leakage = None
    pin = None
    in_power = False
    for line in open(path):
        text = line.strip()
        match = re.match(r"(pin|bus)\s*\(\s*(\w+)\s*\)", text)
        if match:
            pin = match.group(2)
        if text.startswith("internal_power"):
            in_power = True
        match = re.match(r'values\s*\(\s*"([\d.eE+-]+)', text)
        if in_power and match and pin:
            energies.setdefault(pin, float(match.group(1)))
            in_power = False
        match = re.match(r"cell_leakage_power\s*:\s*([\d.]+)", text)
        if match:
            leakage = float(match.group(1))
    if "clk" not in energies or leakage is None:
        sys.exit(f"{path}: no clock energy or leakage found")
    return energies, leakage


energies, macro_leakage_uw = liberty_energies(args.macro_lib)
macro_names = sorted(name for name, (cell, pins) in netlist.instances.items() if cell in macro_cells)
# OpenSTA takes a pin's internal power from groups on the pin itself, and the macro's view puts those of addr_in and
# wd_in on the bus, so its macro total leaves these two buses out. They are computed here from the view all the same.
MACRO_PARTS = ["clock pin", "enable and write enable", "leakage", "address", "write data"]
MACRO_COUNTED = ["clock pin", "enable and write enable", "leakage"]
MACRO_UNCOUNTED = ["address", "write data"]


def pin_part(pin):
    base = pin.split("[")[0]
    return {"clk": "clock pin", "ce_in": "enable and write enable", "we_in": "enable and write enable",
            "addr_in": "address", "wd_in": "write data"}.get(base)


def read_macro_toggles(path):
    """Toggle counts of every macro pin, and the time at 1 of the enables, in ns."""
    toggles = {name: Counter() for name in macro_names}
    high = {name: Counter() for name in macro_names}
    duration = None
    unit_ns = None
    instance = None
    for line in open(path):
        if line.startswith("(TIMESCALE"):
            match = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)
            unit_ns = int(match.group(1)) * {"ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)] if match else None
        elif line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif line.startswith("(INSTANCE"):
            instance = line.split()[1].replace("\\", "")
        elif instance in toggles:
            match = re.match(r"\((\S+) .*\(T1 (\d+)\).*\(TC (\d+)\)", line)
            if match:
                toggles[instance][match.group(1)] += int(match.group(3))
                high[instance][match.group(1)] += int(match.group(2))
    if duration is None or unit_ns is None:
        sys.exit(f"{path}: no duration or time scale")
    for name in macro_names:
        if not toggles[name] or "ce_in" not in high[name] or "we_in" not in high[name]:
            sys.exit(f"{path}: no pins of macro {name}")
    high = {name: {pin: value * unit_ns for pin, value in pins.items()} for name, pins in high.items()}
    return toggles, high, duration * unit_ns


def macro_power(toggles, duration_ns):
    """mW of each part of each macro; energies are in pJ, so pJ per ns is mW."""
    parts = {}
    for name in macro_names:
        part = Counter()
        for pin, count in toggles[name].items():
            kind = pin_part(pin)
            if kind:
                part[kind] += energies[pin.split("[")[0]] * count / duration_ns
        part["leakage"] = macro_leakage_uw * 1e-3
        parts[name] = part
    return parts


# Grouping of one activity
def group(stem, saif):
    rows = read_instances(stem)
    clock = read_flop_clock(stem)
    reported = report_total(stem)
    toggles, high, duration_ns = read_macro_toggles(saif)
    parts = Counter()
    units = Counter()
    unit_clock = Counter()
    unattributed = 0.0
    for name, (master, internal, switching, leakage, total) in rows.items():
        if name not in netlist.instances:
            sys.exit(f"{stem}: instance {name} is not in the netlist")
        if master in macro_cells:
            parts["macro total"] += total
        elif name in clock_cells:
            depth, above = clock_cells[name]
            parts["tree buffers, not behind a gate" if above is None else "buffers below gates"] += total
            if above is not None:
                unit_clock[clock_unit[name]] += total
        elif name in gate_depth:
            parts["unit gates on the always-on tree" if gate_depth[name] == 0 else "gates below gates"] += total
            unit_clock[clock_unit[name]] += total
        elif flop.match(master):
            pin = clock.get(name)
            if pin is None:
                sys.exit(f"{stem}: no clock-pin power of flop {name}")
            parts["flop clock pins"] += pin
            unit_clock[unit[name]] += pin
            units[unit[name]] += total - pin
        elif name in unit:
            units[unit[name]] += total
        else:
            unattributed += total
        parts["cell leakage"] += leakage if master not in macro_cells else 0.0
    macros = macro_power(toggles, duration_ns)
    macro_parts = Counter()
    for name in macro_names:
        macro_parts.update(macros[name])
    counted = sum(macro_parts[part] for part in MACRO_COUNTED)
    if abs(counted - parts["macro total"]) > args.macro_tolerance_pct / 100 * parts["macro total"]:
        sys.exit(f"{stem}: macro clock, enable and leakage parts from toggles add up to {counted:.4f} mW, the "
                 f"instances give {parts['macro total']:.4f} mW, more than {args.macro_tolerance_pct:g}% apart")
    total = sum(units.values()) + unattributed + sum(
        parts[key] for key in ("tree buffers, not behind a gate", "buffers below gates",
                               "unit gates on the always-on tree", "gates below gates", "flop clock pins",
                               "macro total"))
    if abs(total - reported) > 1e-3 * reported:
        sys.exit(f"{stem}: groups add up to {total:.4f} mW, the report gives {reported:.4f} mW")
    return {"units": units, "parts": parts, "unit_clock": unit_clock, "unattributed": unattributed,
            "macros": macros, "macro_parts": macro_parts, "toggles": toggles, "high": high, "duration_ns": duration_ns,
            "total": reported, "rows": rows}


loads = [(label, stem, saif, int(interval)) for label, stem, saif, interval in args.load]
results = {label: group(stem, saif) for label, stem, saif, interval in loads}
labels = [label for label, *_ in loads]
if args.full not in results or args.idle not in results:
    sys.exit("the full and idle loads must be among the loads")

# Table rows: units without their clock pins, the clock network, then the macros by pin
CLOCK_ROWS = ["tree buffers, not behind a gate", "unit gates on the always-on tree", "gates below gates",
              "buffers below gates", "flop clock pins"]
unit_names = [name for name, _ in UNITS]


def rows_of(result):
    rows = [(name, result["units"][name]) for name in unit_names]
    if result["unattributed"]:
        rows.append(("not attributed", result["unattributed"]))
    rows += [(name, result["parts"][name]) for name in CLOCK_ROWS]
    scale = result["parts"]["macro total"] / sum(result["macro_parts"][name] for name in MACRO_COUNTED)
    rows += [(f"macro {name}", result["macro_parts"][name] * scale) for name in MACRO_COUNTED]
    return rows


lines = []
rst = []


def table(title, header, body, note=None):
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    lines.append(title)
    lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                           for index, (cell, width) in enumerate(zip(header, widths))))
    for row in body:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    if note:
        lines.append(note)
    lines.append("")
    rule = "  ".join("=" * width for width in widths)
    rst.extend([title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
                rule])
    for row in body:
        rst.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    rst.extend([rule, ""])


# Main table
all_rows = {label: rows_of(results[label]) for label in labels}
header = ["Part"] + [f"{label} mW" for label in labels] + [f"{label} %" for label in labels]
body = []
for index, (name, _) in enumerate(all_rows[labels[0]]):
    values = [all_rows[label][index][1] for label in labels]
    body.append([name] + [f"{value:.3f}" for value in values] +
                [f"{100 * value / results[label]['total']:.1f}" for value, label in zip(values, labels)])
body.append(["total"] + [f"{results[label]['total']:.3f}" for label in labels] + ["100.0"] * len(labels))
for name in MACRO_UNCOUNTED:
    body.append([f"macro {name}, not in total"] + [f"{results[label]['macro_parts'][name]:.3f}" for label in labels] +
                [""] * len(labels))
body.append(["total with these"] + [
    f"{results[label]['total'] + sum(results[label]['macro_parts'][name] for name in MACRO_UNCOUNTED):.3f}"
    for label in labels] + [""] * len(labels))
table("Power by unit, clock part and macro pin", header, body,
      "Units exclude their flops' clock pins and their clock branches, which stand in the clock rows. "
      "The macros' address and write-data pins are left out of OpenSTA's total.")

# Units with their own clock
header = ["Unit"] + [f"{label} mW" for label in labels]
body = []
for name in unit_names:
    body.append([name] + [f"{results[label]['units'][name] + results[label]['unit_clock'][name]:.3f}"
                          for label in labels])
body.append(["decode core, all"] + [
    f"{sum(results[label]['units'][name] + results[label]['unit_clock'][name] for name in CORE_UNITS):.3f}"
    for label in labels])
table("Units with their flops' clock pins, gates and gated branches", header, body,
      "Unit gates count with their own unit, gated buffers and lower gates with the unit of most of what they clock.")

# Macros
header = ["Macro part"] + [f"{label} mW" for label in labels]
body = [[name] + [f"{results[label]['macro_parts'][name]:.3f}" for label in labels] for name in MACRO_PARTS]
body.append(["clock, enables and leakage"] + [
    f"{sum(results[label]['macro_parts'][name] for name in MACRO_COUNTED):.3f}" for label in labels])
body.append(["OpenSTA macro total"] + [f"{results[label]['parts']['macro total']:.3f}" for label in labels])
table("Macro power from pin toggles and the Liberty energies", header, body)

header = ["Macro", "slot"]
for label, stem, saif, interval in loads:
    if interval:
        header += [f"{label} clk edges/cw", f"{label} wd toggles/cw"]
body = []
for index, name in enumerate(macro_names):
    row = [re.sub(r"^u_bit_store\.g_macro\[(\d+)\].*", r"\1", name), str(index // 3)]
    for label, stem, saif, interval in loads:
        if interval:
            codewords = results[label]["duration_ns"] / (interval * args.period_ns)
            counts = results[label]["toggles"][name]
            row.append(f"{counts['clk'] / codewords:.0f}")
            row.append(f"{sum(count for pin, count in counts.items() if pin.startswith('wd_in')) / codewords:.0f}")
    body.append(row)
table("Macro clock edges and write-data toggles per codeword", header, body)

# Ratio levers
full = results[args.full]["total"]
others = [label for label in labels if label not in (args.full,)]
header = ["Part", f"{args.full} mW"]
for label in others:
    header += [f"{label} mW", f"{label}/{args.full} %", f"{label} ratio without it %"]
body = []
for index, (name, _) in enumerate(all_rows[args.full]):
    full_part = all_rows[args.full][index][1]
    row = [name, f"{full_part:.3f}"]
    for label in others:
        part = all_rows[label][index][1]
        rest = results[label]["total"] - part
        row += [f"{part:.3f}", f"{100 * part / full_part:.1f}" if full_part > 1e-6 else "-",
                f"{100 * rest / (full - full_part):.1f}"]
    body.append(row)
row = ["total", f"{full:.3f}"]
for label in others:
    row += [f"{results[label]['total']:.3f}", f"{100 * results[label]['total'] / full:.1f}", ""]
body.append(row)
table("Ratio to full load, and the ratio if a part were removed", header, body,
      "A part whose own ratio exceeds the block's ratio raises it; removing it lowers the ratio.")

# Sweep windows
windows = {}
if args.window:
    idle = results[args.idle]
    own_key = "decoding slot's macros"

    def window_groups(result, slot):
        core = sum(result["units"][name] + result["unit_clock"][name] for name in CORE_UNITS)
        store = result["units"]["bit store"] + result["unit_clock"]["bit store"]
        macros = sum(sum(result["macros"][name][part] for part in MACRO_COUNTED) for name in macro_names)
        own = sum(sum(result["macros"][name][part] for part in MACRO_COUNTED) for index, name in enumerate(macro_names)
                  if index // 3 == slot)
        data = sum(result["macros"][name]["write data"] for name in macro_names)
        return {"decode core": core, "bit store": store, "macros": macros, own_key: own, "write data": data,
                "whole block": result["total"]}

    idle_groups = window_groups(idle, -1)
    header = ["Window", "cycles", "decode core nJ", "bit store nJ", "macros nJ", "own slot's macros nJ", "block nJ",
              "block above idle nJ", "macro write data nJ"]
    body = []
    window_results = {}
    for label, stem, saif, slot in args.window:
        result = group(stem, saif)
        window_results[label] = result
        duration = result["duration_ns"]
        groups = window_groups(result, int(slot))
        energy = {key: value * duration * 1e-3 for key, value in groups.items()}
        energy["above idle"] = energy["whole block"] - idle_groups["whole block"] * duration * 1e-3
        energy["cycles"] = duration / args.period_ns
        windows[label] = energy
        body.append([label, f"{energy['cycles']:.0f}", f"{energy['decode core']:.3f}",
                     f"{energy['bit store']:.3f}", f"{energy['macros']:.3f}",
                     f"{energy[own_key]:.3f}" if int(slot) >= 0 else "-",
                     f"{energy['whole block']:.3f}", f"{energy['above idle']:.3f}", f"{energy['write data']:.3f}"])
    table("Energy of single sweeps and phases", header, body,
          "Above idle: the window's energy less the idle load's power over the same time. Macros as OpenSTA counts "
          "them; the write data column is the Liberty energy of the wd_in pins, which OpenSTA leaves out.")

    # Each window by unit, above the idle load over the same time
    def unit_rows(result):
        rows = [(name, result["units"][name] + result["unit_clock"][name]) for name in unit_names]
        rows.append(("not attributed", result["unattributed"]))
        rows.append(("clock tree above the gates", result["parts"]["tree buffers, not behind a gate"]))
        scale = result["parts"]["macro total"] / sum(result["macro_parts"][name] for name in MACRO_COUNTED)
        rows += [(f"macro {name}", result["macro_parts"][name] * scale) for name in MACRO_COUNTED]
        return rows

    idle_rows = unit_rows(idle)
    window_labels = [label for label, *_ in args.window]
    above = {}
    for label in window_labels:
        duration = window_results[label]["duration_ns"]
        above[label] = [(name, (value - idle_value) * duration * 1e-3)
                        for (name, value), (_, idle_value) in zip(unit_rows(window_results[label]), idle_rows)]
    header = ["Part, nJ above idle"] + window_labels
    body = [[name] + [f"{dict(above[label])[name]:.3f}" for label in window_labels] for name, _ in idle_rows]
    body.append(["decode core, all"] + [f"{sum(dict(above[label])[name] for name in CORE_UNITS):.3f}"
                                        for label in window_labels])
    body.append(["block, as OpenSTA counts it"] + [f"{windows[label]['above idle']:.3f}" for label in window_labels])
    for name in MACRO_UNCOUNTED:
        body.append([f"macro {name}, not in OpenSTA's"] + [
            f"{window_results[label]['macro_parts'][name] * window_results[label]['duration_ns'] * 1e-3:.3f}"
            for label in window_labels])
    table("Energy of each window above the idle load, by unit", header, body,
          "Units with their flops' clock pins, gates and gated branches, as in the second unit table. The idle load "
          "spends no macro address or write-data energy, so those rows stand whole.")

    # Macro accesses, counted from the activity and priced by the macro's Liberty view
    # A macro's gated clock pulses once for each cycle of its chip enable, so the two counts must agree.
    access_energy = {"read": 2 * energies["clk"] + 2 * energies["ce_in"],
                     "write": 2 * energies["clk"] + 2 * energies["ce_in"] + 2 * energies["we_in"]}
    header = ["Window", "slot", "reads", "writes", "clock pin nJ", "enables nJ", "address nJ", "wd toggles",
              "write data nJ"]
    body = []
    for label in window_labels:
        result = window_results[label]
        for slot in range(3):
            counts = Counter()
            for index, name in enumerate(macro_names):
                if index // 3 != slot:
                    continue
                enabled = result["high"][name]["ce_in"] / args.period_ns
                written = result["high"][name]["we_in"] / args.period_ns
                pulses = result["toggles"][name]["clk"] / 2
                if abs(pulses - enabled) > 1.01 or written > enabled + 0.01:
                    sys.exit(f"{label}: macro {name} has {pulses:g} clock pulses, {enabled:.2f} cycles of chip "
                             f"enable and {written:.2f} of write enable")
                counts["reads"] += enabled - written
                counts["writes"] += written
                counts["wd toggles"] += sum(count for pin, count in result["toggles"][name].items()
                                            if pin.startswith("wd_in"))
                for part in ("clock pin", "enable and write enable", "address", "write data"):
                    counts[part] += result["macros"][name][part] * result["duration_ns"] * 1e-3
            if not (counts["reads"] or counts["writes"] or counts["wd toggles"]):
                continue
            body.append([label, str(slot), f"{counts['reads']:.0f}", f"{counts['writes']:.0f}",
                         f"{counts['clock pin']:.3f}", f"{counts['enable and write enable']:.3f}",
                         f"{counts['address']:.3f}", f"{counts['wd toggles']:.0f}", f"{counts['write data']:.3f}"])
    table("Macro accesses of each window, by slot", header, body,
          f"By the macro's Liberty view a read costs {access_energy['read']:.3f} pJ at the clock and enable pins and a "
          f"write {access_energy['write']:.3f} pJ, with {energies['addr_in']:.3f} pJ for each address toggle and "
          f"{energies['wd_in']:.3f} pJ for each write-data toggle, whether the macro is written or not.")

    # Register groups of the decode core and the bit store
    # A group is a register of the RTL, its flops named alike but for their indices. Logic cells take the group of
    # their fan-out cone as they take the unit, and gated clock cells the group of most of the flops they clock.
    def register_group(name):
        name = re.sub(r"^clone_\d+_", "", name.replace("\\", ""))
        return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", name))

    register_of = {name: register_group(name) for name, (cell, pins) in netlist.instances.items()
                   if flop.match(cell) or gate.match(cell) or cell in macro_cells}
    register_of.update(cone_vote(lambda name: register_of[name], [(prefix, owner) for prefix, owner in PORT_UNITS]))
    group_sinks = {}

    def sink_groups(name):
        if name not in group_sinks:
            counter = Counter()
            for net in outputs(name):
                for load, pin in net_loads.get(net, []):
                    cell = netlist.instances[load][0]
                    if load in clock_cells or (gate.match(cell) and pin == "CLK"):
                        counter.update(sink_groups(load))
                    elif flop.match(cell) or cell in macro_cells:
                        counter[register_of[load]] += 1
            group_sinks[name] = counter
        return group_sinks[name]

    for name in list(clock_cells) + list(gate_depth):
        above_gate = clock_cells[name][1] if name in clock_cells else gate_depth[name]
        if above_gate is not None and above_gate != 0 and sink_groups(name):
            register_of[name] = max(sink_groups(name).items(), key=lambda item: (item[1], item[0]))[0]

    group_units = ["sequencer", "code table", "check array", "flip unit", "core pipeline", "bit store"]

    def register_energy(result):
        energy = Counter()
        for name, (master, internal, switching, leakage, total) in result["rows"].items():
            owner = register_of.get(name)
            if owner is not None and master not in macro_cells and unit_of(owner) in group_units:
                energy[owner] += total * result["duration_ns"] * 1e-3 if "duration_ns" in result else total
        return energy

    group_labels = [label for label in ("partial_init", "full_init", "partial_pass1", "full_pass1")
                    if label in window_results]
    if group_labels:
        idle_energy = register_energy({"rows": idle["rows"]})
        group_above = {}
        for label in group_labels:
            duration = window_results[label]["duration_ns"]
            energy = register_energy(window_results[label])
            group_above[label] = {name: energy[name] - idle_energy[name] * duration * 1e-3
                                  for name in set(energy) | set(idle_energy)}
        ranked = sorted(group_above[group_labels[0]], key=lambda name: -group_above[group_labels[0]][name])
        header = ["Register group, nJ above idle"] + group_labels
        body = [[name] + [f"{group_above[label].get(name, 0.0):.3f}" for label in group_labels]
                for name in ranked[:40]]
        body.append(["others"] + [f"{sum(group_above[label].get(name, 0.0) for name in ranked[40:]):.3f}"
                                  for label in group_labels])
        table("Register groups of the decode core and bit store, by window", header, body,
              "Each group with its flops' clock pins, the logic of its fan-in cone and the gated clock cells of its "
              "flops. Units as in the table above; unit gates stay with their units.")

# Per-codeword energies and the ratio algebra
if args.algebra:
    needed = ["partial_load", "partial_init", "partial_pass1", "partial_drain", "partial_idle", "full_init",
              "full_pass1", "full_pass2"]
    missing = [name for name in needed if name not in windows]
    if missing:
        sys.exit(f"the algebra needs the windows {missing}")
    loads_by_label = {label: interval for label, stem, saif, interval in loads}
    partial_label = next(label for label in labels if label not in (args.full, args.idle))
    idle_power = results[args.idle]["total"]
    full_interval = loads_by_label[args.full] * args.period_ns
    partial_interval = loads_by_label[partial_label] * args.period_ns
    constant = idle_power * partial_interval * 1e-3
    partial_codeword = (results[partial_label]["total"] - idle_power) * partial_interval * 1e-3
    full_codeword = (results[args.full]["total"] - idle_power) * full_interval * 1e-3

    idle_parts = dict(rows_of(results[args.idle]))
    always_on = idle_parts["tree buffers, not behind a gate"] + idle_parts["unit gates on the always-on tree"]
    always_on_leakage = sum(row[3] for name, row in results[args.idle]["rows"].items()
                            if (name in clock_cells and clock_cells[name][1] is None) or gate_depth.get(name) == 0)
    leakage = results[args.idle]["parts"]["cell leakage"] - always_on_leakage
    header = ["Constant part", "mW", f"nJ per {loads_by_label[partial_label]} cycles"]
    body = [["macro leakage", f"{idle_parts['macro leakage']:.3f}",
             f"{idle_parts['macro leakage'] * partial_interval * 1e-3:.3f}"],
            ["always-on clock (tree and unit gates)", f"{always_on:.3f}", f"{always_on * partial_interval * 1e-3:.3f}"],
            ["other standard-cell leakage", f"{leakage:.3f}", f"{leakage * partial_interval * 1e-3:.3f}"]]
    rest = idle_power - idle_parts["macro leakage"] - always_on - leakage
    body.append(["other idle switching", f"{rest:.3f}", f"{rest * partial_interval * 1e-3:.3f}"])
    body.append(["idle load, total", f"{idle_power:.3f}", f"{constant:.3f}"])
    table("Constant part, from the idle load", header, body)

    load_share = {name: windows[name]["cycles"] / loads_by_label[args.full] for name in ("full_init", "full_pass1",
                                                                                       "full_pass2")}
    phases = [("loading", windows["partial_load"]["above idle"]),
              ("initializing sweep", windows["partial_init"]["above idle"]),
              ("pass 1, with flips", windows["partial_pass1"]["above idle"]),
              ("cancelled pass 2 and draining", windows["partial_drain"]["above idle"]),
              ("gap until the next codeword", windows["partial_idle"]["above idle"])]
    header = ["Phase of one codeword", "nJ above the constant part"]
    body = [[name, f"{value:.3f}"] for name, value in phases]
    body.append(["sum of the windows", f"{sum(value for _, value in phases):.3f}"])
    body.append([f"{partial_label} load, whole run", f"{partial_codeword:.3f}"])
    loading = windows["partial_load"]["above idle"]
    draining = windows["partial_drain"]["above idle"]
    full_rows = [("initializing sweep, with the drain and a third of a load", windows["full_init"]["above idle"]),
                 ("pass 1, with a third of a load", windows["full_pass1"]["above idle"]),
                 ("pass 2, with a third of a load", windows["full_pass2"]["above idle"])]
    body += [[f"{args.full}: {name}", f"{value:.3f}"] for name, value in full_rows]
    body.append([f"{args.full}: sum of the windows", f"{sum(value for _, value in full_rows):.3f}"])
    body.append([f"{args.full} load, whole run", f"{full_codeword:.3f}"])
    pass_two = windows["full_pass2"]["above idle"] - loading * load_share["full_pass2"]
    body.append([f"{args.full}: pass 2 less its share of loading", f"{pass_two:.3f}"])
    table("Energy per codeword", header, body)

    ratio = (constant + partial_codeword) / (constant + 2 * full_codeword)
    common = (2 * (constant + partial_codeword) - (constant + 2 * full_codeword)) / (constant + 2 * full_codeword) ** 2
    per_constant = (partial_codeword - 2 * full_codeword) / (constant + 2 * full_codeword) ** 2
    target = 0.40
    constant_needed = ((constant + partial_codeword) - target * (constant + 2 * full_codeword)) / (1 - target)
    common_needed = ((constant + partial_codeword) - target * (constant + 2 * full_codeword)) / (1 - 2 * target)
    lines.append("Ratio algebra, over one partial-load interval")
    lines.append(f"  C = idle power x {loads_by_label[partial_label]} cycles = {constant:.3f} nJ")
    lines.append(f"  E1 = energy of one codeword at one pass above C = {partial_codeword:.3f} nJ")
    lines.append(f"  E2 = energy of one codeword at two passes above C = {full_codeword:.3f} nJ")
    lines.append(f"  ratio = (C + E1) / (C + 2 x E2) = {100 * ratio:.1f}%")
    lines.append(f"  a saving of 1 nJ per codeword in a phase of both loads changes it by {100 * common:+.2f} points; "
                 f"{common_needed:.2f} nJ per codeword reach 40%")
    lines.append(f"  a constant saving of 1 mW changes it by {100 * per_constant * partial_interval * 1e-3:+.2f} "
                 f"points; {constant_needed / (partial_interval * 1e-3):.2f} mW reach 40%")
    lines.append(f"  a saving in pass 2 alone raises it")
    lines.append("")
    rst.extend(["Ratio algebra, over one partial-load interval", "", "::", ""] +
               ["  " + line for line in lines[-8:-1]] + [""])

open(args.text, "w").write("\n".join(lines))
if args.rst:
    open(args.rst, "w").write("\n".join(rst))
print("\n".join(lines))
