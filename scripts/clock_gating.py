#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_gating.py
# Share of flops behind clock gates in a netlist
# ------------------------------------------------------------------------------

import argparse
import sys
from collections import Counter

from netlist import FLOPS, GATES, INVERTERS, REPEATERS, Netlist, read_directions

# Target of the specification
GATED_SHARE = 0.90


def clock_source(netlist, net):
    """What drives a clock pin, seen through repeaters and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        instance, _ = netlist.driver.get(net, (None, None))
        if instance is None:
            return "port" if net in netlist.ports else "undriven"
        if GATES.match(instance.master):
            return "gate"
        if not (REPEATERS.match(instance.master) or INVERTERS.match(instance.master) or instance.master == "assign"):
            return "logic"
        net = netlist.input_nets(instance)[0]
    return "loop"


def tied(netlist, flop):
    """Whether a flop's data input is on a tie cell."""
    source = netlist.driver.get(flop.pins["D"][0])
    return source is not None and source[0] is not None and source[0].master.startswith("TIE")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, read_directions(arguments.lef))
    except (OSError, ValueError) as error:
        print(f"FAIL clock_gating: {error}")
        return 1

    flops = [instance for instance in netlist.instances.values() if FLOPS.match(instance.master)]
    if not flops:
        print(f"FAIL clock_gating: no flops in {arguments.netlist}")
        return 1

    # A spare flop holds a register only once a metal change takes its data
    # input off the tie cell
    sources = Counter()
    ungated = Counter()
    spares = 0
    for flop in flops:
        if flop.name.startswith("spare_") and tied(netlist, flop):
            spares += 1
            continue
        source = clock_source(netlist, flop.pins["CLK"][0])
        sources[source] += 1
        if source != "gate":
            ungated[flop.name.split(".")[0]] += 1
    registers = len(flops) - spares

    share = sources["gate"] / max(1, registers)
    print(f"Netlist {arguments.netlist}")
    for source, count in sorted(sources.items()):
        print(f"  clocked from {source:<9} {count:6d}")
    for prefix, count in ungated.most_common():
        print(f"  ungated in {prefix:<20} {count:6d}")
    verdict = "PASS" if share >= GATED_SHARE else "FAIL"
    if spares:
        print(f"  spare flops left out       {spares:6d}")
    print(f"{verdict} clock_gating: {sources['gate']} of {registers} flops ({100 * share:.1f}%) "
          f"behind clock gates, target {100 * GATED_SHARE:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
