# Gibsons-TRIG eye-mask and jitter trigger engine

`trigger_engine` is the eye-mask and jitter trigger engine of one input
channel of a serial-data analyzer ASIC, four instances a chip. It takes
8 ADC samples of 10 bits a cycle at 1.0625 GHz, interpolates them to 16
points, tests every point against a four-bound eye mask and fires a
trigger 10 cycles after the hit, with a hit record. In parallel it times
up to four threshold crossings a cycle, recovers the data clock with a
second-order loop, builds a TIE histogram per crossing lane and splits
periodic from random jitter with 64 Goertzel bins. Control is APB3 on its
own 125 MHz clock. The block is closed flat on ASAP7 with about 58,000
cells and nine SRAM macros in an L-shaped outline whose notch holds the
channel's ADC capture block.

![Routed layout](doc/images/trigger_engine.png)

The picture is the routed layout of run R007, drawn by
`flow/layout_picture.tcl` (`make layout_picture`) and reduced in size.

## Targets and results

The table gives each target of the specification against the measured
figure and the run that gave it. Unless stated, figures come from commit
`6ec1a4c`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 941 ps, 5% OCV, 28 ps | >= 0 ps | +30.3 ps | sign-off timing, R007 |
| Hold at SS / FF, 8 ps | >= 0 ps | +25.8 / +8.4 ps | sign-off timing, R007 |
| Points tested per cycle | >= 16 | 16.000 | bench `workload` |
| Crossings dropped (4 Gb/s) | 0 | 0 | bench `workload` |
| Cycles per bin update | <= 32 | 32.000 | bench `workload` |
| Trigger latency | <= 12 cycles | 10 | bench `workload` |
| Loop latency | <= 14 cycles | 11 (pipeline of the specification) | not measured by a run |
| Cells | about 50,000 | 58,382 at S = 4 | synthesis, R001 and R007 |
| Starting utilization on the L core | 53% | 53.9% (60.0% placed) | floorplan check, R007 |
| SLVT share of cells | <= 28% | 0.7% | floorplan check, R007 |
| Flops behind clock gates | >= 90% | 97.2% | `make clock_gating`, R007 |
| Idle power / full load (TT, standard cells) | <= 15% | 12.5% (2.47 of 19.70 mW) | `make power`, R007 |
| Mask-alone power / full load | <= 55% | **65.9%** (12.97 of 19.70 mW), open | `make power`, R007 |
| Static IR drop per rail | <= 3% | see below | sign-off `ir` |
| Router violations, DRC, LVS | none | 0 router markers; decks see below | R007, sign-off |

## Status

Closed: the full-size RTL and its bench (all runs pass in sign-off,
with mutants and coverage), the flow from synthesis to GDS and hand-off
views, and sign-off timing at SS, TT and FF in both modes.

Open: the mask-alone power target, and the sign-off items listed in
`signoff/pending`. The block is not signed off.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off bench, mutant and coverage checks, the model's
self-test, the flow through scan stitching with its checks and the
equivalence proof, and the early sign-off on the stitched placement,
and ends with a count of passed and failed checks.

`make` builds the routed layout, its GDS and picture; `make handoff`
adds the hand-off views (LEF with the L outline, Liberty at both
corners, SPEF, netlist, constraints); `make bench` runs the bench alone;
`make power`, `make clock_gating`, `make scan_sim` and `make reset_sim`
run the project's own checks. Sign-off is `signoff run
signoff/trigger_engine.toml`.

The build needs the `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
KLayout, Verilator, Python 3.11, and the design tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). `build/` may
be a link to a cache folder; it is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the SRAM models |
| `model/` | bit-exact Python reference model and its self-test |
| `tests/` | case generator and cases, scan and reset benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts, one a stage, and their settings |
| `scripts/` | floorplan, power, clock-gating, GDS and LEF scripts |
| `tools/` | make includes and scripts of the design tools |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, review, verification |
| `runs/` | table and records of the layout runs |
