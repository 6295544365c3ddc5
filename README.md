# Gibsons-TRIG eye-mask and jitter trigger engine

`trigger_engine` is the eye-mask and jitter trigger engine of one input
channel of a serial-data analyzer ASIC, four instances a chip. It takes
8 ADC samples of 10 bits a cycle at 1.0625 GHz, interpolates them to 16
points, tests every point against a four-bound eye mask and fires a
trigger 10 cycles after the hit, with a hit record and hit counters for
each mask condition. In parallel it times up to four threshold crossings
a cycle, recovers the data clock with a second-order loop, builds a TIE
histogram per crossing lane and splits periodic from random jitter with
64 Goertzel bins. Control is APB3 on its own 125 MHz clock. The block is
closed flat on ASAP7 with about 58,600 cells after synthesis (62,300
placed) and nine SRAM macros in an L-shaped outline whose notch holds
the channel's ADC capture block.

Five releases stand, each with its commit and release run:

| Release | Content | Commit | Release run |
|---|---|---|---|
| 1.0 | the block | `15a5a2c` | R016 |
| 1.1 | hit counters added by a functional change on the routed 1.0 layout | `82d20b3` | R018 |
| 1.2 | the function of 1.1 from the sources, a full-layer re-spin with the pins, outline, budgets and latencies of 1.1, and a fraction of its hold buffers and clock skew | `5a32ef7` | R022 |
| 1.3 | release 1.2 with 5 ps of hold margin, restored by a timing change on its routed layout after flat timing of every endpoint at a trial top | `bb06a55` | R026 |
| 1.4 | release 1.3 with a trigger interrupt (IRQ_STATUS and IRQ_ENABLE bit 4), made by metal alone on the spare cells of its routed layout | `32df4a4` | R030 |

![Routed layout of release 1.4](doc/images/trigger_engine_1_4.png)

The picture is the routed layout of release 1.4 from run R029, drawn by
`flow/layout_picture.tcl` (`make layout_picture`) and reduced in size by `make readme_picture`.

## Targets and results

The table gives each target of the specification against the measured
figure of each release. Release 1.0 figures come from its release run
R016, release 1.1 figures from run R017, which its release run R018
repeated, release 1.2 figures from its record run R021, which its
release run R022 repeated byte for byte on commit `5a32ef7` from a clean
checkout, release 1.3 figures from its record run R025 on commit
`3a964ae`, which its release run R026 repeated byte for byte on commit
`bb06a55`, and release 1.4 figures from its record run R029 on commit
`1d1219b`, which its release run R030 repeated byte for byte on commit
`32df4a4`. Power figures are standard cells at TT from the bench's
activity on each layout.

| Target | Limit | 1.0 (R016) | 1.1 (R017) | 1.2 (R021) | 1.3 (R025) | 1.4 (R029) | Source |
|---|---|---|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 941 ps, 5% OCV, 28 ps | >= 0 ps | +37.4 ps | +26.6 ps | +42.4 ps | +38.1 ps | +37.3 ps | sign-off `slack` |
| Hold at SS / FF, 8 ps | >= 0 ps | +21.1 / +8.5 ps | +21.0 / +8.7 ps | +15.6 / +1.1 ps | +19.1 / +5.7 ps | +19.1 / +6.5 ps | sign-off `slack` |
| Points tested per cycle | >= 16 | 16, 0 untested | 16, 0 untested | 16, 0 untested | 16, 0 untested | 16, 0 untested | bench `workload` |
| Crossings dropped (4 Gb/s) | 0 | 0 | 0 | 0 | 0 | 0 | bench `workload` |
| Cycles per bin update | <= 32 | 32 | 32 | 32 | 32 | 32 | bench `workload` |
| Trigger latency | <= 12 cycles | 10 | 10 | 10 | 10 | 10 | bench `workload` |
| Loop latency, crossing to edge placement | <= 14 cycles | 11 | 11 | 11 | 11 | 11 | bench `workload` |
| Outline (bounding box of the L) | <= 25,830 um2 | 25,828 um2 | the same | the same | the same | the same | sign-off `goals` |
| Cells after synthesis, at S = 4 | about 50,000 (estimate) | 57,411 | 58,617 | 58,617 | 58,617 | 58,440 resynthesized, layout as 1.3 | sign-off `size` |
| Placed cells, utilization on the L core | 53% at the start | 64,260, 60.1% | 65,399, 61.0% | 61,931, 59.8% | 62,327, 59.9% | 62,327, 59.9% | final floorplan check |
| SLVT share of cells | <= 28% | 1.2% | 1.7% | 3.3% | 3.3% | 3.3% | final floorplan check |
| Flops behind clock gates | >= 90% | 97.2% | 97.2% | 97.2% | 97.2% | 97.2% | `make clock_gating` |
| Idle power / full load | <= 15% | 12.1% (2.25 of 18.68 mW) | 12.5% (2.36 of 18.83 mW) | 12.8% (2.37 of 18.59 mW) | 12.8% (2.37 of 18.60 mW) | 12.8% (2.37 of 18.60 mW) | own power check |
| Mask-alone power / full load | <= 55% | **64.8%**, open | **65.0%**, open | **64.2%** (11.94 mW), open | **64.2%** (11.95 mW), open | **64.2%** (11.95 mW), open | own power check |
| Static IR drop per rail | <= 3% | 1.85% | 1.85% | 1.85% (12.9 mV) | 1.85% | 1.85% | sign-off `ir` |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | sign-off |
| Scan shift through every chain | all 32 chains | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 | own scan shift check |
| Control outputs after each reset, four states | none unknown | none | none | none | none | none | own reset check |
| Hand-off SDC read alone, slack against the flow | within 1 ps | within 0.05 ps | within 0.05 ps | within 0.05 ps (R022) | within 0.05 ps | within 0.05 ps | own hand-off SDC check |
| Boundary timing at the trial top, view against flat | within 5 ps | within 0.6 ps | within 0.6 ps | within 0.3 ps | within 0.3 ps | within 0.3 ps | own trial top check |

