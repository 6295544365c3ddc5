# Gibsons-TRIG eye-mask and jitter trigger engine

`trigger_engine` is the eye-mask and jitter trigger engine of one input
channel of a serial-data analyzer ASIC, four instances a chip. It takes
8 ADC samples of 10 bits a cycle at 1.0625 GHz, interpolates them to 16
points, tests every point against a four-bound eye mask and fires a
trigger 10 cycles after the hit, with a hit record. In parallel it times
up to four threshold crossings a cycle, recovers the data clock with a
second-order loop, builds a TIE histogram per crossing lane and splits
periodic from random jitter with 64 Goertzel bins. Control is APB3 on its
own 125 MHz clock. The block is closed flat on ASAP7 with about 57,000
cells after synthesis (64,000 placed) and nine SRAM macros in an L-shaped outline whose notch holds the
channel's ADC capture block.

Release 1.1 adds three hit counters, one for each mask condition, with
copies that a POINTS_TESTED read takes, so that software reads exact
hit ratios. It was made as a functional change on the routed layout of
release 1.0 (commit `15a5a2c`, release run R016), whose pins, outline,
placement and clock tree it keeps except where the change needs cells
of its own. Release 1.1 is commit `82d20b3`, whose release run R018
rebuilt both releases from a clean checkout and gave SIGNOFF PASS for
each.

![Routed layout of release 1.1](doc/images/trigger_engine_1_1.png)

The picture is the routed layout of release 1.1 from run R017, drawn by
`flow/layout_picture.tcl` (`make eco`) and reduced in size. The new
cells lie around (72, 38) um, below and left of the centre.

## Targets and results

The table gives each target of the specification against the measured
figure of both releases. Release 1.0 figures come from its release run
R016 on commit `15a5a2c`, `make signoff` from a clean checkout. Release
1.1 figures come from run R017, in which the change stage ran on the
release 1.0 layout and the sign-off command and every own check ran on
the result. The release run R018 on commit `82d20b3` rebuilt both
layouts from a clean checkout, the release 1.1 layout byte for byte as
in R017, and gave the same figures. Power figures are standard cells at TT from the bench's
activity on each layout (`make power` for 1.0, `make eco_checks` for
1.1). The change's own targets follow in the second table.

| Target | Limit | Release 1.0 (R016) | Release 1.1 (R017) | Source |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 941 ps, 5% OCV, 28 ps | >= 0 ps | +37.4 ps | +26.6 ps | sign-off `slack` |
| Hold at SS / FF, 8 ps | >= 0 ps | +21.1 / +8.5 ps | +21.0 / +8.7 ps | sign-off `slack` |
| Points tested per cycle (valid word with a valid successor) | >= 16 | 16, 0 untested | 16, 0 untested | bench `workload` |
| Crossings dropped (4 Gb/s) | 0 | 0 | 0 | bench `workload` |
| Cycles per bin update | <= 32 | 32 | 32 | bench `workload` |
| Trigger latency | <= 12 cycles | 10 | 10 | bench `workload` |
| Loop latency, crossing to edge placement | <= 14 cycles | 11 | 11 | bench `workload` |
| Outline (bounding box of the L) | <= 25,830 um2 | 25,828 um2 (196.83 x 131.22 um) | the same | sign-off `goals` |
| Cells after synthesis, at S = 4 | about 50,000 (estimate) | 57,411 | 58,617 | sign-off `size` |
| Placed cells, utilization on the L core | 53% at the start | 64,260, 60.1% | 65,399, 61.0% | final layout's floorplan check, which `make` writes |
| SLVT share of cells | <= 28% | 1.2% | 1.7% | final layout's floorplan check |
| Flops behind clock gates | >= 90% | 97.2% | 97.2% | `make clock_gating` |
| Idle power / full load | <= 15% | 12.1% (2.25 of 18.68 mW) | 12.5% (2.36 of 18.83 mW) | own power check |
| Mask-alone power / full load | <= 55% | **64.8%**, open | **65.0%** (12.24 of 18.83 mW), open | own power check |
| Static IR drop per rail | <= 3% | 1.85% (12.9 mV) | 1.85% (12.9 mV) | sign-off `ir` |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | sign-off |
| Scan shift through every chain | all 32 chains | 32 of 32 | 32 of 32 (91 to 411 flops) | own scan shift check |
| Control outputs after each reset, four states | none unknown | none | none | own reset check |
| Hand-off SDC read alone, slack against the flow | within 1 ps | within 0.05 ps | within 0.05 ps | own hand-off SDC check |
| Boundary timing at the trial top, view against flat | within 5 ps | within 0.6 ps | within 0.6 ps | own trial top check |
| Pins and outline of the abstract | as release 1.0 | | equal, 304 pins | `scripts/compare_lef.py` in `make eco_checks` |

