"""Hand-off views: their presence before the check, and the reports of the sessions that read them after it."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")


class ReportError(Exception):
    pass


def prepare(args):
    """Every view is there and not empty; the SDC gets a copy whose port delays count from the clock port."""
    missing = [name for name in args.views if not Path(name).is_file() or Path(name).stat().st_size == 0]
    for name in missing:
        print(f"FAIL view missing or empty: {name}")
    if missing:
        return 1

    # The Liberty view's arcs count from its clock pin, where the wrapper has no register to refer to, and the
    # wrapper's top is not the block.
    text = Path(args.sdc).read_text()
    delays = 0
    lines = []
    for line in text.splitlines():
        if line.startswith("current_design "):
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            line, count = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
            delays += 1
        lines.append(line)
    if delays == 0:
        print(f"FAIL no port delays in {args.sdc}")
        return 1
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"views present: {len(args.views)}; {delays} port delays of {args.sdc} now count from the clock port")
    return 0


def read_report(path, kind, sections):
    """Lines of a session's report by section; a missing report, section or end, or an unknown line, is an error."""
    if not path.is_file():
        raise ReportError(f"{path}: report missing")
    rows = {}
    section = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if number == 1:
            if fields[:2] != ["view_check", kind]:
                raise ReportError(f"{path}:1: not a {kind} report")
            continue
        if ended:
            raise ReportError(f"{path}:{number}: line after the end")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "section" and len(fields) == 2 and fields[1] in sections:
            section = fields[1]
            rows[section] = []
        elif section is not None and fields[0] in sections[section]:
            width = sections[section][fields[0]]
            if (width is None and len(fields) < 2) or (width is not None and len(fields) != width):
                raise ReportError(f"{path}:{number}: {len(fields)} fields in a {fields[0]} line")
            rows[section].append(fields)
        else:
            raise ReportError(f"{path}:{number}: line not understood: {line[:80]}")
    if not ended:
        raise ReportError(f"{path}: report ends early")
    for name in sections:
        if name not in rows:
            raise ReportError(f"{path}: section {name} missing")
    return rows


def one(rows, key, path):
    found = [row for row in rows if row[0] == key]
    if len(found) != 1:
        raise ReportError(f"{path}: {len(found)} {key} lines, where one is expected")
    return found[0]


def number(text, path):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}: not a number: {text}")


TIMING_SECTIONS = {
    "libraries": {"corner": 4, "liberty": 3, "netlist": 4, "spef": 4},
    "constraints": {"sdc": 4},
    "ports": {"port": 6},
}


def timing_ports(path):
    rows = read_report(path, "timing", TIMING_SECTIONS)
    ports = {}
    for fields in rows["ports"]:
        ports[fields[1]] = (fields[2], number(fields[3], path), number(fields[4], path), number(fields[5], path))
    if not ports:
        raise ReportError(f"{path}: no ports")
    return rows, ports


def port_constraints(path):
    """Period, uncertainties and port delays of the SDC copy, in its own unit."""
    period = None
    uncertainty = {}
    delays = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"create_clock .*-period ([\d.]+)", line)
        if found:
            period = float(found.group(1))
        found = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+)", line)
        if found:
            uncertainty[found.group(1)] = float(found.group(2))
        found = re.match(r"set_(input|output)_delay ([-\d.]+) .*-(min|max) .*\[get_ports \{([^}]*)\}\]$", line)
        if found:
            delays[(found.group(4), found.group(3))] = float(found.group(2))
    if period is None or set(uncertainty) != {"setup", "hold"} or not delays:
        raise ReportError(f"{path}: no clock period, uncertainty or port delays")
    return period, uncertainty, delays


def figure(port, direction, side, slack, constraints):
    """Setup or hold time at an input, or clock-to-output time at an output, from the clock port's edge."""
    period, uncertainty, delays = constraints
    delay = delays.get((port, "max" if side == "late" else "min"))
    if delay is None:
        return None
    if side == "late":
        return period - uncertainty["setup"] - delay - slack
    if direction == "input":
        return delay - uncertainty["hold"] - slack
    return slack + uncertainty["hold"] - delay


