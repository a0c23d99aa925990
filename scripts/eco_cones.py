"""Cones of logic that a functional change alters, for the ECO stage.

Both netlists come from the same synthesis script, and registers keep their names. The fan-in cones of the listed
register pins in the patched netlist are written out for the ECO stage as cells and connections, with the leaves
named by register pin or port. Equivalence of the ECO's netlist with the patched netlist proves the list complete.
"""

import argparse
import gzip
import random
import re
import sys

from netlist import Netlist, pin_directions

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
BUFFER_PREFIXES = ("BUF", "HB")


def rvt_twin(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
TIE_PREFIXES = ("TIEHI", "TIELO")


def is_register(cell):
    return cell.startswith(SEQUENTIAL_PREFIXES)


class Design:
    def __init__(self, path, directions):
        self.netlist = Netlist(path)
        self.directions = directions
        self.drivers, self.loads = self.netlist.connections(directions)
        self.memo = {}

    def inputs(self, name):
        cell, pins = self.netlist.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[cell].get(pin) == "INPUT")

    def leaf(self, net):
        """Name of a net that starts a cone: a register output, a port, a tie or nothing."""
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return ("port", net)
        if net not in self.drivers:
            return ("undriven", net)
        name, pin = self.drivers[net]
        cell = self.netlist.instances[name][0]
        if is_register(cell):
            return ("register", name, pin)
        if cell.startswith(TIE_PREFIXES):
            return ("tie", cell)
        return None

    def shape(self, net):
        """Structure of the cone that drives a net, with nets renamed."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hash(leaf)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            pending = [input_net for _, input_net in self.inputs(name) if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            cell = self.netlist.instances[name][0]
            key = (cell, pin, tuple((input_pin, self.memo[input_net]) for input_pin, input_net in self.inputs(name)))
            self.memo[current] = hash(key)
            stack.pop()
        return self.memo[net]

    def register_inputs(self):
        """Data and enable pins of every register, with their nets."""
        pins = {}
        for name, (cell, connections) in self.netlist.instances.items():
            if not is_register(cell) or cell.startswith("fakeram"):
                continue
            for pin, net in connections.items():
                if self.directions[cell].get(pin) == "INPUT" and pin not in ("CLK", "SE", "SI"):
                    pins[(name, pin)] = net
        return pins

    def support(self, net):
        """Leaves that a net depends on."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.supports[current] = frozenset() if leaf[0] == "tie" else frozenset([leaf])
                stack.pop()
                continue
            name, _ = self.drivers[current]
            inputs = [input_net for _, input_net in self.inputs(name)]
            pending = [input_net for input_net in inputs if input_net not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*(self.supports[input_net] for input_net in inputs))
            stack.pop()
        return self.supports[net]

    def cone(self, nets, reusable=lambda net: False):
        """Gates of the cones that drive the nets, in no order, and the leaves that they read. A net that the
        layout already has is a leaf too."""
        cells, leaves = set(), set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None or reusable(net):
                leaves.add(net)
                continue
            name, _ = self.drivers[net]
            if name in cells:
                continue
            cells.add(name)
            stack.extend(input_net for _, input_net in self.inputs(name))
        return cells, leaves


def liberty_functions(paths):
    """Output functions of every cell, as Python expressions of its input pins."""
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            outputs = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin_match.end():pin_match.end() + 4000]
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body.split("pin (")[0])
                if function and re.search(r"direction\s*:\s*output", pin_body):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    outputs[pin_match.group(1)] = expression
            if outputs:
                functions[cell] = outputs
    return functions