## Targets of release 1.4

Release 1.4 adds the trigger interrupt by metal alone on the routed
release 1.3 database: the mapping onto the spare cells of groups 0 and 1
is specified in section 12 of the specification, and every cell, fill
included, stays as it was. Release 1.3's targets are those of
specification section 11.4 and run R025.

| Figure | Release 1.3 (R025) | Release 1.4 target | Release 1.4 (R029) | Checked by |
|---|---|---|---|---|
| Cells added / removed / moved / resized, fill included | 396 / 0 / 0 / 2 against 1.2 | 0 / 0 / 0 / 0 against 1.3, base layers unchanged | **0 / 0 / 0 / 0**, base layers and M8, M9, V7, V8 unchanged | sign-off `frozen`, `goals` |
| Hold slack at FF and SS, both modes | +5.7 / +19.1 ps | at least 5 ps | **+6.5 / +19.1 ps** | sign-off `goals` |
| Flat timing at the trial top, every endpoint | none negative | none negative | **none negative** | `make flat_timing` |
| Setup slack at SS | +38.1 ps | at least +20 ps | **+37.3 ps** | sign-off `goals` |
| Core clock skew at SS | 24.0 ps | at most 25 ps | **24.0 ps** | sign-off `goals` |
| Nets rerouted | 810 | at most 40 | **27**: the mapping's 26 and one neighbour | sign-off `goals` |
| Pins and outline | equal to 1.2's | equal to 1.3's | **equal** | `make compare_lef` |
| Spare cells used | none of 13 groups | as the mapping gives | **groups 0 and 1**: 12 gates and 2 flip-flops | stage report |
| Flip-flops in scan chains / behind clock gates | 9,334 / 97.2% | reported | **9,334 of 9,336 / 97.2%** | `make scan_sim`, `make clock_gating` |
| Standard-cell power at TT, full / idle / mask alone | 18.60 / 2.37 / 11.95 mW | reported against 1.3, locked shares stand | **18.60 / 2.37 / 11.95 mW**, 12.8% and 64.2% | `make power` |

## Status

Closed: release 1.0, the full-size RTL and its bench, the layout to GDS,
the hand-off views and the full sign-off run (SIGNOFF PASS), with the
boundary timed at a trial top. Release 1.1, the hit counters as a
scripted functional change on the routed release 1.0 database, SIGNOFF
PASS. Release 1.2, the hit counters in the sources, scan chains ordered
behind the clock tree, macro clocks ahead of their registers where that
costs no skew, spare cells in the base layout, and the pins of release
1.1 kept: SIGNOFF PASS in runs R021 and R022. Release 1.3, 5 ps of hold
margin by a timing change on the routed release 1.2 layout, with every
endpoint timed flat at the trial top: SIGNOFF PASS for both
configurations in runs R025 and R026, with every own check passing in
R026 but the power items below, and rebuilt from its commit by `make
release RELEASE=1.3` in run R028. Release 1.4, the trigger interrupt by
metal alone on the spare cells of the routed release 1.3 layout: SIGNOFF
PASS for the three configurations in runs R029 and R030, with every own
check passing in R030 but the mask-alone power.

Open, so no release is **signed off**:

- the mask-alone power target, 64.2% of full load in releases 1.2 to
  1.4 (64.8% in 1.0, 65.0% in 1.1) against 55%. A further attempt must
  save 1.72 mW in mask alone, or 3.82 mW in both loads with some idle
  power too; the power record (`runs/p001_power_loads.rst`, P013) says
  where that power lies and lists four attempts.
