#!/usr/bin/env python3
"""Power of the clock tree stage's delay chains (cells named clock_chain*), above and below the unit gates.

A chain cell is below a gate when the clock reaches it through a clock gate; the others run in every cycle. The power
of each cell comes from the per-instance files of make power-breakdown (LOAD.instances, in watts). The script fails
when the netlist has no chain cell, a load's file is missing, a line does not parse or a chain cell has no power.
"""
import argparse
import pathlib
import re
import sys


def instances(netlist):
    """Master and pin connections of every instance of a flat Verilog netlist."""
    found = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*?)\);', netlist, re.S | re.M):
        master, name, pins = match.groups()
        found[name.lstrip('\\')] = (master, dict(re.findall(r'\.(\w+)\(([^()]*)\)', pins)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', type=pathlib.Path)
    parser.add_argument('--instances', type=pathlib.Path, required=True, help='folder of LOAD.instances files')
    parser.add_argument('--loads', nargs='+', default=['full', 'partial', 'idle'])
    args = parser.parse_args()

    cells = instances(args.netlist.read_text())
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in ('Y', 'GCLK'):
            if pin in pins:
                driver[pins[pin].strip()] = name

    def below_gate(name):
        current = name
        for _ in range(64):
            master, pins = cells[current]
            net = pins.get('A', pins.get('CLK'))
            upper = driver.get(net.strip()) if net is not None else None
            if upper is None:
                return False
            if cells[upper][0].startswith('ICG'):
                return True
            current = upper
        raise SystemExit(f'FAIL clock path above {name} does not end')

    chains = {name: below_gate(name) for name in cells if name.startswith('clock_chain')}
    if not chains:
        raise SystemExit('FAIL no clock_chain cells in the netlist')
    below = sum(chains.values())
    print(f'chain cells: {len(chains)}, {below} below the unit gates, {len(chains) - below} above them')
    for load in args.loads:
        path = args.instances / f'{load}.instances'
        if not path.exists():
            raise SystemExit(f'FAIL {path} is missing; run make power-breakdown first')
        power = {}
        for number, line in enumerate(path.read_text().splitlines()):
            fields = line.split()
            if number == 0 or not fields:
                continue
            if len(fields) != 6:
                raise SystemExit(f'FAIL {path}:{number + 1} does not parse')
            if fields[0] in chains:
                power[fields[0]] = float(fields[5])
        missing = [name for name in chains if name not in power]
        if missing:
            raise SystemExit(f'FAIL {len(missing)} chain cells have no power in {path}, {missing[0]} first')
        above_uw = sum(p for name, p in power.items() if not chains[name]) * 1e6
        below_uw = sum(p for name, p in power.items() if chains[name]) * 1e6
        print(f'chains {load}: {above_uw:.1f} uW above the gates, {below_uw:.1f} uW below them')


if __name__ == '__main__':
    sys.exit(main())