class Simulation:
    """Values of every net over the same random values of the registers' outputs and the input ports."""

    def __init__(self, design, functions, width, cells_alike, assigned=None):
        self.assigned = assigned
        self.design = design
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.cells_alike = cells_alike
        self.values = {}
        self.compiled = {}

    def leaf_value(self, leaf):
        if leaf[0] == "tie":
            return self.mask if leaf[1].startswith("TIEHI") else 0
        if self.assigned is not None:
            return self.assigned[leaf]
        # Half the bits are 1 at even odds, the rest seldom or nearly always, so that long carry and decode chains
        # switch too.
        draw = random.Random("/".join(leaf)).getrandbits
        block = self.width // 8
        words = [draw(4 * block)]
        for count in (3, 5):
            seldom = -1
            for _ in range(count):
                seldom &= draw(block)
            often = 0
            for _ in range(count):
                often |= draw(block)
            words += [seldom & ((1 << block) - 1), often]
        value = 0
        for word, size in zip(words, (4 * block, block, block, block, block)):
            value = (value << size) | word
        return value & self.mask

    def cell_outputs(self, cell):
        name = self.cells_alike(cell)
        if name not in self.compiled:
            outputs = self.functions.get(name)
            if outputs is None:
                raise SystemExit(f"no Liberty function for {cell}")
            self.compiled[name] = {pin: compile(expression, cell, "eval") for pin, expression in outputs.items()}
        return self.compiled[name]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.design.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.design.drivers[current]
            inputs = self.design.inputs(name)
            pending = [input_net for _, input_net in inputs if input_net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            cell, pins = self.design.netlist.instances[name]
            scope = {input_pin: self.values[input_net] for input_pin, input_net in inputs}
            for output_pin, code in self.cell_outputs(cell).items():
                if output_pin in pins:
                    self.values[pins[output_pin]] = eval(code, {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def leaf_net_name(design, taken, net):
    """What a leaf of the patched cone is in the start netlist: a register output, a port, a tie or a net."""
    leaf = design.leaf(net)
    if leaf is not None:
        return leaf
    return ("net", taken[net][0])


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="netlist of the frozen RTL's synthesis")
    parser.add_argument("patched", help="netlist of the patched RTL's synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="register pins whose function the change alters, 'INSTANCE PIN' a line")
    parser.add_argument("--tcl", required=True, help="cones for the ECO stage")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--layout", help="netlist of the start layout, whose nets the cones take where they compute the same")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files that give the cells' functions")
    options = parser.parse_args()

    directions = pin_directions(options.lef)
    base = Design(options.base, directions)
    patched = Design(options.patched, directions)

    base_pins = base.register_inputs()
    patched_pins = patched.register_inputs()
    missing = sorted(set(base_pins) ^ set(patched_pins))
    if missing:
        for name, pin in missing:
            print(f"FAIL register pin {name}/{pin} is in one netlist only")
        sys.exit(1)

    # Synthesis may restructure far from the change, so a changed structure alone does not name the cones to take.
    # The register pins whose function the patch changes are listed, and every one must have changed structure.
    differing = {key for key in patched_pins if base.shape(base_pins[key]) != patched.shape(patched_pins[key])}
    print(f"structure: {len(differing)} of {len(patched_pins)} register input pins differ between the two netlists")
    status = 0
    changed = []
    for line in open(options.registers):
        words = line.split("#")[0].split()
        if not words:
            continue
        key = (words[0], words[1])
        if key not in patched_pins:
            print(f"FAIL {key[0]}/{key[1]} is not a register input of the patched netlist")
            status = 1
        elif key not in differing:
            print(f"FAIL {key[0]}/{key[1]} has the same structure in both netlists")
            status = 1
        else:
            changed.append(key)
    for name, pin in changed:
        print(f"changed {name}/{pin}")
    if not changed or status:
        print("FAIL no cone to take" if not changed else "FAIL the listed register pins do not match the netlists")
        sys.exit(1)

    # A net of the start layout with the same values over random register states is taken as it is, from its own
    # gate, and the cone stops there. Nets that are seldom or nearly always 1 are left out, since such values can
    # agree by chance. Equivalence of the ECO's netlist with the patched netlist proves every net so taken.
    found = {}
    if options.layout:
        layout = Design(options.layout, directions)
        functions = liberty_functions(options.liberty)
        width = 4096
        layout_values = Simulation(layout, functions, width, rvt_twin)
        patched_values = Simulation(patched, functions, width, rvt_twin)
        for net, (name, pin) in sorted(layout.drivers.items()):
            cell = layout.netlist.instances[name][0]
            if layout.leaf(net) is not None or cell.startswith(PHYSICAL_PREFIXES):
                continue
            value = layout_values.value(net)
            ones = bin(value).count("1")
            if ones < 32 or ones > width - 32:
                continue
            # drivers that are not buffers first
            found.setdefault(value, []).append((cell.startswith(BUFFER_PREFIXES), net, cell, name, pin))
        for candidates in found.values():
            candidates.sort()

    # A net with the same values must also read the same leaves, and where it reads 16 or fewer, it must agree on
    # every value of them.
    taken = {}

    def same_function(net, candidate, support):
        if len(support) > 16:
            return True
        leaves = sorted(support)
        size = 1 << len(leaves)
        assigned = {}
        for index, leaf in enumerate(leaves):
            period = 1 << index
            pattern = ((1 << period) - 1) << period
            word = 0
            for start in range(0, size, 2 * period):
                word |= pattern << start
            assigned[leaf] = word & ((1 << size) - 1)
        first = Simulation(patched, functions, size, rvt_twin, assigned)
        second = Simulation(layout, functions, size, rvt_twin, assigned)
        return first.value(net) == second.value(candidate)

    def reusable(net):
        if not found or patched.leaf(net) is not None:
            return False
        if net not in taken:
            taken[net] = None
            support = patched.support(net)
            for _, candidate, cell, name, pin in found.get(patched_values.value(net), []):
                if layout.support(candidate) == support and same_function(net, candidate, support):
                    taken[net] = (candidate, cell, name, pin)
                    break
        return taken[net] is not None

    cells, leaves = patched.cone((patched_pins[key] for key in changed), reusable)
    reused = [net for net in leaves if taken.get(net)]
    wide = [net for net in reused if len(patched.support(net)) > 16]
    print(f"taken: {len(reused)} nets of the start layout, {len(reused) - len(wide)} of them compared over every "
          f"value of their leaves and {len(wide)} over random values alone")
    nets = {}
    for name in cells:
        for pin, net in patched.netlist.instances[name][1].items():
            nets.setdefault(net, None)
    inner = sorted(net for net in nets if net not in leaves)
    net_names = {net: f"{options.prefix}net_{index}" for index, net in enumerate(inner)}
    net_names.update({net: f"{options.prefix}leaf_{index}" for index, net in enumerate(sorted(leaves))})
    cell_names = {name: f"{options.prefix}cell_{index}" for index, name in enumerate(sorted(cells))}

    with open(options.tcl, "w") as out:
        out.write("# written by scripts/eco_cones.py\n")
        out.write("set eco_changed_pins {\n")
        for name, pin in changed:
            out.write(f"  {{{tcl_word(name)} {pin}}}\n")
        out.write("}\n")
        out.write("# leaves: new net name, then register INSTANCE PIN, port NAME, tie CELL or net NAME DRIVER PIN\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            leaf = patched.leaf(net)
            if leaf is None:
                layout_net, _, name, pin = taken[net]
                leaf = ("net", layout_net, name, pin)
            if leaf[0] == "undriven":
                print(f"FAIL cone net {net} has no driver")
                status = 1
                continue
            out.write(f"  {{{net_names[net]} {leaf[0]} {' '.join(tcl_word(part) for part in leaf[1:])}}}\n")
        out.write("}\n")
        out.write("# cells: name, master, pin and net pairs, and the name in the patched netlist\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells, key=lambda item: cell_names[item]):
            cell, pins = patched.netlist.instances[name]
            pairs = " ".join(f"{pin} {net_names[net]}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{cell_names[name]} {cell} {{{pairs}}} {tcl_word(name)}}}\n")
        out.write("}\n")
        out.write("# changed register pins and the new net that drives each\n")
        out.write("set eco_outputs {\n")
        for key in changed:
            out.write(f"  {{{tcl_word(key[0])} {key[1]} {net_names[patched_pins[key]]}}}\n")
        out.write("}\n")
    print(f"cones: {len(changed)} register pins changed, {len(cells)} cells, {len(leaves)} leaves, "
          f"{len(inner)} nets")

    # What the start netlist loses: the gates of the old cones that feed nothing else once the changed pins and the
    # taken nets are served, and the nets around them
    start = layout if options.layout else base
    start_pins = start.register_inputs()
    kept = {key[1] for key in (leaf_net_name(patched, taken, net) for net in leaves)
            if key[0] == "net"}
    old_cells, _ = start.cone(start_pins[key] for key in changed)
    changed_pins = set(changed)
    dead = set()
    grown = True
    while grown:
        grown = False
        for name in old_cells - dead:
            cell, pins = start.netlist.instances[name]
            outputs = [net for pin, net in pins.items() if directions[cell].get(pin) == "OUTPUT"]
            if any(net in kept for net in outputs):
                continue
            loads = [load for net in outputs for load in start.loads.get(net, [])]
            if all(load[0] in dead or (load[0], load[1]) in changed_pins for load in loads):
                dead.add(name)
                grown = True
    dead_nets, boundary = set(), set()
    for name in dead:
        cell, pins = start.netlist.instances[name]
        for pin, net in pins.items():
            if directions[cell].get(pin) == "OUTPUT":
                dead_nets.add(net)
            elif directions[cell].get(pin) == "INPUT":
                boundary.add(net)
    boundary -= dead_nets
    print(f"start cones: {len(dead)} gates feed only the changed pins, with {len(dead_nets)} nets and "
          f"{len(boundary)} nets into them")
    # A register output, port or tie is one net in both netlists, whatever its name.
    touched = {leaf_net_name(patched, taken, net) for net in leaves}
    touched |= {start.leaf(net) or ("net", net) for net in boundary}
    touched = {("net", key[1]) if key[0] == "net" else key for key in touched}
    predicted_nets = len(inner) + len(dead_nets) + len(touched)
    print(f"predicted: cells added {len(cells)}, cells removed {len(dead)}, nets rerouted {predicted_nets} "
          f"({len(inner)} new, {len(dead_nets)} removed, {len(touched)} with other loads)")
    sys.exit(status)


if __name__ == "__main__":
    main()