The change of release 1.1 has its own targets, derived from the size of
the change before its run and held as goals of its sign-off
configuration, with a frozen table that compares ports, pins, pin order,
outline, placement and clock tree with release 1.0.

| Target of the change | Goal | R017 | Source |
|---|---|---|---|
| Cells added | <= 1,800 | 1,694 (156 spare cells, 63 hold buffers) | sign-off `frozen`, `goals` |
| Cells removed | <= 600 | 555 (the old read multiplexer) | sign-off `frozen`, `goals` |
| Cells moved, cells resized | 0, 0 | 0, 0 | sign-off `frozen`, `goals` |
| Nets routed again | <= 4,000 | 3,810 | sign-off `frozen`, `goals` |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | pass | sign-off `frozen` |

## Status

Closed: release 1.0, the full-size RTL and its bench, the layout from
synthesis to GDS, the hand-off views and the full sign-off run (SIGNOFF
PASS), with the boundary timed at a trial top. Release 1.1, the hit
counters as a scripted functional change on the routed release 1.0
database, with a sign-off configuration of its own, SIGNOFF PASS in runs
R017 and R018 and every own check of its layout passing but the
mask-alone power.

Open, so neither release is **signed off**: the mask-alone power target,
64.8% of full load in release 1.0 and 65.0% in release 1.1 against 55%.
Mask alone needs the front end, the mask array and their clock branches
as much at 2 Gb/s as full load does at 4 Gb/s, and these are about two
thirds of full load. Four attempts are recorded in the power record
(`runs/p001_power_loads.rst`). The items stand in `signoff/pending`.

The cell count is 57,411 after synthesis against the plan's estimate of
50,000, at S = 4, the smallest segment count that the plan allows. The
specification now states the measured count.

Figures that rest on estimates: SRAM timing and power come from the
kit's typical-only views, one set of RC rules serves both corners, and
the DRC deck ran on 56 of the die's 280 windows. The integration notes
(`doc/integration.rst`, section 10) list them, and section 11 says what
release 1.1 changes for the chip.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off bench, mutant and coverage checks of both
releases, the model's self-test, the flow through scan stitching with
its checks and the equivalence proof, and the early sign-off on the
stitched placement, and ends with a count of passed and failed checks.

`make` builds the routed layout of release 1.0, its GDS and picture;
`make handoff` adds the hand-off views (LEF with the L outline, Liberty
at both corners, SPEF, netlist, stand-alone constraints of both modes);
`make bench` runs the bench alone. `make eco` builds release 1.1 in
`build/eco/`: it applies `eco/release_1_1.patch` to a copy of the
sources, synthesizes it, runs the change stage (`flow/functional_eco.tcl`)
on the routed release 1.0 database, and then the release 1.0 stages
for fill, GDS, picture and hand-off views. `make signoff` rebuilds both
releases and, for each, runs the sign-off command
(`signoff run signoff/trigger_engine.toml` and
`signoff/trigger_engine_1_1.toml`) and then every own check:
`check_floorplan`, `check_handoff`, `check_handoff_sdc`,
`trial_top_timing`, `clock_gating`, `scan_sim`, `reset_sim` and `power`,
which `make eco_checks` runs on release 1.1 with the pin and outline
comparison. Each own check has a `test_` target that shows it failing
on a bad input.

The build needs the `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), the ASAP7 platform of the flow installation
that `$FLOW_HOME` names, OpenROAD with OpenSTA, KLayout, Verilator,
Python 3.11, and the design tools listed with their versions and the
steps they run in [tools/README.rst](tools/README.rst). `build/` may be
a link to a cache folder; it is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the SRAM models |
| `model/` | bit-exact Python reference model and its self-test |
| `tests/` | case generator and cases, scan and reset benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts, one a stage, and their settings |
| `scripts/` | floorplan, power, clock-gating, GDS, LEF and hand-off scripts |
| `tools/` | make includes and scripts of the design tools |
| `eco/` | the patch and changed registers of release 1.1 |
| `signoff/` | sign-off configurations of both releases, locked limits, pending items |
| `doc/` | specification, interface, integration notes, review, verification |
| `runs/` | table and records of the layout and power runs |
