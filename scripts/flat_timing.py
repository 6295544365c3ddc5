#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# flat_timing.py
# Engine endpoints in flat timing against the block alone
# ------------------------------------------------------------------------------

import argparse
import os
import sys

SESSIONS   = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
CHECKS     = {"slow": ["setup", "hold"], "fast": ["hold"]}
CLASSES    = ["scan", "macro", "data", "other"]
THRESHOLDS = [0, 2, 5, 10]
FIELDS     = ["slack", "arrival", "required", "launch", "capture", "margin"]


# ------------------------------------------------------------------------------
# Results of one session
# ------------------------------------------------------------------------------

def read_session(path, faults):
    """Clock entry slews and {check: {endpoint: (class, values)}} of one session."""
    slews = {}
    ends = {}
    if not os.path.isfile(path):
        faults.append(f"{path}: no results")
        return slews, ends
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if line.startswith("# clock_slew "):
                    _, _, pin, slew = line.split()
                    slews[pin] = float(slew)
                    continue
                check, kind, endpoint, start, *values = fields
                if kind not in CLASSES or len(values) != len(FIELDS):
                    raise ValueError
                found = dict(zip(FIELDS, map(float, values)), start=start)
                ends.setdefault(check, {})[endpoint] = (kind, found)
            except ValueError:
                faults.append(f"{path}:{number}: unreadable line '{line.strip()}'")
    return slews, ends


# ------------------------------------------------------------------------------
# Difference on one endpoint
# ------------------------------------------------------------------------------

