#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# activity_pins.py
# Net activity of a netlist run moved onto driving pins
# ------------------------------------------------------------------------------

import argparse
import re
import sys

from netlist import Netlist, plain, read_directions

# Nets of the netlist that the activity must cover
COVERAGE = 0.99


# ------------------------------------------------------------------------------
# SAIF text
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError("unbalanced parentheses")
    return stack[0][0]


def write(node):
    if isinstance(node, str):
        return node
    return "(" + " ".join(write(item) for item in node) + ")"


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def scope_of(root, path):
    node = root
    for name in path:
        found = [item for item in node[1:] if isinstance(item, list) and item[0] == "INSTANCE" and plain(item[1]) == name]
        if not found:
            raise ValueError(f"no instance {name} in the activity file")
        node = found[0]
    return node


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.activity) as handle:
            root = parse(handle.read())
        netlist = Netlist(arguments.netlist, read_directions(arguments.lef))
        path = arguments.scope.split("/")
        scope = scope_of(root, path)
    except (OSError, ValueError) as error:
        print(f"FAIL activity: {error}")
        return 1

    header = [item for item in root[1:] if isinstance(item, list) and item[0] != "INSTANCE"]
    divider = next((item[1] for item in header if item[0] == "DIVIDER" and len(item) > 1), "/")
    duration = next((int(item[1]) for item in header if item[0] == "DURATION"), 0)
    if duration <= 0:
        print(f"FAIL activity: {arguments.activity} covers no time")
        return 1

    # Net activity of the scope
    activity = {}
    children = []
    for item in scope[2:]:
        if item[0] in ("NET", "PORT"):
            for entry in item[1:]:
                activity[plain(entry[0])] = entry[1:]
        elif item[0] == "INSTANCE":
            children.append(item)

    # The reader splits names at the divider
    clashes = [name for name in netlist.instances if divider in name]
    if clashes:
        print(f"FAIL activity: {len(clashes)} instance names hold the divider '{divider}', such as {clashes[0]}")
        return 1

    # Each net onto its driver: ports stay, macros keep their own entries
    port_entries = []
    cell_entries = []
    driven = 0
    covered = 0
    for net, (instance, pin) in netlist.driver.items():
        if instance is not None and instance.master.startswith("fake"):
            continue
        driven += 1
        if net not in activity:
            continue
        covered += 1
        if instance is None:
            port_entries.append([escape(net)] + activity[net])
        else:
            cell_entries.append(["INSTANCE", escape(instance.name), ["NET", [pin] + activity[net]]])
    for port in netlist.ports:
        if port in activity and port not in netlist.driver:
            port_entries.append([escape(port)] + activity[port])

    share = covered / driven if driven else 0.0
    if share < COVERAGE:
        print(f"FAIL activity: {covered} of {driven} driven nets have activity ({100 * share:.1f}%)")
        return 1

    # Pin activity file in the same scope
    inner = ["INSTANCE", path[-1], ["NET"] + port_entries] + cell_entries + children
    for name in reversed(path[:-1]):
        inner = ["INSTANCE", name, inner]
    with open(arguments.output, "w") as handle:
        handle.write("(SAIFILE\n")
        for item in header:
            handle.write(write(item) + "\n")
        handle.write(write(inner).replace(" (INSTANCE ", "\n(INSTANCE ") + "\n)\n")
    print(f"activity: {covered} of {driven} driven nets ({100 * share:.1f}%) over {duration} time units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
