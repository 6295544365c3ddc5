# ------------------------------------------------------------------------------
# netlist.py
# Reader of flat gate-level netlists and cell pin directions
# ------------------------------------------------------------------------------

import re
from collections import defaultdict

REPEATERS = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
GATES     = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
FLOPS     = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
ASSIGNMENT = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    """A name without the escapes of Verilog, SAIF or Tcl."""
    return re.sub(r"\\(.)", r"\1", name.strip()).lstrip("\\")


def bus_bit(name):
    """Base name of a pin or port bit: rd_out[3] gives rd_out."""
    return re.sub(r"\[\d+\]$", "", name)


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        header_end = text.index(";")
        body = text[header_end + 1:]

        # Ports, one entry a bit
        self.ports = {}
        for direction, msb, lsb, name in DECLARATION.findall(body):
            name = plain(name)
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        # Instances, each pin with the list of its nets, most significant first
        self.instances = {}
        for master, name, connections in STATEMENT.findall(body):
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, nets in CONNECTION.findall(connections):
                if nets.startswith("{"):
                    pins[pin] = [plain(net) for net in nets.strip("{}").split(",")]
                elif nets:
                    pins[pin] = [plain(nets)]
            self.instances[plain(name)] = Instance(plain(name), master, pins)

        # A plain assignment passes a net on, like a buffer
        for index, (target, source) in enumerate(ASSIGNMENT.findall(body)):
            name = f"assign {index}"
            self.instances[name] = Instance(name, "assign", {"A": [plain(source)], "Y": [plain(target)]})
        directions.setdefault("assign", {"A": "INPUT", "Y": "OUTPUT"})

        # Drivers and loads of each net
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for instance in self.instances.values():
            pins = directions.get(instance.master)
            if pins is None:
                raise ValueError(f"no pin directions for {instance.master} of {instance.name}")
            for pin, nets in instance.pins.items():
                if pins.get(pin) == "OUTPUT":
                    for net in nets:
                        self.driver[net] = (instance, pin)
                else:
                    for net in nets:
                        self.loads[net].append((instance, pin))

    def output_nets(self, instance):
        pins = self.directions[instance.master]
        return [net for pin, nets in instance.pins.items() if pins.get(pin) == "OUTPUT" for net in nets]

    def input_nets(self, instance):
        pins = self.directions[instance.master]
        return [net for pin, nets in instance.pins.items() if pins.get(pin) != "OUTPUT" for net in nets]


def read_directions(paths):
    """Pin directions of every LEF macro, by the base name of each pin."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = directions.setdefault(words[1], {})
                elif words[0] == "PIN" and master is not None:
                    pin = bus_bit(words[1])
                    master.setdefault(pin, "INPUT")
                elif words[0] == "DIRECTION" and pin is not None:
                    master[pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return directions
