#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch.py
# Functional patch of a routed netlist from two syntheses
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import Counter

from netlist import FLOPS, GATES, Netlist, read_directions

TIES = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_\w+$")
FAMILY = re.compile(r"^(.*?)(x\d+p?\d*|xp\d+)?(f|DC)?_ASAP7_75t_(L|SL|R)$")


def family(master):
    """Function of a cell without its size and threshold voltage."""
    if FLOPS.match(master):
        return "flop"
    match = FAMILY.match(master)
    return match.group(1) if match else master


def tcl(text):
    """A name as one Tcl list element, with the brackets escaped as in the database."""
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


# ------------------------------------------------------------------------------
# Structural keys
# ------------------------------------------------------------------------------

class Keys:
    """Each net's function as a key built from registers, macros and ports."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.ids = {}
        self.of_net = {}

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def key(self, net):
        found = self.of_net.get(net)
        if found is not None:
            return found
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            key = self.intern(("undriven", net))
        elif driver[0] is None:
            key = self.intern(("port", driver[1]))
        else:
            instance, pin = driver
            master = instance.master
            if master == "assign":
                key = self.key(instance.pins["A"][0])
            elif FLOPS.match(master) or master not in STANDARD:
                key = self.intern(("register", instance.name, pin_bit(instance, pin, net)))
            elif TIES.match(master):
                key = self.intern(("tie", family(master), pin))
            else:
                inputs = tuple(sorted((name, tuple(self.key(n) for n in nets))
                                      for name, nets in instance.pins.items()
                                      if netlist.directions[master].get(name) != "OUTPUT"))
                key = self.intern(("gate", family(master), pin, inputs))
        self.of_net[net] = key
        return key


STANDARD = set()
BUSES = {}


def read_buses(paths):
    """Pins of each LEF macro that are bits of a bus, by base name."""
    master = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and master and words[1].endswith("]"):
                    BUSES.setdefault(master, set()).add(words[1].split("[")[0])


def pin_bit(instance, pin, net):
    """The pin of one bit, as the layout names it: rd_out[3]."""
    nets = instance.pins[pin]
    if len(nets) == 1 and pin not in BUSES.get(instance.master, ()):
        return pin
    return f"{pin}[{len(nets) - 1 - nets.index(net)}]"


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Patch:
    def __init__(self, old, new, layout):
        self.old = old
        self.new = new
        self.layout = layout
        self.keys = Keys(old)
        self.new_keys = Keys(new)
        self.keys.ids = self.new_keys.ids
        self.old_net = {}
        self.reference = {}
        self.cells = []
        self.cell_of = {}
        self.reconnect = []
        self.clock_pins = []
        self.new_flops = []
        self.count = 0

    def index_old(self):
        for net in list(self.old.driver) + list(self.old.loads):
            self.old_net.setdefault(self.keys.key(net), net)

    def in_layout(self, name, master):
        found = self.layout.instances.get(name)
        return found is not None and family(found.master) == family(master)

    # A reference to the layout's net that carries the new netlist's net
    def ensure(self, net):
        if net in self.reference:
            return self.reference[net]
        key = self.new_keys.key(net)
        old = self.old_net.get(key)
        if old is not None:
            driver = self.old.driver.get(old)
            if driver is not None and driver[0] is None:
                return self.remember(net, ["port", driver[1]])
            if driver is not None and self.in_layout(driver[0].name, driver[0].master):
                return self.remember(net, ["pin", driver[0].name, pin_bit(driver[0], driver[1], old)])
        driver = self.new.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance is None:
            return self.remember(net, ["port", pin])
        if FLOPS.match(instance.master):
            return self.remember(net, ["pin", instance.name, pin_bit(instance, pin, net)])
        if instance.master not in STANDARD:
            raise ValueError(f"macro {instance.name} is not in the layout")
        self.count += 1
        name = f"eco_cell_{self.count}"
        output = f"eco_net_{self.count}"
        reference = self.remember(net, ["new", output])
        self.add_cell(name, instance, {pin: reference})
        return reference

    def remember(self, net, reference):
        self.reference[net] = reference
        return reference

    def add_cell(self, name, instance, outputs):
        pins = dict(outputs)
        for pin, nets in instance.pins.items():
            if pin in pins or self.new.directions[instance.master].get(pin) == "OUTPUT":
                continue
            if GATES.match(instance.master) and pin == "SE":
                continue
            reference = self.ensure(nets[0])
            if GATES.match(instance.master) and pin == "CLK":
                self.clock_pins.append([name, pin, reference])
                continue
            pins[pin] = reference
        self.cells.append([name, instance.master, pins])

    def changed_registers(self, patterns):
        removed = [name for name, instance in self.old.instances.items()
                   if FLOPS.match(instance.master) and name not in self.new.instances]
        if removed:
            raise ValueError(f"registers removed by the change: {removed[:5]}")
        changed = Counter()
        for name, instance in sorted(self.new.instances.items()):
            master = instance.master
            if not FLOPS.match(master) and master in STANDARD:
                continue
            old = self.old.instances.get(name)
            if old is None:
                if not FLOPS.match(master):
                    raise ValueError(f"new macro {name}")
                self.new_flop(instance)
                changed["new flops"] += 1
                continue
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            changed["changed registers"] += 1
            for pin, nets in instance.pins.items():
                if pin == "CLK" or self.new.directions[master].get(pin) == "OUTPUT":
                    continue
                before = old.pins.get(pin, [None])[0]
                if before is not None and self.keys.key(before) == self.new_keys.key(nets[0]):
                    continue
                self.reconnect.append([name, pin, self.ensure(nets[0])])
                changed["changed register pins"] += 1
        return changed

    def new_flop(self, instance):
        pins = {}
        for pin, nets in instance.pins.items():
            if self.new.directions[instance.master].get(pin) == "OUTPUT":
                pins[pin] = ["flop", instance.name]
        self.cells.append([instance.name, instance.master, pins])
        self.new_flops.append(instance.name)
        for pin, nets in instance.pins.items():
            if self.new.directions[instance.master].get(pin) == "OUTPUT":
                continue
            reference = self.ensure(nets[0])
            if pin == "CLK":
                self.clock_pins.append([instance.name, pin, reference])
            else:
                self.reconnect.append([instance.name, pin, reference])

    def write(self, path):
        def reference(ref):
            words = [ref[0], ref[1] if ref[0] == "port" else tcl(ref[1])[1:-1]] + ref[2:]
            return "{" + " ".join("{" + word + "}" for word in words) + "}"

        with open(path, "w") as handle:
            handle.write("# Generated by scripts/eco_patch.py from the two syntheses; do not edit\n\n")
            handle.write("set eco_cells {\n")
            for name, master, pins in self.cells:
                body = " ".join(f"{pin} {reference(ref)}" for pin, ref in sorted(pins.items()))
                handle.write(f"  {{{tcl(name)} {master} {{{body}}}}}\n")
            handle.write("}\n\nset eco_connections {\n")
            for name, pin, ref in self.reconnect:
                handle.write(f"  {{{tcl(name)} {pin} {reference(ref)}}}\n")
            handle.write("}\n\nset eco_clock_pins {\n")
            for name, pin, ref in self.clock_pins:
                handle.write(f"  {{{tcl(name)} {pin} {reference(ref)}}}\n")
            handle.write("}\n\nset eco_flops {\n")
            for name in self.new_flops:
                handle.write(f"  {tcl(name)}\n")
            handle.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="pattern of the registers whose next state the change alters")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    read_buses(arguments.lef)
    STANDARD.update(master for master in directions if "_ASAP7_75t_" in master)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    layout = Netlist(arguments.layout, directions)

    patch = Patch(old, new, layout)
    patch.index_old()
    changed = patch.changed_registers(arguments.changed)
    patch.write(arguments.output)

    masters = Counter(master for name, master, pins in patch.cells)
    print(f"new cells: {len(patch.cells)}, of them flops: {len(patch.new_flops)}")
    print(f"changed registers: {changed['changed registers']}, their pins connected anew: "
          f"{changed['changed register pins']}, new flops: {changed['new flops']}, clock pins: {len(patch.clock_pins)}")
    for master, count in masters.most_common():
        print(f"  {master:28s} {count:5d}")


if __name__ == "__main__":
    sys.exit(main())
