#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_lef.py
# Pins and outline of a changed abstract against the release's
# ------------------------------------------------------------------------------

import argparse
import sys

from check_handoff_lef import read_lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract of the released block")
    parser.add_argument("--changed", required=True, help="abstract of the changed block")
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
