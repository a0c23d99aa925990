"""Nets whose wiring differs between two DEF files of one layout: new, removed and rerouted, one per line."""

import argparse
import sys


def routed_nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for entry in text[start:end].split(";")[1:]:
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        routing = entry.find("+ ROUTED")
        nets[name] = " ".join(entry[routing:].split()) if routing >= 0 else ""
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--expected", help="nets that the ECO stage routed again; the others are reported apart")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    start = routed_nets(options.start)
    final = routed_nets(options.final)
    expected = set(open(options.expected).read().split()) if options.expected else set()
    rows = [("new", name) for name in final if name not in start]
    rows += [("removed", name) for name in start if name not in final]
    rows += [("rerouted" if name in expected or not expected else "moved", name)
             for name in final if name in start and start[name] != final[name]]
    with open(options.output, "w") as out:
        for kind, name in sorted(rows):
            out.write(f"{kind} {name}\n")
    counts = {kind: sum(1 for row in rows if row[0] == kind) for kind in ("new", "removed", "rerouted", "moved")}
    print(f"nets: {len(rows)} differ, {counts['new']} new, {counts['removed']} removed, {counts['rerouted']} routed "
          f"again by the stage and {counts['moved']} other nets moved by the router")


if __name__ == "__main__":
    main()
