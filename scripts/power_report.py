#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_report.py
# Power of the three loads by unit against the targets
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import defaultdict, deque

from netlist import FLOPS, GATES, INVERTERS, PHYSICAL, REPEATERS, Netlist, plain, read_directions

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

FULL_LOAD = "workload"
LIMITS    = {"idle": 0.15, "mask_alone": 0.55}
UNITS     = ["u_front", "u_mask", "u_trigger", "u_jitter", "u_regs", "u_apb"]
GROUPS    = UNITS + ["clock tree", "top"]
CLOCKS    = ["clk", "apb_pclk"]

# Pins that carry no data of the register's own unit
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
TEST_PINS  = {"SE", "SI"}


# ------------------------------------------------------------------------------
# Units of the cells
# ------------------------------------------------------------------------------

def named_group(instance):
    """The group that an instance's own name gives, if any."""
    prefix = instance.name.split(".")[0]
    if prefix in UNITS:
        return prefix
    if "." in instance.name or instance.name.startswith("scan_out_gate"):
        return "top"
    return None


def clock_network(netlist):
    """Repeaters and gates on the clock nets."""
    repeaters, gates = set(), set()
    queue = deque(CLOCKS)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                continue
            if REPEATERS.match(instance.master) or INVERTERS.match(instance.master) or instance.master == "assign":
                repeaters.add(instance.name)
            elif GATES.match(instance.master) and pin == "CLK":
                gates.add(instance.name)
            else:
                continue
            for output in netlist.output_nets(instance):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return repeaters, gates


def gate_unit(netlist, gate):
    """The unit of most registers that a clock gate drives."""
    count = defaultdict(int)
    queue = deque(netlist.output_nets(gate))
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                continue
            if pin in CLOCK_PINS and named_group(instance) in UNITS:
                count[named_group(instance)] += 1
            elif REPEATERS.match(instance.master) or INVERTERS.match(instance.master) or GATES.match(instance.master):
                for output in netlist.output_nets(instance):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
    return max(count, key=count.get) if count else "top"


def assign_groups(netlist):
    group = {}
    macros = set()
    repeaters, gates = clock_network(netlist)

    # Registers, macros and named cells
    for instance in netlist.instances.values():
        if PHYSICAL.match(instance.master):
            continue
        if instance.master.startswith("fake"):
            macros.add(instance.name)
        if instance.name in repeaters:
            group[instance.name] = "clock tree"
        elif named_group(instance):
            group[instance.name] = named_group(instance)
    for name in gates:
        if name not in group:
            group[name] = gate_unit(netlist, netlist.instances[name])

    # Logic goes to the nearest register, macro or gate that it feeds
    queue = deque()
    for name, unit in list(group.items()):
        instance = netlist.instances[name]
        if unit == "clock tree":
            continue
        if FLOPS.match(instance.master) or GATES.match(instance.master) or name in macros:
            for pin, nets in instance.pins.items():
                if pin not in CLOCK_PINS and pin not in TEST_PINS and netlist.directions[instance.master].get(pin) != "OUTPUT":
                    queue.extend((net, unit) for net in nets)
    while queue:
        net, unit = queue.popleft()
        instance, _ = netlist.driver.get(net, (None, None))
        if instance is None or instance.name in group or PHYSICAL.match(instance.master):
            continue
        group[instance.name] = unit
        queue.extend((source, unit) for source in netlist.input_nets(instance))

    # The rest, such as output buffers, to the unit that drives it
    queue = deque()
    for name, unit in group.items():
        if unit != "clock tree":
            queue.extend((net, unit) for net in netlist.output_nets(netlist.instances[name]))
    while queue:
        net, unit = queue.popleft()
        for instance, _ in netlist.loads.get(net, []):
            if instance is None or instance.name in group or PHYSICAL.match(instance.master):
                continue
            group[instance.name] = unit
            queue.extend((output, unit) for output in netlist.output_nets(instance))

    # Taps and the like, without function, count at the top
    for instance in netlist.instances.values():
        if instance.name not in group:
            group[instance.name] = "top"
    return group, macros


