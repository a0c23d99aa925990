"""Reads a flat gate-level netlist, and the cells' pin directions from their LEF views."""

import re

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
port_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def bits(text):
    """Nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)] if text else []


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.ports = {}
        for direction, high, low, name in port_pattern.findall(text):
            if high:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{index}]"] = direction
            else:
                self.ports[name] = direction
        self.instances = {}
        for cell, name, body in instance_pattern.findall(text):
            if cell in keywords:
                continue
            pins = {}
            for pin, connection in pin_pattern.findall(body):
                nets = bits(connection)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.instances[net_name(name)] = (cell, pins)
        if not self.instances:
            raise SystemExit(f"{path}: no instance found")

    def connections(self, directions):
        """Driver (instance, pin) and loads [(instance, pin)] of every net, by the cells' pin directions."""
        drivers = {}
        loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                raise SystemExit(f"no LEF view of cell {cell} ({name})")
            for pin, net in pins.items():
                direction = directions[cell].get(pin, directions[cell].get(pin.split("[")[0]))
                if direction == "OUTPUT":
                    drivers[net] = (name, pin)
                elif direction == "INPUT":
                    loads.setdefault(net, []).append((name, pin))
        return drivers, loads


def pin_directions(lef_paths):
    directions = {}
    macro = pin = None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def idle_spares(netlist, directions, loads, prefix="spare"):
    """Spare cells that no change has wired in: named PREFIX_xCC_yR_..., with every input on the group's tie net
    and no output that drives a load, but the tie-low cell's own output on that net."""
    group_name = re.compile(rf"^({re.escape(prefix)}_x\d+_y\d+)_")
    idle = set()
    for name, (cell, pins) in netlist.instances.items():
        match = group_name.match(name)
        if not match:
            continue
        tie = match.group(1) + "_tie0"
        wired = False
        for pin, direction in directions.get(cell, {}).items():
            net = pins.get(pin)
            if direction == "INPUT" and net != tie:
                wired = True
            elif direction == "OUTPUT" and net is not None:
                if not (name.endswith("_tielo") and net == tie) and (net in loads or net in netlist.ports):
                    wired = True
        if not wired:
            idle.add(name)
    return idle
