#!/usr/bin/env python3
"""Length of each channel input's first net in a routed DEF, with its first cells and the net after them."""

import argparse
import fnmatch
import re


def read_def(path):
    units = 1000.0
    pins = {}
    cells = {}
    nets = {}
    section = None
    name = None
    in_terms = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = float(words[3])
            elif words[0] in ('PINS', 'COMPONENTS', 'NETS') and len(words) == 3:
                section = words[0]
            elif words[0] == 'END':
                section = None
            elif section == 'PINS':
                if words[0] == '-':
                    name = words[1]
                match = re.search(r'(PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if match and name not in pins:
                    pins[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
            elif section == 'COMPONENTS' and words[0] == '-':
                match = re.search(r'(PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if match:
                    cells[words[1]] = (words[2], int(match.group(2)) / units, int(match.group(3)) / units)
            elif section == 'NETS':
                if words[0] == '-':
                    name = words[1]
                    nets[name] = {'terms': [], 'length': 0.0}
                    in_terms = True
                if in_terms:
                    nets[name]['terms'] += re.findall(r'\( (\S+) (\S+) \)', line.split('+')[0])
                    in_terms = '+' not in line and ';' not in line
                # a segment ( x y ) ( x2 * ) or ( x y ) ( * y2 )
                for x1, y1, x2, y2 in re.findall(r'\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)', line):
                    x2 = x1 if x2 == '*' else x2
                    y2 = y1 if y2 == '*' else y2
                    nets[name]['length'] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
    return pins, cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--ports', default='ch_axis_t[dlu]*,ch_axis_tvalid')
    args = parser.parse_args()
    pins, cells, nets = read_def(args.def_file)
    driven = {}
    for net_name, net in nets.items():
        for inst, pin in net['terms']:
            if inst != 'PIN':
                driven.setdefault(inst, []).append(net_name)

    lengths = []
    patterns = args.ports.split(',')
    for port in sorted(pins, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]):
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns) or port not in nets:
            continue
        net = nets[port]
        lengths.append(net['length'])
        pin_x, pin_y = pins[port]
        loads = []
        after = []
        for inst, pin in net['terms']:
            if inst == 'PIN':
                continue
            master, x, y = cells[inst]
            loads.append(f'{inst} {master} ({x:.1f}, {y:.1f})')
            for next_net in driven.get(inst, []):
                if next_net != port:
                    after.append(f'{nets[next_net]["length"]:.1f} um')
        print(f'first net {port:18s} pin ({pin_x:.2f}, {pin_y:.2f}) {net["length"]:6.1f} um to {", ".join(loads)}; '
              f'next {", ".join(after)}')
    lengths.sort()
    print(f'first nets: {len(lengths)}, shortest {lengths[0]:.1f} um, longest {lengths[-1]:.1f} um, '
          f'mean {sum(lengths) / len(lengths):.1f} um')


if __name__ == '__main__':
    main()