# ------------------------------------------------------------------------------
# Inputs of each load
# ------------------------------------------------------------------------------

def read_window(path):
    window = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^FIGURE (load_begin_ns|load_end_ns) ([\d.]+)", line)
            if found:
                window[found.group(1)] = float(found.group(2))
    if len(window) != 2:
        raise ValueError(f"{path} gives no load window")
    return window["load_begin_ns"], window["load_end_ns"]


def read_conditions(path):
    """How the wires and clocks of a power run were taken."""
    conditions = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2 and words[0] in ("Wires", "Clocks"):
                conditions[words[0].lower()] = words[1].strip()
    if len(conditions) != 2:
        raise ValueError(f"{path} does not say how the wires and clocks were taken")
    return f"wires {conditions['wires']}, clocks {conditions['clocks']}"


def read_power(path, group, macros):
    # The final netlist leaves out taps and fillers, which draw nothing
    units = defaultdict(float)
    macro_power = defaultdict(float)
    with open(path) as handle:
        rows = json.load(handle)
    for row in rows:
        name = plain(row["name"])
        if name in macros:
            macro_power[name] += row["total"]
        elif name in group:
            units[group[name]] += row["total"]
        elif row["total"] > 0:
            raise ValueError(f"{name} of {path} is not in the netlist")
    return units, macro_power


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    loads = [FULL_LOAD] + list(LIMITS)
    try:
        netlist = Netlist(arguments.netlist, read_directions(arguments.lef))
        group, macros = assign_groups(netlist)
        windows = {load: read_window(os.path.join(arguments.folder, f"{load}.log")) for load in loads}
        power = {load: read_power(os.path.join(arguments.folder, f"{load}.instances.json"), group, macros)
                 for load in loads}
        conditions = {load: read_conditions(os.path.join(arguments.folder, f"{load}.groups.txt")) for load in loads}
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power: {error}")
        return 1

    cells = {load: sum(power[load][0].values()) for load in loads}
    if cells[FULL_LOAD] <= 0:
        print("FAIL power: no power at full load")
        return 1

    lines = []
    lines.append(f"Netlist   {arguments.netlist}")
    lines.append(f"Corner    TT, {conditions[FULL_LOAD]}")
    for load in loads:
        begin, end = windows[load]
        lines.append(f"Window    {load:<11} {begin:9.1f} to {end:9.1f} ns ({end - begin:7.1f} ns)")
    lines.append("")
    lines.append(f"{'Standard cells, mW':<22}" + "".join(f"{load:>12}" for load in loads))
    for name in GROUPS:
        lines.append(f"{name:<22}" + "".join(f"{1e3 * power[load][0][name]:12.3f}" for load in loads))
    lines.append(f"{'total':<22}" + "".join(f"{1e3 * cells[load]:12.3f}" for load in loads))
    lines.append(f"{'share of full load':<22}" + "".join(f"{100 * cells[load] / cells[FULL_LOAD]:11.1f}%"
                                                         for load in loads))
    lines.append("")
    lines.append(f"{'Macros, mW':<22}" + "".join(f"{load:>12}" for load in loads))
    for name in sorted(macros):
        lines.append(f"{name:<48}" + "".join(f"{1e3 * power[load][1][name]:12.3f}" for load in loads))
    lines.append(f"{'total':<48}" + "".join(f"{1e3 * sum(power[load][1].values()):12.3f}" for load in loads))
    lines.append("")

    failed = False
    for load, limit in LIMITS.items():
        share = cells[load] / cells[FULL_LOAD]
        verdict = "PASS" if share <= limit else "FAIL"
        failed = failed or verdict == "FAIL"
        lines.append(f"{verdict} power_{load}: {1e3 * cells[load]:.3f} mW, {100 * share:.1f}% of full load "
                     f"({1e3 * cells[FULL_LOAD]:.3f} mW), limit {100 * limit:.0f}%")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
