#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_buffers.py
# Hold-buffer cells of a netlist by the loads they serve
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

from netlist import FLOPS, GATES, Netlist, read_directions

HOLD_BUFFERS = re.compile(r"^HB[1-4]xp67_ASAP7_75t_\w+$")
SCAN_FLOPS   = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
CLOCK_CELLS  = re.compile(r"^(BUF|CKBUF|CKINV|INV)\w*_ASAP7_75t_\w+$")

CLASSES   = ["scan input", "macro pin", "data", "other"]
RELATIONS = ["same leaf net", "same gate, other leaf", "other gate domain",
             "from logic", "from input port", "to logic or port"]


def read_blocks(paths):
    """LEF macros of class BLOCK."""
    blocks = set()
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and master:
                    blocks.add(master)
    return blocks


def follow(netlist, head):
    """Cells of the chain that starts at head, and the loads past them."""
    cells = []
    loads = []
    pending = [head]
    while pending:
        cell = pending.pop()
        cells.append(cell)
        outputs = netlist.output_nets(cell)
        if not outputs or not netlist.loads.get(outputs[0]):
            raise ValueError(f"output of {cell.name} cannot be followed")
        for load, pin in netlist.loads[outputs[0]]:
            if load is not None and HOLD_BUFFERS.match(load.master):
                pending.append(load)
            else:
                loads.append((load, pin))
    return cells, loads


def load_class(load, pin, blocks):
    if load is None:
        return "other"
    if pin == "SI" and SCAN_FLOPS.match(load.master):
        return "scan input"
    if load.master in blocks:
        return "macro pin"
    if FLOPS.match(load.master) and pin not in ("SE", "CLK"):
        return "data"
    return "other"


# Ungated flops are grouped by the port or cell at the root of their clock,
# so that flops of two different clocks never count as one domain.
def clock_domain(netlist, net):
    """First clock gate above a clock pin, else the root of its clock."""
    seen = set()
    while net not in seen:
        seen.add(net)
        instance, _ = netlist.driver.get(net, (None, None))
        if instance is None:
            return net
        if GATES.match(instance.master) or not (CLOCK_CELLS.match(instance.master) or instance.master == "assign"):
            return instance.name
        net = netlist.input_nets(instance)[0]
    return net


def relation(netlist, head, captures):
    """Clock relation of the launch flop and the capture flops of a chain."""
    driver, pin = netlist.driver.get(netlist.input_nets(head)[0], (None, None))
    if driver is None:
        return "from input port"

    # The kit's scan flop has only QN, so one inverter or buffer after it
    # still counts as the flop's output
    if CLOCK_CELLS.match(driver.master) and not GATES.match(driver.master):
        before, pin = netlist.driver.get(netlist.input_nets(driver)[0], (None, None))
        if before is not None and FLOPS.match(before.master):
            driver = before
    if not (FLOPS.match(driver.master) and pin in ("Q", "QN")):
        return "from logic"
    if not captures:
        return "to logic or port"

    # The widest relation over all capture flops counts
    launch = driver.pins["CLK"][0]
    found = set()
    for capture in captures:
        clock = capture.pins["CLK"][0]
        if clock == launch:
            found.add("same leaf net")
        elif clock_domain(netlist, clock) == clock_domain(netlist, launch):
            found.add("same gate, other leaf")
        else:
            found.add("other gate domain")
    for name in ("other gate domain", "same gate, other leaf", "same leaf net"):
        if name in found:
            return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--detail", action="store_true")
    parser.add_argument("--other-cells", type=int,
                        help="bound on the standard cells other than hold buffers")
    arguments = parser.parse_args()

    try:
        blocks = read_blocks(arguments.lef)
        directions = read_directions(arguments.lef)
    except OSError as error:
        print(f"FAIL hold_buffers: {error}")
        return 1
    try:
        netlist = Netlist(arguments.netlist, directions)
    except (OSError, ValueError) as error:
        print(f"FAIL hold_buffers: netlist {arguments.netlist} not read: {error}")
        return 1
    if not any(instance.master != "assign" for instance in netlist.instances.values()):
        print(f"FAIL hold_buffers: no cells in {arguments.netlist}")
        return 1

    # Chains, each from a hold buffer that no hold buffer drives
    buffers = [instance for instance in netlist.instances.values() if HOLD_BUFFERS.match(instance.master)]
    heads = []
    for buffer in buffers:
        inputs = netlist.input_nets(buffer)
        if not inputs:
            print(f"FAIL hold_buffers: input of {buffer.name} is not connected")
            return 1
        driver, _ = netlist.driver.get(inputs[0], (None, None))
        if driver is None or not HOLD_BUFFERS.match(driver.master):
            heads.append(buffer)
    try:
        chains = [(head, *follow(netlist, head)) for head in heads]
    except ValueError as error:
        print(f"FAIL hold_buffers: {error}")
        return 1
    if sum(len(cells) for _, cells, _ in chains) != len(buffers):
        print("FAIL hold_buffers: hold buffers in a loop cannot be followed")
        return 1

    # Class of each chain
    # A chain that feeds several classes counts in the first of them, and
    # once more in the mixed column.
    cells = Counter()
    counts = Counter()
    mixed = Counter()
    details = {name: (Counter(), Counter()) for name in ("scan input", "data")}
    for head, members, loads in chains:
        classes = {load_class(load, pin, blocks) for load, pin in loads}
        chain_class = next(name for name in CLASSES if name in classes)
        cells[chain_class] += len(members)
        counts[chain_class] += 1
        mixed[chain_class] += len(classes) > 1
        if arguments.detail and chain_class in details:
            if chain_class == "scan input":
                captures = [load for load, pin in loads if load_class(load, pin, blocks) == "scan input"]
            else:
                captures = [load for load, pin in loads if load is not None and FLOPS.match(load.master) and pin != "CLK"]
            name = relation(netlist, head, captures)
            details[chain_class][0][name] += len(members)
            details[chain_class][1][name] += 1

    # Report
    print(f"Netlist {arguments.netlist}")
    print(f"  {'class':<24} {'cells':>6} {'chains':>6} {'mixed':>6}")
    for name in CLASSES:
        print(f"  {name:<24} {cells[name]:6d} {counts[name]:6d} {mixed[name]:6d}")
    print(f"  {'total':<24} {sum(cells.values()):6d} {sum(counts.values()):6d} {sum(mixed.values()):6d}")
    if arguments.detail:
        for name, (relation_cells, relation_chains) in details.items():
            print(f"  {name + ' by clock':<24} {'cells':>6} {'chains':>6}")
            for row in RELATIONS:
                if relation_chains[row]:
                    print(f"    {row:<22} {relation_cells[row]:6d} {relation_chains[row]:6d}")

    # Standard cells other than hold buffers; the netlist holds no tap or
    # filler cells, so its cells less the macros are the placed cells
    total = len(buffers)
    failed = total > arguments.limit
    if arguments.other_cells is not None:
        cells_placed = sum(1 for instance in netlist.instances.values()
                           if instance.master != "assign" and instance.master not in blocks)
        others = cells_placed - total
        print(f"  placed cells {cells_placed}, of them {others} other than hold buffers, "
              f"bound {arguments.other_cells}")
        failed = failed or others > arguments.other_cells
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} hold_buffers: {total} hold-buffer cells, limit {arguments.limit}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
