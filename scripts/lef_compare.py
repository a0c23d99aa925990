#!/usr/bin/env python3
"""Compare two abstract LEFs of the block: outline, pin names, directions, uses and pin shapes."""
import argparse
import re
import sys


def read_abstract(path, macro):
    text = open(path).read()
    match = re.search(r'^MACRO\s+%s\b(.*?)^END\s+%s\b' % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not match:
        raise SystemExit('FAIL: no MACRO %s in %s' % (macro, path))
    body = match.group(1)
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body, re.M)
    origin = re.search(r'^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;', body, re.M)
    if not size:
        raise SystemExit('FAIL: no SIZE in %s' % path)
    pins = {}
    for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r'DIRECTION\s+(\w+)', pin_body)
        use = re.search(r'USE\s+(\w+)', pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            layer_match = re.match(r'LAYER\s+(\S+)\s*;', line)
            if layer_match:
                layer = layer_match.group(1)
                continue
            rect = re.match(r'RECT\s+(?:MASK\s+\d+\s+)?([-\d.\s]+);', line)
            if rect:
                shapes.append((layer, tuple(round(float(value), 4) for value in rect.group(1).split())))
            elif line.startswith(('POLYGON', 'PATH')):
                shapes.append((layer, line))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else 'SIGNAL', sorted(shapes))
    if not pins:
        raise SystemExit('FAIL: no PIN in %s' % path)
    return (size.groups(), origin.groups() if origin else ('0', '0')), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--macro', default='ldpc_decoder')
    args = parser.parse_args()
    outline_before, pins_before = read_abstract(args.before, args.macro)
    outline_after, pins_after = read_abstract(args.after, args.macro)
    failures = 0
    if outline_before != outline_after:
        print('FAIL outline: %s against %s' % (outline_before, outline_after))
        failures += 1
    else:
        print('PASS outline: SIZE %s BY %s, ORIGIN %s %s' % (*outline_before[0], *outline_before[1]))
    for name in sorted(set(pins_before) - set(pins_after)):
        print('FAIL pin %s: missing in %s' % (name, args.after))
        failures += 1
    for name in sorted(set(pins_after) - set(pins_before)):
        print('FAIL pin %s: new in %s' % (name, args.after))
        failures += 1
    shape_count = 0
    equal = 0
    for name in sorted(set(pins_before) & set(pins_after)):
        if pins_before[name] != pins_after[name]:
            print('FAIL pin %s: %s against %s' % (name, pins_before[name], pins_after[name]))
            failures += 1
        else:
            equal += 1
            shape_count += len(pins_before[name][2])
    print('%s pins: %d of %d equal, with %d shapes' % ('FAIL' if failures else 'PASS', equal, len(pins_before), shape_count))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
