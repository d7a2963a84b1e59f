# DEF and LEF reading for the ECO tables

import re

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


class Layout:
    """Placed cells and the connections of every signal net of a DEF."""

    def __init__(self, units, cells, nets):
        self.units = units
        self.cells = cells
        self.nets = nets
        self.net_of = {}
        for net, pins in nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def place(self, instance):
        _, x, y = self.cells[instance]
        return x / self.units, y / self.units

    def distance(self, instance, net):
        """Manhattan distance in um from a cell to the nearest cell on a net."""
        x, y = self.place(instance)
        return min((abs(x - other_x) + abs(y - other_y)
                    for other_x, other_y in (self.place(cell) for cell, _ in self.nets[net] if cell in self.cells)),
                   default=float("inf"))


def read_def(path):
    """Read the cells and the signal nets' connections, without the wiring."""
    units = None
    cells = {}
    nets = {}
    section = None
    current = None
    in_header = False
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = PLACED.match(line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
                continue

            # A net's connections end at its first option or at its semicolon
            if line.startswith("    - "):
                current = line.split()[1]
                nets[current] = []
                in_header = True
                line = line.split(None, 2)[2] if len(line.split(None, 2)) > 2 else ""
            if in_header:
                head = re.split(r"[+;]", line, maxsplit=1)
                nets[current].extend((cell, pin) for cell, pin in CONNECTION.findall(head[0]) if cell != "PIN")
                if len(head) > 1:
                    in_header = False
    if units is None or not cells or not nets:
        raise ValueError(f"{path} lacks units, components or nets")
    return Layout(units, cells, nets)


def read_pins(path):
    """Read each cell's signal pins and their direction from a LEF."""
    pins = {}
    macro = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                pins[macro] = {}
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
                pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[:1] == ["DIRECTION"] and pin:
                pins[macro][pin]["direction"] = words[1]
            elif words[:1] == ["USE"] and pin:
                pins[macro][pin]["use"] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return {macro: {name: pin["direction"] for name, pin in cell_pins.items()
                    if pin["use"] in ("SIGNAL", "CLOCK")}
            for macro, cell_pins in pins.items()}


def read_table(path):
    """Read a gate table's rows as dictionaries, skipping comment lines."""
    rows = []
    header = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split(",", 4)
            if header is None:
                header = fields
                if header[:4] != ["instance", "pin", "leaves", "joins"]:
                    raise ValueError(f"{path} does not start with the columns instance,pin,leaves,joins")
                continue
            rows.append(dict(zip(header, fields)))
    return rows