- the idle share of release 1.2 against release 1.1, 12.8% against 12.5%
  (release 1.2's own target; the locked 15% is met).
- two bench cases that the locked bench cannot express: the fixed edge
  of the hit counters and a POINTS_TESTED read that ends with
  `apb_pslverr` (verification document, section 5.1).
- the two flip-flops of release 1.4's trigger bit are in no scan chain, so
  the chip's scan patterns do not reach its logic; a stitch by metal alone
  is possible and not made (review row R42).
- release 1.4's `trg_out` leaves 7.4 ps later at SS (3.5 ps at FF) than
  release 1.3's, since its wire also feeds the new logic (run R027).
- consecutive triggers and reads of other regions at offsets 0x10 and
  0x14 with TRIGGER set have no bench case; the equivalence check covers
  them (verification document, section 8).
- release 1.3 keeps 11 cells under the hold-buffer limit and 0.7 ps over
  its hold margin at FF in sign-off, and sign-off's extraction reads ends
  near the margin up to 3.7 ps worse than the layout tool's (run R023).

The items stand in `tb/pending`, the project's copy of the locked list
of open items, where they miss a target.

Figures that rest on estimates: SRAM timing and power come from the
kit's typical-only views, one set of RC rules serves both corners, and
the DRC deck ran on 56 of the die's 280 windows. The integration notes
(`doc/integration.rst`) list them, and sections 11 to 14 say what
releases 1.1 to 1.4 change for the chip.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off bench, mutant and coverage checks, the model's
self-test, the flow through scan stitching with its checks, the bad-input
tests of the floorplan, hold-buffer and pin checks, and the equivalence
proof, and the early sign-off on the stitched placement, and ends with a
count of passed and failed checks.

`make` builds the routed layout of release 1.2, its GDS and picture;
`make handoff` adds the hand-off views (LEF with the L outline, Liberty
at both corners, SPEF, netlist, stand-alone constraints of both modes);
`make hold_change` runs the change of release 1.3 on that layout and
builds its views under `build/hold_change`; `make metal_change` runs the metal change of release 1.4
on release 1.3's layout (`flow/metal_change.tcl`), with the patches of
`eco/release_1_4` applied to a copy of the sources under
`build/metal_change/src`, and builds its views under
`build/metal_change`; `make bench` runs the bench alone. `make signoff`
rebuilds the three releases and, for each, runs the sign-off command
(`signoff run signoff/trigger_engine.toml`,
`signoff/trigger_engine_1_3.toml` and `signoff/trigger_engine_1_4.toml`)
and then every own check:
`check_floorplan`, `check_handoff`, `check_handoff_sdc`, `compare_lef`,
`trial_top_timing`, `flat_timing`, `clock_gating`, `hold_buffers`,
`scan_sim`, `reset_sim` and `power` (`make hold_change_checks` for
release 1.3, `make metal_change_checks` for release 1.4). Each own check has a `test_` target that shows it failing
on a bad input.

Earlier releases are rebuilt from their commits:

    make release RELEASE=1.0
    make release RELEASE=1.1
    make release RELEASE=1.2
    make release RELEASE=1.3

checks out the release commit as a work tree under `build/releases/` and
runs its own `make signoff` there (1.1's builds both of its releases, 1.3's releases 1.2 and 1.3);
`RELEASE_GOALS` names other targets of that commit. This is not run in
CI. `make release_pins` writes the pin and outline reference of release
1.1 from such a build.

A later functional change on the routed database comes as
`eco/NAME.patch` with `eco/NAME.registers`: `make change CHANGE=NAME`
patches a copy of the sources, synthesizes it and runs the change stage
(`flow/functional_eco.tcl`), and `make change_checks CHANGE=NAME` runs
the own checks on the result, as release 1.1 was built.

The build needs the `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), the ASAP7 platform of the flow installation
that `$FLOW_HOME` names, OpenROAD with OpenSTA, KLayout, ImageMagick for
the reduced picture, Verilator, Python 3.11, and the design tools listed
with their versions and the steps they run in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache
folder; it is never committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, the SRAM models and the list of open items, as locked |
| `model/` | bit-exact Python reference model and its self-test |
| `tests/` | case generator and cases, scan and reset benches, bad inputs of the own checks, the release 1.1 pin reference |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts, one a stage, and their settings |
| `scripts/` | floorplan, power, clock-gating, hold-buffer, GDS, LEF and hand-off scripts |
| `tools/` | make includes and scripts of the design tools |
| `eco/` | the RTL, model and bench patches of release 1.4 |
| `signoff/` | sign-off configurations, locked limits |
| `doc/` | specification, interface, integration notes, review, verification |
| `runs/` | table and records of the layout and power runs |
