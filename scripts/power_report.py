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

# Release 1.5 at each grade, from power runs P016 and P017 (run R032), in
# W. Release 1.6 must draw 5% less at full load and in mask alone and no
# more idle at the standard grade, less in every load at the fast grade, and
# neither share may rise above release 1.5's.
RELEASE   = "1.5"
EARLIER   = {
    "standard": {"workload": 18.847e-3, "idle": 2.416e-3, "mask_alone": 12.120e-3},
    "fast":     {"workload": 20.501e-3, "idle": 2.788e-3, "mask_alone": 12.780e-3},
}
TARGETS   = {
    "standard": {"workload": 17.90e-3, "idle": 2.42e-3, "mask_alone": 11.51e-3},
    "fast":     None,
}

# A derivative of release 1.6 at the standard grade, against that release's
# figures of run R036: each load at most 3% above them, and the shares are
# held only to the limits.
DERIVED   = {
    "wide_notch": {
        "release": "1.6",
        "earlier": {"workload": 17.491e-3, "idle": 1.826e-3, "mask_alone": 11.004e-3},
        "targets": {"workload": 18.01e-3, "idle": 1.88e-3, "mask_alone": 11.33e-3},
    },
}
UNITS     = ["u_front", "u_mask", "u_trigger", "u_hits", "u_jitter", "u_regs", "u_apb"]
GROUPS    = UNITS + ["clock tree", "top"]
CLOCKS    = ["clk", "apb_pclk"]

# Pins that carry no data of the register's own unit
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
TEST_PINS  = {"SE", "SI"}

# Register groups of the breakdown by instance name, in data-flow order. The
# first match counts.
REGISTER_GROUPS = [
    ("input and point pipeline", r"u_front\.u_input\.|u_mask\.u_array\.(amplitude|tested|last_tested|needed)_"
                                 r"|u_mask\.(ts0_delay|ev_)"),
    ("interpolator",             r"u_front\.u_interpolator\."),
    ("crossing detection",       r"u_front\.u_crossing\."),
    ("crossing dividers",        r"u_front\.g_divider"),
    ("clock recovery",           r"u_front\.u_recovery\."),
    ("phase distribution",       r"u_mask\.u_array\.(phase|angle)_"),
    ("bound evaluators",         r"u_mask\.u_array\.g_point\["),
    ("segment tables, arming",   r"u_mask\.u_array\.(base_entry|delta_entry|bound_min|bound_max)|u_mask\.u_arming\."),
    ("trigger and records",      r"u_trigger\.|u_mask\.u_array\.hit_"),
    ("hit counters",             r"u_hits\."),
    ("histogram, record control", r"u_jitter\.(g_lane|hist_|histogram_|word_|u_record\.)"),
    ("spectrum",                 r"u_jitter\.(u_goertzel|u_window\.|ev_bin_updates)"),
    ("finish",                   r"u_jitter\.u_finish\."),
    ("registers, APB",           r"u_regs\.|u_apb\.|u_core_reset\.|u_apb_reset\.|scan_out_gate"),
    ("spare cells",              r"spare_"),
]

# Clock tree branches below the unit-level gates. Buffers and inferred gates
# above them are free-running.
UNIT_GATES = {
    "u_front.u_data_gate.u_icg":        "clock, data gate",
    "u_front.u_cdr_gate.u_icg":         "clock, recovery gate",
    "u_mask.u_array_gate.u_icg":        "clock, array gate",
    "u_trigger.u_trigger_gate.u_icg":   "clock, trigger gate",
    "u_trigger.u_record_gate.u_icg":    "clock, record gate",
    "u_jitter.u_histogram_gate.u_icg":  "clock, histogram gate",
    "u_jitter.u_spectrum_gate.u_icg":   "clock, spectrum gate",
    "u_jitter.u_finish_gate.u_icg":     "clock, finish gate",
}
FREE_RUNNING = "clock, free-running"
GATE_NAME    = re.compile(r"_gate\.u_icg$")
BRANCHES     = list(UNIT_GATES.values()) + [FREE_RUNNING]


# ------------------------------------------------------------------------------
# Units of the cells
# ------------------------------------------------------------------------------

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


def driven_group(netlist, gate, group):
    """The group of most registers and macros that a clock gate drives."""
    count = defaultdict(int)
    queue = deque(netlist.output_nets(gate))
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                continue
            if pin in CLOCK_PINS and instance.name in group:
                count[group[instance.name]] += 1
            elif REPEATERS.match(instance.master) or INVERTERS.match(instance.master) or GATES.match(instance.master):
                for output in netlist.output_nets(instance):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
    return max(count, key=count.get) if count else "top"


def clock_branches(netlist):
    """The branch of every clock repeater and gate."""
    branch = {}
    queue = deque((net, FREE_RUNNING) for net in CLOCKS)
    seen = set(CLOCKS)
    while queue:
        net, label = queue.popleft()
        for instance, pin in netlist.loads.get(net, []):
            if instance is None or instance.name in branch:
                continue
            if REPEATERS.match(instance.master) or INVERTERS.match(instance.master) or instance.master == "assign":
                branch[instance.name] = label
            elif GATES.match(instance.master) and pin == "CLK":
                branch[instance.name] = UNIT_GATES.get(instance.name, label)
            else:
                continue
            for output in netlist.output_nets(instance):
                if output not in seen:
                    seen.add(output)
                    queue.append((output, branch[instance.name]))
    return branch


