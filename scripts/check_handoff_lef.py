#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_handoff_lef.py
# Hand-off abstract against the L outline and pin sides
# ------------------------------------------------------------------------------

import argparse
import re
import sys

TOLERANCE          = 0.5
SHARE_TOLERANCE    = 0.01
EDGE_REACH         = 0.005

# Spacing to wide metal on M4 to M7, which the router applies to every
# obstruction; coordinates carry three decimals, hence the margin.
PIN_CLEARANCE      = 0.072 - 0.0005

# Notch of each outline, as shares of the width and the height
NOTCHES = {
    "release":    (0.40, 0.45),
    "wide_notch": (0.50, 0.50),
}

PIN_SIDES = [
    (re.compile(r"^(smp_|clk$)"), "notch"),
    (re.compile(r"^trg_"), "left"),
    (re.compile(r"^(apb_|rst_n$|scan_)"), "bottom"),
]


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------

def read_lef(path):
    """Size, OVERLAP polygon, pin shapes and obstruction shapes of the macro."""
    size = None
    overlap = None
    pins = {}
    obstructions = []
    supplies = set()
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                supplies.add(pin)
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "POLYGON" and layer == "OVERLAP":
                numbers = [float(value) for value in words[1:]]
                overlap = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if pin is not None:
                    pins[pin].append((layer, box))
                elif in_obs:
                    obstructions.append((layer, box))
            elif words[0] == "POLYGON" and in_obs:
                numbers = [float(value) for value in words[1:]]
                xs = numbers[0::2]
                ys = numbers[1::2]
                obstructions.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
    for name in supplies:
        pins.pop(name, None)
    return size, overlap, pins, obstructions


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off LEF of the block")
    parser.add_argument("lef")
    parser.add_argument("--outline", choices=sorted(NOTCHES), default="release")
    arguments = parser.parse_args()
    notch_width_share, notch_height_share = NOTCHES[arguments.outline]

    size, overlap, pins, obstructions = read_lef(arguments.lef)
    misses = []

    def report(passed, name, text):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))
        if not passed:
            misses.append(name)

    if size is None:
        report(False, "size", "no SIZE statement")
        print("FAILED: the abstract cannot be read")
        return 1
    width, height = size
    notch = (width * (1 - notch_width_share), height * (1 - notch_height_share), width, height)
    if overlap is not None and len(overlap) == 6:
        notch = (overlap[3][0], overlap[3][1], width, height)
    share_x = (width - notch[0]) / width
    share_y = (height - notch[1]) / height
    report(abs(share_x - notch_width_share) <= SHARE_TOLERANCE and abs(share_y - notch_height_share) <= SHARE_TOLERANCE,
           "notch", "%.3f of the width and %.3f of the height, target %.2f and %.2f"
           % (share_x, share_y, notch_width_share, notch_height_share))

    # Outline
    expected = [(0, 0), (width, 0), (width, notch[1]), (notch[0], notch[1]), (notch[0], height), (0, height)]
    if overlap is None:
        report(False, "outline", "no OVERLAP polygon")
    else:
        near = len(overlap) == len(expected) and all(
            abs(x - ex) <= TOLERANCE and abs(y - ey) <= TOLERANCE
            for (x, y), (ex, ey) in zip(overlap, expected))
        report(near, "outline", "OVERLAP %s, an L with the notch at %.1f, %.1f" % (overlap, notch[0], notch[1]))

    # Nothing in the notch
    inside = [(layer, box) for layer, box in obstructions
              if overlaps(box, (notch[0] + EDGE_REACH, notch[1] + EDGE_REACH, notch[2], notch[3]))]
    report(not inside, "notch obstructions", "%d shapes in the notch %s" % (len(inside), inside[:3]))

    # Pin sides and reach
    misplaced = []
    unreachable = []
    for name, shapes in sorted(pins.items()):
        side = next((edge for pattern, edge in PIN_SIDES if pattern.search(name)), None)
        if side is None or not shapes:
            continue
        boxes = [box for _, box in shapes]
        if side == "notch":
            on_side = all(notch[0] <= box[0] and box[2] <= notch[2] and box[3] <= notch[1] + EDGE_REACH
                          for box in boxes)
            paths = [(box[0], box[3], box[2], notch[1]) for box in boxes]
        elif side == "left":
            on_side = all(box[0] <= TOLERANCE for box in boxes)
            paths = [(0.0, box[1], box[0], box[3]) for box in boxes]
        else:
            on_side = all(box[1] <= TOLERANCE for box in boxes)
            paths = [(box[0], 0.0, box[2], box[1]) for box in boxes]
        layers = [layer for layer, _ in shapes]
        touches = any(
            not any(obstruction_layer == layer and overlaps(path, obstruction)
                    for obstruction_layer, obstruction in obstructions)
            for layer, path in zip(layers, paths))
        if not on_side:
            misplaced.append(name)
        if not touches:
            unreachable.append(name)
    crowded = []
    for name, shapes in sorted(pins.items()):
        side = next((edge for pattern, edge in PIN_SIDES if pattern.search(name)), None)
        if side is None:
            continue
        for layer, box in shapes:
            if side == "notch":
                path = (box[0], box[1], box[2], notch[1])
            elif side == "left":
                path = (0.0, box[1], box[2], box[3])
            else:
                path = (box[0], 0.0, box[2], box[3])
            around = (path[0] - PIN_CLEARANCE, path[1] - PIN_CLEARANCE,
                      path[2] + PIN_CLEARANCE, path[3] + PIN_CLEARANCE)
            if any(obstruction_layer == layer and overlaps(around, obstruction)
                   for obstruction_layer, obstruction in obstructions):
                crowded.append(name)
                break
    covered = []
    for name, shapes in sorted(pins.items()):
        for layer, box in shapes:
            if any(obstruction_layer == layer and overlaps(box, obstruction)
                   for obstruction_layer, obstruction in obstructions):
                covered.append(name)
                break
    report(not covered, "pin access", "%d pins under an obstruction of their layer %s" % (len(covered), covered[:4]))
    report(not misplaced, "pin sides", "%d pins off their edge %s" % (len(misplaced), misplaced[:4]))
    report(not unreachable, "pin reach",
           "%d pins with no open path to the edge they face %s" % (len(unreachable), unreachable[:4]))
    report(not crowded, "pin clearance",
           "%d pins with an obstruction of their layer within %.3f um of the pin or its path %s"
           % (len(crowded), PIN_CLEARANCE + 0.0005, crowded[:4]))

    print("FAILED: %d of the hand-off targets missed" % len(misses) if misses else
          "PASSED: 0 of the hand-off targets missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
