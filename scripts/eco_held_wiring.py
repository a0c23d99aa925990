"""Holds a metal-only ECO's DEF to its base: only the changed nets' wiring may differ, net by net."""

import argparse
import re
import sys

KEYED = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    """Entries of the keyed sections by name, and the rest of the file without comments."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"{path}: {error}")
    sections = {}
    rest = []
    position = 0
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;\n(.*?)^END \1\n", text, re.M | re.S):
        kind, count, body = match.group(1), int(match.group(2)), match.group(3)
        rest.append(text[position:match.start()])
        position = match.end()
        entries = {}
        for entry in re.split(r"^(?=    - )", body, flags=re.M):
            if not entry.strip():
                continue
            if not entry.startswith("    - "):
                sys.exit(f"{path}: {kind}: unparsed text {entry[:60]!r}")
            name = entry.split()[1]
            if name in entries:
                sys.exit(f"{path}: {kind}: {name} twice")
            entries[name] = entry
        if len(entries) != count:
            sys.exit(f"{path}: {kind} gives {count} entries and holds {len(entries)}")
        sections[kind] = entries
    rest.append(text[position:])
    missing = [kind for kind in KEYED if kind not in sections]
    if missing:
        sys.exit(f"{path}: no {', '.join(missing)} section")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"{path}: no UNITS line")
    other = "".join(line for line in "".join(rest).splitlines(True) if not line.startswith("#"))
    return sections, other, int(units.group(1))


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing(entry):
    start = entry.find("+ ROUTED")
    return " ".join(entry[start:].split()) if start >= 0 else ""


def wire_lengths(entry):
    """Length of the wire segments of a net's routing by layer, patches and vias aside."""
    tokens = routing(entry).replace("(", " ( ").replace(")", " ) ").split()
    lengths = {}
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            last = None
            index = end + 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None and (x, y) != last:
                lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = end + 1
        else:
            index += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the layout that the ECO started from")
    parser.add_argument("eco", help="DEF of the ECO's layout")
    parser.add_argument("--changed", required=True, help="the nets that the ECO routed again, one a line")
    parser.add_argument("--routed", help="DEF of the routing session, whose changed nets' wiring the ECO's must equal")
    parser.add_argument("--report", required=True, help="file for the table of the changed nets")
    options = parser.parse_args()

    base, base_other, units = read_def(options.base)
    eco, eco_other, _ = read_def(options.eco)
    changed = set(open(options.changed).read().split())
    if not changed:
        sys.exit(f"{options.changed} lists no net")
    faults = []

    # everything but the nets
    if base_other != eco_other:
        faults.append("the text outside COMPONENTS, PINS, SPECIALNETS and NETS differs")
    for kind in ("COMPONENTS", "PINS", "SPECIALNETS"):
        names = set(base[kind]) | set(eco[kind])
        differ = sorted(name for name in names if base[kind].get(name) != eco[kind].get(name))
        if differ:
            faults.append(f"{kind}: {len(differ)} entries differ: {' '.join(differ[:10])}")
        else:
            print(f"eco-metal: {kind}: all {len(names)} entries equal")

    # nets, one by one
    names = set(base["NETS"]) | set(eco["NETS"])
    held_differ = sorted(name for name in names - changed if base["NETS"].get(name) != eco["NETS"].get(name))
    if held_differ:
        faults.append(f"NETS: {len(held_differ)} nets outside the change differ: {' '.join(held_differ[:10])}")
    else:
        print(f"eco-metal: NETS: all {len(names - changed)} nets outside the change equal, connections, wires and vias")
    missing = sorted(changed - set(eco["NETS"]))
    if missing:
        faults.append(f"NETS: changed nets missing from the ECO's DEF: {' '.join(missing)}")

    routed = read_def(options.routed)[0]["NETS"] if options.routed else {}
    rows = []
    added = {}
    for name in sorted(changed & set(eco["NETS"])):
        before = base["NETS"].get(name)
        after = eco["NETS"][name]
        state = "new" if before is None else ("same" if before == after else "rerouted")
        if options.routed:
            if name not in routed:
                faults.append(f"{name} is not in the routing session's DEF")
            elif routing(routed[name]) != routing(after) or connections(routed[name]) != connections(after):
                faults.append(f"{name}: the ECO's wiring differs from the routing session's")
        lengths_before = wire_lengths(before) if before else {}
        lengths_after = wire_lengths(after)
        for layer in set(lengths_before) | set(lengths_after):
            added[layer] = added.get(layer, 0) + lengths_after.get(layer, 0) - lengths_before.get(layer, 0)
        rows.append((name, state, len(connections(after)), sum(lengths_before.values()) / units,
                     sum(lengths_after.values()) / units, " ".join(sorted(lengths_after))))

    with open(options.report, "w") as report:
        report.write(f"{'net':40s} {'state':9s} {'pins':>5s} {'before (um)':>12s} {'after (um)':>11s}  layers\n")
        for name, state, pins, before, after, layers in rows:
            report.write(f"{name:40s} {state:9s} {pins:5d} {before:12.2f} {after:11.2f}  {layers}\n")
    print(f"eco-metal: {len(rows)} changed nets, {sum(1 for row in rows if row[1] == 'new')} new, "
          f"{sum(1 for row in rows if row[1] == 'same')} with the same entry, wire length added "
          f"{sum(added.values()) / units:.2f} um")
    print("eco-metal: wire length added by layer: "
          + ", ".join(f"{layer} {added[layer] / units:.2f} um" for layer in sorted(added)))

    for fault in faults:
        print(f"eco-metal: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("eco-metal: held wiring PASS")


if __name__ == "__main__":
    main()