def parts(check, flat, alone):
    """Slack difference, flat minus alone, split by its cause (ps)."""
    delta = {field: flat[field] - alone[field] for field in FIELDS if field != "start"}
    data = delta["arrival"] - delta["launch"]

    # Hold slack falls with a later capture clock and rises with a later
    # launch; setup slack the other way round. What the arrivals and the
    # check time leave unexplained is the change in pessimism removal.
    if check == "hold":
        explained = -(delta["capture"] + delta["margin"]) + delta["launch"] + data
    else:
        explained = delta["capture"] - delta["margin"] - delta["launch"] - data
    return {"slack": delta["slack"], "launch": delta["launch"], "capture": delta["capture"],
            "data": data, "check": delta["margin"], "pessimism": delta["slack"] - explained}


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat sessions at the trial top")
    parser.add_argument("--alone", required=True, help="folder of the sessions on the block alone")
    parser.add_argument("--sessions", nargs="+", default=SESSIONS, help="mode_corner names")
    parser.add_argument("--margin", type=float, default=None,
                        help="count the endpoints below this hold slack (ps) by class")
    parser.add_argument("--output", help="report to write")
    arguments = parser.parse_args()

    faults = []
    misses = []
    lines = []
    summary = []
    worst_gap = None
    below = {}
    for session in arguments.sessions:
        mode, corner = session.split("_")
        flat_slews, flat = read_session(os.path.join(arguments.flat, f"{session}.txt"), faults)
        alone_slews, alone = read_session(os.path.join(arguments.alone, f"{session}.txt"), faults)
        for pin in sorted(set(flat_slews) | set(alone_slews)):
            lines.append(f"{session:<11} clock slew at {pin}: {flat_slews.get(pin, float('nan')):.1f} ps flat, "
                         f"{alone_slews.get(pin, float('nan')):.1f} ps alone")
        for check in CHECKS[corner]:
            label = f"{mode} {corner} {check}"
            flat_ends = flat.get(check, {})
            alone_ends = alone.get(check, {})
            if not flat_ends or not alone_ends:
                faults.append(f"{label}: no endpoints ({len(flat_ends)} flat, {len(alone_ends)} alone)")
                continue

            # Flat slack of every engine endpoint
            ranked = sorted(flat_ends.items(), key=lambda item: item[1][1]["slack"])
            name, (kind, values) = ranked[0]
            counts = [sum(1 for _, (_, found) in ranked if found["slack"] < limit) for limit in THRESHOLDS]
            for endpoint, (kind_found, found) in ranked:
                if found["slack"] < 0:
                    misses.append(f"{label} {endpoint} ({kind_found}) {found['slack']:+.1f} ps")

            # The same paths alone: endpoints whose worst path starts on the
            # same register or macro in both views
            common = [endpoint for endpoint in flat_ends if endpoint in alone_ends
                      and flat_ends[endpoint][1]["start"] == alone_ends[endpoint][1]["start"]]
            gaps = sorted(((flat_ends[endpoint][1]["slack"] - alone_ends[endpoint][1]["slack"], endpoint)
                           for endpoint in common))
            gap, gap_end = gaps[0] if gaps else (0.0, "none")
            alone_worst = min(found["slack"] for _, found in alone_ends.values())
            summary.append((label, values["slack"], alone_worst, *counts, len(flat_ends), len(common), gap))
            lines.append(f"{label:<17} worst flat {values['slack']:+.1f} ps at {name} ({kind})")
            if gaps:
                split = parts(check, flat_ends[gap_end][1], alone_ends[gap_end][1])
                lines.append(f"{label:<17} largest loss {gap:+.2f} ps at {gap_end} ({flat_ends[gap_end][0]}): "
                             f"launch {split['launch']:+.2f}, capture {split['capture']:+.2f}, "
                             f"data {split['data']:+.2f}, check {split['check']:+.2f}, "
                             f"pessimism removal {split['pessimism']:+.2f} ps")
                if worst_gap is None or gap < worst_gap[0]:
                    worst_gap = (gap, label, gap_end)

            # Endpoints of the block alone under the margin, by class
            if arguments.margin is not None and check == "hold":
                for endpoint, (kind_found, found) in alone_ends.items():
                    if found["slack"] < arguments.margin:
                        below.setdefault(corner, {}).setdefault(kind_found, set()).add(endpoint)
                        below.setdefault("both", {}).setdefault(kind_found, set()).add(endpoint)

    header = (f"{'Session':<17}{'Flat (ps)':>10}{'Alone (ps)':>11}"
              + "".join(f"{'< ' + str(limit):>7}" for limit in THRESHOLDS)
              + f"{'Ends':>8}{'Same':>8}{'Loss (ps)':>11}")
    table = [header]
    for label, flat_worst, alone_worst, *rest in summary:
        *counts, ends, common, gap = rest
        table.append(f"{label:<17}{flat_worst:>+10.1f}{alone_worst:>+11.1f}"
                     + "".join(f"{count:>7}" for count in counts)
                     + f"{ends:>8}{common:>8}{gap:>+11.2f}")
    if below:
        table.append("")
        table.append(f"Hold endpoints of the block alone below {arguments.margin:.1f} ps, by class")
        table.append(f"{'Corner':<8}" + "".join(f"{kind:>8}" for kind in CLASSES) + f"{'all':>8}")
        for corner in ["slow", "fast", "both"]:
            if corner in below:
                found = below[corner]
                table.append(f"{corner:<8}" + "".join(f"{len(found.get(kind, ())):>8}" for kind in CLASSES)
                             + f"{sum(len(names) for names in found.values()):>8}")

    report = table + [""] + lines + faults
    report += [f"negative slack: {miss}" for miss in misses[:20]]
    if len(misses) > 20:
        report.append(f"negative slack: {len(misses) - 20} more")
    if faults or misses:
        first = misses[0] if misses else faults[0]
        report.append(f"FAIL flat_timing: {len(misses)} endpoint(s) with negative slack, "
                      f"{len(faults)} fault(s); first: {first}")
    else:
        gap_text = (f"largest loss against the block alone {worst_gap[0]:+.2f} ps ({worst_gap[1]}, {worst_gap[2]})"
                    if worst_gap else "no endpoint in both views")
        report.append(f"PASS flat_timing: {len(summary)} checks, no negative slack; {gap_text}")

    text = "\n".join(report) + "\n"
    print(text, end="")
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    return 1 if faults or misses else 0


if __name__ == "__main__":
    sys.exit(main())