def assign_groups(netlist, named, clock_cell):
    """The group of every cell. named gives a group from an instance's name;
    clock_cell gives the group of a clock repeater or gate (name, whether a
    gate), or None to count a gate with the registers that it drives."""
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
            group[instance.name] = clock_cell(instance.name, False)
        elif instance.name not in gates and named(instance.name):
            group[instance.name] = named(instance.name)
        elif FLOPS.match(instance.master):
            raise ValueError(f"register {instance.name} belongs to no group")

    # A gate's enable logic belongs to the registers behind it
    feeds = {}
    for name in sorted(gates):
        feeds[name] = named(name) or driven_group(netlist, netlist.instances[name], group)
    for name in sorted(gates):
        group[name] = clock_cell(name, True) or feeds[name]

    # Logic goes to the nearest register, macro or gate that it feeds
    queue = deque()
    for name, unit in list(group.items()):
        instance = netlist.instances[name]
        if name in repeaters:
            continue
        if FLOPS.match(instance.master) or GATES.match(instance.master) or name in macros:
            unit = feeds.get(name, unit)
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
        if name not in repeaters:
            queue.extend((net, feeds.get(name, unit)) for net in netlist.output_nets(netlist.instances[name]))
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


def unit_of(name):
    """The unit that an instance's own name gives, if any."""
    prefix = name.split(".")[0]
    if prefix in UNITS:
        return prefix
    if "." in name or name.startswith(("scan_out_gate", "spare_")):
        return "top"
    return None


def register_group(name):
    """The breakdown group that an instance's own name gives, if any."""
    for label, pattern in REGISTER_GROUPS:
        if re.match(pattern, name):
            return label
    return "top" if unit_of(name) == "top" and not GATE_NAME.search(name) else None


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


def read_power(path, netlist):
    # The final netlist leaves out taps and fillers, which draw nothing
    power = {}
    with open(path) as handle:
        rows = json.load(handle)
    for row in rows:
        name = plain(row["name"])
        if name in netlist.instances:
            power[name] = power.get(name, 0.0) + row["total"]
        elif row["total"] > 0:
            raise ValueError(f"{name} of {path} is not in the netlist")
    return power


def group_power(power, group, macros):
    cells = defaultdict(float)
    macro_power = defaultdict(float)
    for name, total in power.items():
        if name in macros:
            macro_power[name] += total
        else:
            cells[group[name]] += total
    return cells, macro_power


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--grade", choices=sorted(EARLIER), required=True,
                        help="speed grade of the loads, for the targets")
    parser.add_argument("--derivative", choices=sorted(DERIVED),
                        help="derivative whose targets replace the grade's")
    arguments = parser.parse_args()

    loads = [FULL_LOAD] + list(LIMITS)
    try:
        netlist = Netlist(arguments.netlist, read_directions(arguments.lef))
        group, macros = assign_groups(netlist, unit_of, lambda name, gate: None if gate else "clock tree")
        branches = clock_branches(netlist)
        fine, _ = assign_groups(netlist, register_group, lambda name, gate: branches[name])
        windows = {load: read_window(os.path.join(arguments.folder, f"{load}.log")) for load in loads}
        instances = {load: read_power(os.path.join(arguments.folder, f"{load}.instances.json"), netlist)
                     for load in loads}
        conditions = {load: read_conditions(os.path.join(arguments.folder, f"{load}.groups.txt")) for load in loads}
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power: {error}")
        return 1
    power = {load: group_power(instances[load], group, macros) for load in loads}
    breakdown = {load: group_power(instances[load], fine, macros)[0] for load in loads}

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

    # Breakdown by register group and clock branch, each against full load
    rows = [label for label, _ in REGISTER_GROUPS] + BRANCHES
    rows += sorted(set().union(*breakdown.values()) - set(rows))
    lines.append(f"{'Breakdown, mW':<28}" + "".join(f"{load:>12}{'share':>8}" for load in loads))
    for name in rows:
        lines.append(f"{name:<28}" + "".join(f"{1e3 * breakdown[load][name]:12.3f}"
                                             f"{100 * breakdown[load][name] / cells[FULL_LOAD]:7.1f}%"
                                             for load in loads))
    lines.append(f"{'total':<28}" + "".join(f"{1e3 * sum(breakdown[load].values()):12.3f}"
                                            f"{100 * sum(breakdown[load].values()) / cells[FULL_LOAD]:7.1f}%"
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

    # Against the earlier release, at the precision of its figures
    release = RELEASE
    earlier = EARLIER[arguments.grade]
    targets = TARGETS[arguments.grade]
    if arguments.derivative:
        release = DERIVED[arguments.derivative]["release"]
        earlier = DERIVED[arguments.derivative]["earlier"]
        targets = DERIVED[arguments.derivative]["targets"]
    for load in loads:
        figure = round(1e3 * cells[load], 2)
        before = 1e3 * earlier[load]
        if targets is None:
            verdict = "PASS" if figure < round(before, 2) else "FAIL"
            bound = f"below release {release}'s {before:.2f} mW"
        else:
            verdict = "PASS" if figure <= 1e3 * targets[load] else "FAIL"
            bound = f"target {1e3 * targets[load]:.2f} mW, release {release} {before:.2f} mW"
        failed = failed or verdict == "FAIL"
        lines.append(f"{verdict} power_target_{load}: {figure:.2f} mW, {bound}")
    for load in LIMITS:
        share = round(100 * cells[load] / cells[FULL_LOAD], 1)
        before = round(100 * earlier[load] / earlier[FULL_LOAD], 1)
        if arguments.derivative:
            lines.append(f"INFO power_share_{load}: {share:.1f}% of full load, release {release} {before:.1f}%")
            continue
        verdict = "PASS" if share <= before else "FAIL"
        failed = failed or verdict == "FAIL"
        lines.append(f"{verdict} power_share_{load}: {share:.1f}% of full load, release {release} {before:.1f}%")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