FIGURES = {("input", "late"): "setup", ("input", "early"): "hold",
           ("output", "late"): "clock-to-output, late", ("output", "early"): "clock-to-output, early"}


def compare_corner(folder, corner, constraints, exempt, tolerance, failures):
    """One corner's Liberty view against flat timing; failures are added to the list, report lines returned."""
    lines = []
    flat_rows, flat = timing_ports(folder / f"flat_{corner}.rpt")
    spef = one(flat_rows["libraries"], "spef", f"flat_{corner}.rpt")
    # The timer only warns of a SPEF net that the netlist lacks, so its log is read for those warnings.
    unmatched = [line for line in (folder / f"flat_{corner}.log").read_text().splitlines()
                 if line.startswith("Warning") and spef[1] in line]
    if unmatched or int(spef[2]) or int(spef[3]):
        failures.append(f"{spef[1]}: {len(unmatched)} warnings of the reader, {spef[2]} drivers unannotated, "
                        f"{spef[3]} partly")
        failures.extend(f"  {line}" for line in unmatched[:3])
    else:
        lines.append(f"{spef[1]}: every net matched and every driven net annotated")
    model_rows, model = timing_ports(folder / f"model_{corner}.rpt")
    one(model_rows["libraries"], "liberty", f"model_{corner}.rpt")
    if set(flat) != set(model):
        failures.append(f"{corner}: ports differ between the netlist and the Liberty view")
        return lines

    lines.append(f"{corner}: port figures in ps from the clock port's edge, flat against the Liberty view")
    lines.append(f"  {'ports':22} {'figure':24} {'flat':>8} {'view':>8} {'diff':>6} {'worst diff':>10}")
    worst = {}
    for port in sorted(flat):
        direction, flat_late, flat_early, latency = flat[port]
        _, model_late, model_early, _ = model[port]
        for side, flat_slack, model_slack in (("late", flat_late, model_late), ("early", flat_early, model_early)):
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                failures.append(f"{corner} {port} {side}: timed in only one of flat and view")
                continue
            difference = flat_slack - model_slack
            if port in exempt and side == "late":
                # The bound ignores the clock's latency, which the view's arc counts in.
                if latency is None:
                    failures.append(f"{corner} {port}: no clock latency at its register")
                    continue
                lines.append(f"  {port}: view less flat slack {-difference:.1f} ps, less the latency "
                             f"{latency:.1f} ps of its register: {-difference - latency:.1f} ps ({exempt[port]})")
                difference += latency
            if abs(difference) > tolerance:
                failures.append(f"{corner} {port} {side}: slack {model_slack:.1f} ps in the view, "
                                f"{flat_slack:.1f} ps flat")
            flat_figure = figure(port, direction, side, flat_slack, constraints)
            model_figure = figure(port, direction, side, model_slack, constraints)
            if flat_figure is None:
                continue
            group = (re.sub(r"\[\d+\]", "[*]", port), FIGURES[(direction, side)])
            entry = worst.setdefault(group, [flat_figure, model_figure, 0.0])
            if flat_figure > entry[0]:
                entry[0:2] = [flat_figure, model_figure]
            entry[2] = max(entry[2], abs(difference))
    for (group, name), (flat_figure, model_figure, largest) in sorted(worst.items()):
        lines.append(f"  {group:22} {name:24} {flat_figure:8.1f} {model_figure:8.1f} "
                     f"{model_figure - flat_figure:6.1f} {largest:10.1f}")
    untimed = sorted({re.sub(r"\[\d+\]", "[*]", port) for port, entry in flat.items()
                      if entry[1] is None and entry[2] is None})
    lines.append(f"  untimed in both: {', '.join(untimed)}")
    return lines


