#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py
# Placement and flow settings against the floorplan targets
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

ASPECT             = 1.5
SHARE_TOLERANCE    = 0.01
UTILIZATION        = 53.0
UTILIZATION_MARGIN = 2.0
EDGE_TOLERANCE     = 1.0
SCAN_CHAINS        = 32
CHAIN_LIMIT        = 700
SIGNAL_LAYERS      = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
STRAP_LAYERS       = {"M8", "M9"}
RAIL_LAYERS        = {"M1", "M2"}
CLOCK_PORTS        = {"clk", "apb_pclk"}
LOCAL_FANOUT       = 16
SLVT_SHARE         = 28.0

# Notch of each outline, as shares of the width and the height
NOTCHES = {
    "release":    (0.40, 0.45),
    "wide_notch": (0.50, 0.50),
}

# Edge of each port group, first match wins
PIN_SIDES = [
    ("smp_*",   "notch"),
    ("clk",     "notch"),
    ("trg_*",   "left"),
    ("apb_*",   "bottom"),
    ("rst_n",   "bottom"),
    ("scan_*",  "bottom"),
]

# Cells that pass a signal through unchanged, with their input and output
REPEATERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
GATES     = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")


class Failures:
    def __init__(self):
        self.count = 0

    def report(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.count += 1


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(paths):
    """Values of the settings files, each later file overriding the earlier."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
                if found:
                    settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_lefs(paths):
    masters = {}
    routing = []
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and master is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and master is None and words[1] == "ROUTING":
                    routing.append(layer)
                elif words[0] == "MACRO":
                    master = {"name": words[1], "pins": {}, "class": "", "size": (0, 0)}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
                    elif words[1] == master["name"]:
                        master = None
    return masters, routing


def statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "special": []}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[0:4]
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step, words[2]))
            elif line.startswith("COMPONENTS"):
                break
    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]
    design["rows"] = [(x / dbu, y / dbu, right / dbu, site) for x, y, right, site in design["rows"]]

    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu, words[index + 5])
        design["components"][name] = {"master": master, "place": place}

    for words in statements(path, "PINS"):
        name = words[1]
        pin = {"layer": None, "box": None, "place": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "LAYER" and pin["box"] is None:
                pin["layer"] = words[index + 1]
                pin["box"] = [float(words[index + 3]), float(words[index + 4]),
                              float(words[index + 7]), float(words[index + 8])]
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
        design["pins"][name] = pin

    for words in statements(path, "BLOCKAGES"):
        numbers = [float(value) / dbu for value in words if re.fullmatch(r"-?\d+", value)]
        kind = words[2] if words[1] == "LAYER" else "PLACEMENT"
        design["blockages"].append((kind, numbers[0:4]))

    for words in statements(path, "SPECIALNETS"):
        for found in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) (\(|\S+)",
                                 " ".join(words)):
            layer, width, shape, via = found.group(1), int(found.group(2)), found.group(3), found.group(6)
            if via == "(" and width > 0:
                design["special"].append((words[1], layer, shape))

    for words in statements(path, "NETS"):
        text = " ".join(words)
        connections = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
        routed = re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", text)
        design["nets"][words[1]] = {"connections": connections, "layers": set(routed)}
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def l_core_area(settings, die, notch):
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    cut = (max(core[0], notch[0]), max(core[1], notch[1]), core[2], core[3])
    return (core[2] - core[0]) * (core[3] - core[1]) - max(0, cut[2] - cut[0]) * max(0, cut[3] - cut[1])


def utilization(design, masters, area):
    cells = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if not PHYSICAL.match(component["master"]):
            cells += master["size"][0] * master["size"][1]
    return 100.0 * cells / area


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for name, net in design["nets"].items():
            for instance, pin in net["connections"]:
                self.net_of[(instance, pin)] = name
                if instance == "PIN":
                    if pin in design["pins"] and name not in self.driver:
                        self.driver.setdefault(name, ("PIN", pin))
                elif self.direction(instance, pin) == "OUTPUT":
                    self.driver[name] = (instance, pin)

    def direction(self, instance, pin):
        master = self.masters[self.design["components"][instance]["master"]]
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.design["nets"].get(net, {"connections": []})["connections"]
                if instance != "PIN" and self.direction(instance, pin) == "INPUT"]

    def clock_port(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            master = self.master(source)
            if GATES.match(master):
                net = self.net_of.get((source, "CLK"))
            elif REPEATERS.match(master) or INVERTERS.match(master):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None

    def next_flops(self, net):
        """Scan inputs that a net reaches through repeaters and inverters, and its other loads."""
        flops, others = [], []
        pending = [net]
        while pending:
            for instance, pin in self.loads(pending.pop()):
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    flops.append(instance)
                elif (REPEATERS.match(master) or INVERTERS.match(master)) and pin == "A":
                    pending.append(self.net_of.get((instance, "Y")))
                else:
                    others.append((instance, pin))
        return flops, others


    def scan_output(self, loads):
        """The scan output that a chain's last flop reaches through its gate and repeaters."""
        for instance, _ in loads:
            pending = [self.net_of.get((instance, "Y"))]
            while pending:
                net = pending.pop()
                for sink, pin in self.design["nets"].get(net, {"connections": []})["connections"]:
                    if sink == "PIN" and pin.startswith("scan_out"):
                        return pin
                    if sink != "PIN" and pin == "A" and (REPEATERS.match(self.master(sink))
                                                         or INVERTERS.match(self.master(sink))):
                        pending.append(self.net_of.get((sink, "Y")))
        return None


def in_use(netlist, flop):
    """Whether a spare flop's data input is driven by other than its tie cell."""
    source = netlist.driver.get(netlist.net_of.get((flop, "D")))
    return source is not None and source[0] != "PIN" and not netlist.master(source[0]).startswith("TIE")


def trace_chains(netlist, design):
    """Each chain from scan_in[k] to scan_out[k], as its list of flops."""
    chains = {}
    for port in sorted(design["pins"]):
        found = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not found:
            continue
        chain = int(found.group(1))
        flops = []
        net = netlist.net_of.get(("PIN", port))
        ending = None
        for _ in range(100000):
            following, others = netlist.next_flops(net)
            if len(following) != 1:
                ending = netlist.scan_output(others)
                break
            flops.append(following[0])
            net = netlist.net_of.get((following[0], "QN"))
        chains[chain] = (flops, ending)
    return chains


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", action="append", required=True,
                        help="settings file; a derivative's own follows the release's")
    parser.add_argument("--outline", choices=sorted(NOTCHES), default="release")
    parser.add_argument("--def", dest="def_path", required=True, help="placed design")
    parser.add_argument("--floorplan-def", required=True, help="design as synthesized, in its floorplan")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "*.lef")))
    technology = [path for path in lefs if "tech" in os.path.basename(path)]
    masters, routing = read_lefs(technology + [path for path in lefs if path not in technology])
    design = read_def(arguments.def_path)
    start = read_def(arguments.floorplan_def)
    failures = Failures()
    notch_width_share, notch_height_share = NOTCHES[arguments.outline]

    # Outline and notch
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    failures.report(abs(width / height - ASPECT) <= SHARE_TOLERANCE * ASPECT, "aspect",
                    f"{width:.3f} x {height:.3f} um, {width / height:.3f} to 1")

    routed = [box for kind, box in design["blockages"] if kind != "PLACEMENT"]
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    notch = routed[0] if routed else [die[2], die[3], die[2], die[3]]
    share_x = (notch[2] - notch[0]) / width
    share_y = (notch[3] - notch[1]) / height
    failures.report(notch[2] == die[2] and notch[3] == die[3]
                    and abs(share_x - notch_width_share) <= SHARE_TOLERANCE
                    and abs(share_y - notch_height_share) <= SHARE_TOLERANCE,
                    "notch", f"upper right, {share_x:.3f} of the width and {share_y:.3f} of the height")

    blocked = {kind for kind, box in design["blockages"] if kind != "PLACEMENT" and box == notch}
    missing = [layer for layer in routing if layer not in blocked]
    failures.report(not missing, "notch routing blockages", "every layer" if not missing else f"missing on {missing}")
    covered = any(box[0] <= notch[0] and box[1] <= notch[1] and box[2] >= notch[2] and box[3] >= notch[3]
                  for box in placement)
    failures.report(covered, "notch placement blockage", "covers the notch" if covered else "missing")

    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 0.27), notch)]
    failures.report(not rows, "notch rows", f"{len(rows)} rows reach into the notch")
    intruders = [name for name, component in design["components"].items()
                 if component["place"] and overlaps(footprint(component, masters), notch)]
    failures.report(not intruders, "notch cells", f"{len(intruders)} cells in the notch {intruders[:3]}")

    # Utilization on the L
    area = l_core_area(settings, die, notch)
    started = utilization(start, masters, area)
    placed = utilization(design, masters, area)
    target = float(settings.get("utilization_target", 0))
    failures.report(abs(started - UTILIZATION) <= UTILIZATION_MARGIN and target == UTILIZATION, "utilization",
                    f"{started:.1f} % of the L core ({area:.0f} um2) as synthesized, {placed:.1f} % placed")

    # Pin sides and layers
    notch_bottom = notch[1]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["place"] is None:
            continue
        x, y = pin["place"]
        side = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        on = {
            "left":   abs(x - die[0]) <= EDGE_TOLERANCE,
            "bottom": abs(y - die[1]) <= EDGE_TOLERANCE,
            "notch":  abs(y - notch_bottom) <= EDGE_TOLERANCE and notch[0] <= x <= notch[2],
        }
        if side is None or not on[side] or pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{name} ({x:.1f}, {y:.1f}) on {pin['layer']}")
    failures.report(not wrong, "pin sides", f"{len(wrong)} pins off their edge {wrong[:4]}")
    supplies = [name for name, pin in design["pins"].items() if pin["special"] and pin["layer"] not in STRAP_LAYERS]
    failures.report(not supplies, "supply pins", "on M8 and M9" if not supplies else f"{supplies}")

    # Macros face their logic: most cells on their address and data nets lie
    # on the side of the pin edge; clock and tie nets reach too far to tell
    netlist = Netlist(design, masters)
    nets_of = defaultdict(list)
    for net, body in design["nets"].items():
        for instance, pin in body["connections"]:
            nets_of[instance].append((pin, net))
    turned = []
    macros = [name for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"]
    for name in macros:
        component = design["components"][name]
        master = masters[component["master"]]
        signal = [pin for pin in master["pins"].values() if pin["use"] == "SIGNAL" and pin["rects"]]
        rects = [rect for pin in signal for rect in pin["rects"]]
        pin_x = sum(rect[0] for rect in rects) / max(1, len(rects))
        edge = "west" if pin_x < master["size"][0] / 2 else "east"
        orient = component["place"][2]
        if orient in ("FN", "S"):
            edge = {"west": "east", "east": "west"}[edge]
        elif orient not in ("N", "FS"):
            turned.append(f"{name} turned {orient}")
            continue
        box = footprint(component, masters)
        centre = (box[0] + box[2]) / 2
        sides = [0, 0]
        for pin, net in nets_of[name]:
            connections = design["nets"][net]["connections"]
            if master["pins"].get(pin, {}).get("use") != "SIGNAL" or len(connections) > LOCAL_FANOUT:
                continue
            for instance, _ in connections:
                other = design["components"].get(instance)
                if instance not in ("PIN", name) and other and other["place"]:
                    sides[other["place"][0] < centre] += 1
        west_share = sides[1] / max(1, sum(sides))
        if (edge == "west") != (west_share > 0.5):
            turned.append(f"{name} pins {edge}, {100 * west_share:.0f} % of its logic to the west")
    failures.report(bool(macros) and not turned, "macro orientation",
                    f"{len(macros)} macros, {len(turned)} with the pin edge away from their logic {turned[:3]}")

    # Supply and signal layers
    straps = sorted({(layer, shape) for _, layer, shape in design["special"]
                     if (shape == "FOLLOWPIN" and layer not in RAIL_LAYERS)
                     or (shape in ("STRIPE", "RING") and layer not in STRAP_LAYERS)})
    failures.report(not straps, "supply layers", "rails on M1 and M2, straps on M8 and M9" if not straps else f"{straps}")
    high = sorted({layer for net in design["nets"].values() for layer in net["layers"] if layer not in SIGNAL_LAYERS})
    top_signal = settings.get("signal_layers", "").split("-")[-1]
    top_clock = settings.get("clock_layers", "").split("-")[-1]
    failures.report(not high and top_signal in SIGNAL_LAYERS and top_clock in SIGNAL_LAYERS, "signal layers",
                    f"routing up to {top_signal}, clocks up to {top_clock}, wires above M7: {high}")

    # Threshold mix of the logic cells
    logic = [component["master"] for component in design["components"].values()
             if masters[component["master"]]["class"] != "BLOCK" and not PHYSICAL.match(component["master"])]
    slvt = 100.0 * sum(master.endswith("_SL") for master in logic) / max(1, len(logic))
    failures.report(slvt <= SLVT_SHARE, "threshold mix", f"{slvt:.1f} % SLVT of {len(logic)} cells, limit {SLVT_SHARE:.0f} %")

    # Scan chains
    chains = trace_chains(netlist, design)
    # Spare flops stay out of the chains
    flops = {name for name, component in design["components"].items()
             if SCAN_FLOP.match(component["master"]) and not name.startswith("spare_")}
    spares = sum(1 for name, component in design["components"].items()
                 if SCAN_FLOP.match(component["master"]) and name.startswith("spare_"))
    chained = [flop for flop_list, _ in chains.values() for flop in flop_list]
    lengths = [len(flop_list) for flop_list, _ in chains.values()]
    failures.report(len(chains) == SCAN_CHAINS and int(settings.get("scan_chains", 0)) == SCAN_CHAINS,
                    "chain count", f"{len(chains)} chains")
    failures.report(bool(lengths) and max(lengths) <= CHAIN_LIMIT, "chain length",
                    f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, limit {CHAIN_LIMIT}")
    unended = [chain for chain, (_, ending) in chains.items() if ending != f"scan_out[{chain}]"]
    failures.report(not unended, "chain ends", f"{len(unended)} chains that do not reach their scan output {unended[:4]}")
    # A spare flop whose data input a metal change took off its tie cell holds
    # a register outside the chains
    used = sum(1 for name, component in design["components"].items()
               if SCAN_FLOP.match(component["master"]) and name.startswith("spare_") and in_use(netlist, name))
    failures.report(len(chained) == len(set(chained)) == len(flops), "chain cover",
                    f"{len(set(chained))} of {len(flops) + used} scan flops in chains, {spares} spare flops outside, "
                    f"{used} of them in use")
    mixed = []
    domains = defaultdict(int)
    for chain, (flop_list, _) in sorted(chains.items()):
        clocks = {netlist.clock_port(flop) for flop in flop_list}
        if len(clocks) != 1 or not clocks <= CLOCK_PORTS:
            mixed.append(f"{chain}: {sorted(map(str, clocks))}")
        for clock in clocks:
            domains[clock] += 1
    failures.report(not mixed, "chain clocks", f"one clock a chain, {dict(domains)}" if not mixed else f"mixed {mixed[:4]}")

    print(f"{'FAILED' if failures.count else 'PASSED'}: {failures.count} of the floorplan and scan targets missed")
    return 1 if failures.count else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL the check could not run: {error!r}")
        sys.exit(2)
