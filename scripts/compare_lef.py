#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_lef.py
# Pins and outline of a changed abstract against the release's
# ------------------------------------------------------------------------------

import argparse
import sys

from check_handoff_lef import read_lef

EDGE_REACH = 0.5


def edges(size, overlap, pins):
    """Pin names on each edge of the L, in order along the edge."""
    notch = overlap[3] if overlap is not None and len(overlap) == 6 else size
    found = {"left": [], "bottom": [], "notch": [], "none": []}
    for name, shapes in pins.items():
        if not shapes:
            continue
        box = shapes[0][1]
        if box[0] <= EDGE_REACH:
            found["left"].append(((box[1] + box[3]) / 2, name))
        elif box[1] <= EDGE_REACH:
            found["bottom"].append(((box[0] + box[2]) / 2, name))
        elif abs(box[3] - notch[1]) <= EDGE_REACH and box[0] >= notch[0] - EDGE_REACH:
            found["notch"].append(((box[0] + box[2]) / 2, name))
        else:
            found["none"].append((0, name))
    return {edge: [name for _, name in sorted(places)] for edge, places in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract of the released block")
    parser.add_argument("--changed", required=True, help="abstract of the changed block")
    parser.add_argument("--order", action="store_true",
                        help="hold only each pin's edge and its order along the edge, for another outline")
    arguments = parser.parse_args()

    try:
        before = read_lef(arguments.reference)
        after = read_lef(arguments.changed)
    except OSError as error:
        print(f"FAIL compare_lef: {error}")
        return 1
    size, overlap, pins, _ = before
    changed_size, changed_overlap, changed_pins, _ = after
    if size is None or not pins:
        print(f"FAIL compare_lef: no outline or pins in {arguments.reference}")
        return 1

    misses = []
    if arguments.order:
        for name in sorted(set(pins) ^ set(changed_pins)):
            misses.append(f"pin {name} {'missing' if name in pins else 'added'}")
        before = edges(size, overlap, pins)
        after = edges(changed_size, changed_overlap, changed_pins)
        for name in before["none"] + after["none"]:
            misses.append(f"pin {name} on no edge of the outline")
        for edge in ("notch", "left", "bottom"):
            if after[edge] != before[edge]:
                moved = [(old, new) for old, new in zip(before[edge], after[edge]) if old != new]
                misses.append(f"{edge} edge: {len(after[edge])} pins against {len(before[edge])}, "
                              f"first difference {moved[:1]}")
        for miss in misses[:10]:
            print(f"  {miss}")
        if misses:
            print(f"FAIL compare_lef: {len(misses)} differences in pin edges and order")
            return 1
        counts = ", ".join(f"{len(before[edge])} on the {edge} edge" for edge in ("notch", "left", "bottom"))
        print(f"PASS compare_lef: {len(pins)} pins on the release's edges in its order ({counts})")
        return 0
    if changed_size != size:
        misses.append(f"size {changed_size} against {size}")
    if changed_overlap != overlap:
        misses.append(f"outline {changed_overlap} against {overlap}")
    for name in sorted(set(pins) - set(changed_pins)):
        misses.append(f"pin {name} missing")
    for name in sorted(set(changed_pins) - set(pins)):
        misses.append(f"pin {name} added")
    for name in sorted(set(pins) & set(changed_pins)):
        if sorted(changed_pins[name]) != sorted(pins[name]):
            misses.append(f"pin {name} at {sorted(changed_pins[name])} against {sorted(pins[name])}")

    for miss in misses[:10]:
        print(f"  {miss}")
    if misses:
        print(f"FAIL compare_lef: {len(misses)} differences in outline and pins")
        return 1
    print(f"PASS compare_lef: outline {size[0]} x {size[1]} um and {len(pins)} pins equal the release's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