def compare(args):
    folder = Path(args.folder)
    failures = []
    lines = []
    exempt = dict(item.split("=", 1) for item in args.latency_exempt)

    # abstract and netlist in the router
    abstract = read_report(folder / "abstract.rpt", "abstract",
                           {"lef": {"lef": 5, "die": 4}, "pins": {"pin": 7, "supply": 7},
                            "netlist": {"netlist": 5, "port": 3}})
    lef = one(abstract["lef"], "lef", "abstract.rpt")
    die = one(abstract["lef"], "die", "abstract.rpt")
    size = (float(lef[3]), float(lef[4]))
    lines.append(f"abstract {lef[1]}: {size[0]:.3f} x {size[1]:.3f} um, die of {die[1]} "
                 f"{float(die[2]):.3f} x {float(die[3]):.3f} um")
    if abs(size[0] - float(die[2])) > 0.001 or abs(size[1] - float(die[3])) > 0.001:
        failures.append("the abstract's size differs from the die")
    pins = {row[1]: (row[2], row[3]) for row in abstract["pins"] if row[0] == "pin"}
    supplies = [row for row in abstract["pins"] if row[0] == "supply"]
    inside = sorted(name for name, (direction, side) in pins.items() if side == "inside")
    if inside:
        failures.append(f"pins off the outline: {', '.join(inside[:5])}")
    if sorted(row[2] for row in supplies) != ["GROUND", "POWER"]:
        failures.append("the abstract lacks a power or a ground pin")
    netlist = one(abstract["netlist"], "netlist", "abstract.rpt")
    ports = {row[1]: row[2] for row in abstract["netlist"] if row[0] == "port"}
    lines.append(f"netlist {netlist[1]} linked: {netlist[2]} instances, {netlist[3]} ports, {netlist[4]} nets")
    for supply in supplies:
        lines.append(f"supply pin {supply[1]}: {supply[4]} straps on {supply[3]}")
    mismatched = sorted(set(pins) ^ set(ports)) + sorted(name for name in set(pins) & set(ports)
                                                         if pins[name][0] != ports[name])
    if mismatched:
        failures.append(f"abstract pins and netlist ports differ: {', '.join(mismatched[:5])}")
    else:
        lines.append(f"abstract pins equal netlist ports: {len(ports)}, with their directions")

    # GDS in KLayout
    gds = read_report(folder / "gds.rpt", "gds", {"gds": {"tops": None, "cell": 8}})
    tops = one(gds["gds"], "tops", "gds.rpt")
    cells = [row for row in gds["gds"] if row[0] == "cell"]
    if tops[2:] != [args.top] or not cells:
        failures.append(f"the GDS has top cells {', '.join(tops[2:]) or 'none'}, not {args.top} alone")
    else:
        cell = cells[0]
        width = float(cell[4]) - float(cell[2])
        height = float(cell[5]) - float(cell[3])
        lines.append(f"GDS top cell {args.top}: {width:.3f} x {height:.3f} um, {cell[6]} cells")
        if abs(width - size[0]) > 0.001 or abs(height - size[1]) > 0.001:
            failures.append("the GDS outline differs from the abstract")

    # Liberty views against flat timing, one corner at a time
    constraints = port_constraints(folder / "clock_port.sdc")
    for corner in CORNERS:
        try:
            lines.extend(compare_corner(folder, corner, constraints, exempt, args.tolerance, failures))
        except ReportError as error:
            failures.append(str(error))

    lines.append(f"tolerance {args.tolerance:.1f} ps")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("VIEWS FAIL" if failures else "VIEWS PASS")
    Path(folder / "view_check.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--sdc", required=True)
    first.add_argument("--output", required=True)
    first.add_argument("views", nargs="+")
    last = commands.add_parser("compare")
    last.add_argument("folder")
    last.add_argument("--top", required=True)
    last.add_argument("--tolerance", type=float, required=True)
    last.add_argument("--latency-exempt", action="append", default=[], metavar="PORT=REASON")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else compare(args)
    except (ReportError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("VIEWS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
