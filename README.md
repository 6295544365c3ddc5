# Gibsons-TRIG eye-mask and jitter trigger engine

`trigger_engine` is the eye-mask and jitter trigger engine of one input
channel of a serial-data analyzer ASIC, four instances a chip. It takes
8 ADC samples of 10 bits a cycle, interpolates them to 16 points, tests
every point against a four-bound eye mask and fires a trigger 10 cycles
after the hit, with a hit record, hit counters for each mask condition
and a trigger interrupt. In parallel it times up to four threshold
crossings a cycle, recovers the data clock with a second-order loop,
builds a TIE histogram per crossing lane and splits periodic from random
jitter with 64 Goertzel bins. Control is APB3 on its own 125 MHz clock.
The block is closed flat on ASAP7 with about 58,700 cells after
synthesis (62,200 placed) and nine SRAM macros in an L-shaped outline
whose notch holds the channel's ADC capture block. From release 1.5 one
layout serves two speed grades: 1.2 GHz (833 ps, 9.6 GS/s) and
1.0625 GHz (941 ps, 8.5 GS/s). From release 1.7 a derivative lays the
same netlist out for a second chip, whose capture block takes a notch of
50% of the width and 50% of the height, at the 1.0625 GHz grade.

Eight releases stand, each with its commit and release run:

| Release | Content | Commit | Release run |
|---|---|---|---|
| 1.0 | the block | `15a5a2c` | R016 |
| 1.1 | hit counters added by a functional change on the routed 1.0 layout | `82d20b3` | R018 |
| 1.2 | the function of 1.1 from the sources, a full-layer re-spin with the pins, outline, budgets and latencies of 1.1, and a fraction of its hold buffers and clock skew | `5a32ef7` | R022 |
| 1.3 | release 1.2 with 5 ps of hold margin, restored by a timing change on its routed layout after flat timing of every endpoint at a trial top | `bb06a55` | R026 |
| 1.4 | release 1.3 with a trigger interrupt (IRQ_STATUS and IRQ_ENABLE bit 4), made by metal alone on the spare cells of its routed layout | `32df4a4` | R030 |
| 1.5 | the function of 1.4 from the sources, a new layout for the 1.2 GHz and 1.0625 GHz grades with the pins and outline of 1.4 | `8c48b6b` | R034 |
| 1.6 | the function and grades of 1.5 in a new layout that draws 7% less power at full load: clock gates shared by enable and a clock tree sized by load, with the pins and outline of 1.5 | `4ff353c` | R039 |
| 1.7 | release 1.6, and its netlist laid out anew as the wide-notch derivative: a 206.928 x 137.970 um L with a 50% x 50% notch, one Goertzel memory moved to the left edge, the pins on 1.6's edges in 1.6's order, at 1.0625 GHz | `0126253` | R044 |

![Routed layout of release 1.6](doc/images/trigger_engine_1_6.png)

The picture is the routed layout of release 1.6 from run R036, drawn by
`flow/layout_picture.tcl` (`make layout_picture`) and reduced in size by
`make readme_picture`. The derivative's placed and routed pictures stand
with its runs R041 and R043.

## Targets and results

The table gives each target of the specification against the measured
figure of each release. Release 1.0 figures come from its release run
R016, release 1.1 figures from run R017, which its release run R018
repeated, and the figures of releases 1.2 to 1.6 from their record runs
R021, R025, R029, R032 and R036 on commits `f0d4336`, `3a964ae`,
`1d1219b`, `c74536c` and `58680e5`, which their release runs R022, R026,
R030, R034 and R039 repeated byte for byte from clean checkouts of
commits `5a32ef7`, `bb06a55`, `32df4a4`, `8c48b6b` and `4ff353c`. The
wide-notch derivative's figures come from its record run R043 on commit
`f0ef660`, which release 1.7's release run R044 repeated byte for byte
from a clean checkout of commit `0126253`, at 1.0625 GHz. Where a figure of releases 1.5 and 1.6 depends
on the grade, it is given for 1.2 GHz and then for 1.0625 GHz.
Power figures are standard cells at TT from the bench's activity on each
layout.

| Target | Limit | 1.0 (R016) | 1.1 (R017) | 1.2 (R021) | 1.3 (R025) | 1.4 (R029) | 1.5 (R032) | 1.6 (R036) | 1.7 wide notch (R043) | Source |
|---|---|---|---|---|---|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 941 ps, 5% OCV, 28 ps | >= 0 ps | +37.4 ps | +26.6 ps | +42.4 ps | +38.1 ps | +37.3 ps | +141.9 ps | +135.6 ps | +64.3 ps | sign-off `slack` |
| Setup at SS, 833 ps | >= 0 ps | | | | | | +33.9 ps | +27.6 ps | | sign-off `slack` |
| Hold at SS / FF, 8 ps | >= 0 ps | +21.1 / +8.5 ps | +21.0 / +8.7 ps | +15.6 / +1.1 ps | +19.1 / +5.7 ps | +19.1 / +6.5 ps | +18.6 / +5.1 ps, both grades | +19.5 / +6.6 ps, both grades | +17.2 / +6.2 ps | sign-off `slack` |
| Points tested per cycle | >= 16 | 16, 0 untested | 16, 0 untested | 16, 0 untested | 16, 0 untested | 16, 0 untested | 16, 0 untested | 16, 0 untested | 16, 0 untested | bench `workload` |
| Crossings dropped (4 Gb/s) | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | bench `workload` |
| Cycles per bin update | <= 32 | 32 | 32 | 32 | 32 | 32 | 32 | 32 | 32 | bench `workload` |
| Trigger latency | <= 12 cycles | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | bench `workload` |
| Loop latency, crossing to edge placement | <= 14 cycles | 11 | 11 | 11 | 11 | 11 | 11 | 11 | 11 | bench `workload` |
| Outline (bounding box of the L) | <= 25,830 um2 | 25,828 um2 | the same | the same | the same | the same | the same | the same | 28,550 um2 (limit 28,600) | sign-off `goals` |
| Cells after synthesis, at S = 4 | about 50,000 (estimate) | 57,411 | 58,617 | 58,617 | 58,617 | 58,440 resynthesized, layout as 1.3 | 59,672 | 58,700 | 58,700, release 1.6's | sign-off `size` |
| Placed cells, utilization on the L core | 53% at the start | 64,260, 60.1% | 65,399, 61.0% | 61,931, 59.8% | 62,327, 59.9% | 62,327, 59.9% | 62,989, 60.2% (54.7% at the start) | 62,193, 59.0% (53.6% at the start) | 61,742, 58.2% (53.0% at the start) | final floorplan check |
| SLVT share of cells | <= 28% | 1.2% | 1.7% | 3.3% | 3.3% | 3.3% | 8.6% | 5.0% | 0.1% | final floorplan check |
| Flops behind clock gates | >= 90% | 97.2% | 97.2% | 97.2% | 97.2% | 97.2% | 97.2% | 97.2% | 97.2% | `make clock_gating` |
| Idle power / full load | <= 15% | 12.1% (2.25 of 18.68 mW) | 12.5% (2.36 of 18.83 mW) | 12.8% (2.37 of 18.59 mW) | 12.8% (2.37 of 18.60 mW) | 12.8% (2.37 of 18.60 mW) | 13.6% (2.79 of 20.50 mW) / 12.8% (2.42 of 18.85 mW) | 11.2% (2.12 of 18.94 mW) / 10.4% (1.83 of 17.49 mW) | 9.4% (1.61 of 17.13 mW) | own power check |
| Mask-alone power / full load | <= 55% | **64.8%**, open | **65.0%**, open | **64.2%** (11.94 mW), open | **64.2%** (11.95 mW), open | **64.2%** (11.95 mW), open | **62.3%** (12.78 mW) / **64.3%** (12.12 mW), open | **60.8%** (11.51 mW) / **62.9%** (11.00 mW), open | **62.7%** (10.75 mW), open | own power check |
| Static IR drop per rail | <= 3% | 1.85% | 1.85% | 1.85% (12.9 mV) | 1.85% | 1.85% | 2.09% / 1.85% | 2.09% / 1.85% | 1.85% | sign-off `ir` |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | sign-off |
| Scan shift through every chain | all 32 chains | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 | own scan shift check |
| Control outputs after each reset, four states | none unknown | none | none | none | none | none | none | none | none | own reset check |
| Hand-off SDC read alone, slack against the flow | within 1 ps | within 0.05 ps | within 0.05 ps | within 0.05 ps (R022) | within 0.05 ps | within 0.05 ps | within 0.05 ps, both grades | within 0.05 ps, both grades | within 0.05 ps | own hand-off SDC check |
| Boundary timing at the trial top, view against flat | within 5 ps | within 0.6 ps | within 0.6 ps | within 0.3 ps | within 0.3 ps | within 0.3 ps | within 0.4 ps, both grades | within 0.3 ps, both grades | within 0.2 ps | own trial top check |

## Targets of release 1.7

Release 1.7 is release 1.6 and the wide-notch derivative, which lays
release 1.6's synthesized netlist out in the outline of a second chip at
the 1.0625 GHz grade (specification section 15). Its function, register
map, latencies, pin edges and order, layers, budgets and power loads are
release 1.6's. The upper-left arm holds one Goertzel state memory and
the four histogram memories, the other Goertzel memory stands below them
on the left edge, and the layout closes at 941 ps.

| Figure | Release 1.6 (R036) | Derivative target | Derivative (R043) | Checked by |
|---|---|---|---|---|
| Outline | 1.5:1 L, notch 40% x 45%, 25,828 um2 | 1.5:1 L, notch 50% x 50%, at most 28,600 um2 | **206.928 x 137.970 um, notch 50.0% x 50.1%, 28,550 um2** | sign-off `goals`, hand-off check |
| Starting utilization of the L core | 53.6% | 53%, within 2 points | **53.0%** | floorplan check |
| Setup slack at SS, 941 ps | +135.6 ps | at least +20 ps | **+64.3 ps** | sign-off `goals` |
| Hold slack at FF and SS, both modes | +6.6 / +19.5 ps | at least +5 ps | **+6.2 / +17.2 ps** | sign-off `goals` |
| Flat timing at the trial top, every endpoint | none negative | none negative | **none negative** | `make flat_timing` |
| Core clock skew at SS | 24.0 ps | at most 25 ps | **24.7 ps** | sign-off `goals` |
| Hold-buffer cells | 1,326 | at most 1,500, by class | **1,163** (scan 407, macro 490, data 257, other 9) | `make hold_buffers` |
| SLVT share of cells | 5.0% | at most 28% | **0.1%** | final floorplan check |
| Pins | 304 on their edges | 304 on 1.6's edges in 1.6's order | **304, in order** | `make compare_lef` |
| Flops in scan chains / behind clock gates | 9,336 of 9,336 / 97.2% | every flop but the spares / at least 90% | **9,336 of 9,336 / 97.2%** | floorplan check, `make clock_gating` |
| Static drop per rail | 1.85% | at most 3% | **1.85%** | sign-off `ir` |
| Router violations, DRC, LVS | clean | clean | **clean** | sign-off |
| Power at TT, full / idle / mask alone | 17.49 / 1.83 / 11.00 mW | at most 18.01 / 1.88 / 11.33 mW, idle at most 15% | **17.13 / 1.61 / 10.75 mW (9.4% idle)** | `make power` |
| Mask-alone share of full load | 62.9% | reported, listed while above 55% | **62.7%**, open | `make power` |
| Trigger / loop latency | 10 / 11 cycles | 10 / at most 14 cycles | **10 / 11 cycles** | bench `workload` |
| Hand-off SDC read alone / boundary at the trial top | within 0.05 / 0.3 ps | within 1 / 5 ps | **within 0.05 / 0.2 ps** | own checks |

## Status

Closed: release 1.0, the full-size RTL and its bench, the layout to GDS,
the hand-off views and the full sign-off run (SIGNOFF PASS), with the
boundary timed at a trial top. Release 1.1, the hit counters as a
scripted functional change on the routed release 1.0 database, SIGNOFF
PASS. Release 1.2, the hit counters in the sources with a new layout:
SIGNOFF PASS in runs R021 and R022. Release 1.3, 5 ps of hold margin by
a timing change on the routed release 1.2 layout: SIGNOFF PASS for both
configurations in runs R025 and R026. Release 1.4, the trigger interrupt
by metal alone on the spare cells of the routed release 1.3 layout:
SIGNOFF PASS for the three configurations in runs R029 and R030, and
again when `make release RELEASE=1.4` rebuilt them from its commit (run
R033). Release 1.5, the function of release 1.4 from the sources in
a new layout for both grades: SIGNOFF PASS for both configurations in
runs R032 and R034, with every own check passing in R034 but the
mask-alone power of each grade, and again when `make release
RELEASE=1.5` rebuilt it from its commit (run R037). Release 1.6, release
1.5's function in a new layout that draws 7.2% less at full load, 9.2%
less in mask alone and 24% less idle at 1.0625 GHz: SIGNOFF PASS for
both configurations in record run R036, with every own check passing
but the mask-alone power of each grade, so every power target of release
1.6 is met, and again in its release run R039 on commit `4ff353c`.
`make release RELEASE=1.0` rebuilt release 1.0 from its commit with
SIGNOFF PASS (run R038), and `make release RELEASE=1.6` rebuilt release
1.6 byte for byte with SIGNOFF PASS at both grades (run R040). Release
1.7, release 1.6 and the wide-notch derivative: SIGNOFF PASS for the
derivative in record run R043, with every own check passing but its
mask-alone power, and again in its release run R044 on commit
`0126253`, which built release 1.6 and the derivative from a clean
checkout and gave SIGNOFF PASS for all three configurations. Run R045
repeated that sign-off on commit `b8d69e0`, which adds the handshake
bench and bounds of 16 vertices to the tests, with SIGNOFF PASS for the
three configurations and the same figures.

Open, so no release is **signed off**:

- the mask-alone power target: 62.7% of full load in the wide-notch
  derivative, 60.8% at 1.2 GHz and 62.9%
  at 1.0625 GHz in release 1.6, 62.3% and 64.3% in release 1.5, 64.2% in
  releases 1.2 to 1.4 (64.8% in 1.0, 65.0% in 1.1), against 55%. Release
  1.6's saving gave 0.37 mW of the 1.75 mW that mask alone less 0.55
  times full load must fall by; the power record
  (`runs/p001_power_loads.rst`, P013 and P018 to P020) says where the
  power lies and lists the attempts.
- the idle share of release 1.2 against release 1.1, 12.8% against 12.5%
  (release 1.2's own target; the locked 15% is met).
- two bench cases that the locked bench cannot express: the fixed edge
  of the hit counters and a POINTS_TESTED read that ends with
  `apb_pslverr` (verification document, section 5.1).
- thin hold margins: sign-off reads +6.6 ps at FF in release 1.6 (+5.1 ps
  in release 1.5) against the 5 ps margin, and its 1,326 hold cells stand
  174 under their limit, while a layout of nearly release 1.5's sources
  took 1,554 (run R031, review row R49, specification section 14.4).
- the derivative's core clock skew of 24.7 ps stands 0.3 ps inside its
  25 ps goal, where its routed stage's clock trim narrowed the spread of
  the register clocks (runs R042 and R043); a layout that moves the tree
  can lose that room. Its hold at FF is +6.2 ps.
- the record FIFO's ready path closes by SLVT cells, not by the RTL
  change that review row R52 proposed, since that change's layout broke
  the hold-cell limit (run R031).
- consecutive triggers and reads of other regions at offsets 0x10 and
  0x14 with TRIGGER set have no bench case; the equivalence check covers
  them (verification document, section 8).
- the six bench runs whose outcome does not depend on the sample rate
  have no cases at the 1.2 GHz grade's rate, and each configuration's
  netlist runs use only its own grade's cases (verification document,
  section 9).
- an APB reset shorter than three `apb_pclk` cycles can be sampled low
  at a single edge. It then acts only after a transfer set up in the
  next cycle has entered its access phase, and that transfer can end
  with OKAY and the read data of the transfer that the reset abandoned.
  The interface description (section 6) requires three cycles, and the
  RTL is unchanged. The bench's first transfer after an APB reset has
  its setup phase two `apb_pclk` edges later, so no bench case meets it.
- the locked testbench drives its APB inputs at an `apb_pclk` edge,
  and Verilator lets the design sample them at that edge, one edge
  earlier than the bench's comments give. Its twelve standard runs also
  pass in the four-state simulator. The handshake bench delays its
  inputs by 100 ps and has no metastability, so it reaches no late
  synchronizer sample (verification document, section 12).

Facts of release 1.4 that release 1.5 removes: release 1.4's two
flip-flops of the trigger bit are in no scan chain (review row R42), and
its `trg_out` leaves 7.4 ps later at SS (3.5 ps at FF) than release
1.3's, since its wire also feeds the metal change's logic (run R027). In
release 1.5 both flip-flops are in the chains and `trg_out` leaves
12.5 ps earlier than in release 1.4.

The items stand in `tb/pending`, the project's copy of the locked list
of open items, where they miss a target.

Figures that rest on estimates: SRAM timing and power come from the
kit's typical-only views, one set of RC rules serves both corners, and
the DRC deck ran on 56 of the die's 280 windows (59 of 294 on the
derivative). The integration notes
(`doc/integration.rst`) list them, sections 11 to 16 say what
releases 1.1 to 1.6 change for the chip, and section 17 gives the
derivative's outline, pins, straps, boundary timing and power for the
second chip.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off bench, mutant and coverage checks and the lock of
both grades, the model's self-test, the flow through scan stitching with
its checks, the bad-input tests of the floorplan, hold-buffer and pin
checks, the equivalence proof, and the early sign-off on the stitched
placement, the same flow, checks and proof for the wide-notch
derivative with its own early sign-off, and ends with a count of passed
and failed checks.

`make` builds the routed layout of release 1.6 at the 1.2 GHz grade's
constraints, its GDS and picture; `make handoff` adds the hand-off views
(LEF with the L outline, Liberty at both corners, SPEF, netlist,
stand-alone constraints of each grade and mode); `make bench` runs the
testbench and the handshake bench alone. `make VARIANT=wide_notch` builds the derivative in
`build/wide_notch` from release 1.6's synthesis, and accepts the same
targets. `make signoff` rebuilds release 1.6 and the derivative, runs
the sign-off command for each grade and for the derivative
(`signoff run signoff/trigger_engine_1200.toml`,
`signoff/trigger_engine.toml` and
`signoff/trigger_engine_wide_notch.toml`), and then every own check:
`check_floorplan`, `check_handoff`, `compare_lef`, `clock_gating`,
`hold_buffers`, `scan_sim` and `reset_sim` once, and
`check_handoff_sdc`, `trial_top_timing`, `flat_timing` and `power` for
each grade (`GRADE=fast` or `GRADE=standard`), and all of them once
more on the derivative. Each own check has a
`test_` target that shows it failing on a bad input. `make grade_trial`
lists the placement's setup ends at 833 ps by unit and class.

Earlier releases are rebuilt from their commits:

    make release RELEASE=1.0
    make release RELEASE=1.1
    make release RELEASE=1.2
    make release RELEASE=1.3
    make release RELEASE=1.4
    make release RELEASE=1.5
    make release RELEASE=1.6
    make release RELEASE=1.7

checks out the release commit as a work tree under `build/releases/` and
runs its own `make signoff` there (1.1's builds both of its releases,
1.3's releases 1.2 and 1.3, 1.4's releases 1.2, 1.3 and 1.4, 1.7's
release 1.6 and the derivative);
`RELEASE_GOALS` names other targets of that commit. This is not run in
CI. `make release_pins` writes the pin and outline reference of release
1.5 from such a build, and `make release_pins PINS_RELEASE=1.6` that of
release 1.6, which the derivative's pin order check reads. Releases 1.0 and 1.5 were last rebuilt this way in
runs R038 and R037, release 1.4 in run R033.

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
| `tests/` | case generator and cases (the 1.2 GHz grade's power loads and rate-dependent runs in `tests/cases/fast`), the APB handshake bench, scan and reset benches, bad inputs of the own checks, the release 1.5 and 1.6 pin references |
| `constraints/` | SDC of the `func` and `shift` modes for each grade |
| `flow/` | layout scripts, one a stage, and their settings, with the derivative's over them |
| `scripts/` | floorplan, power, clock-gating, hold-buffer, GDS, LEF and hand-off scripts |
| `tools/` | make includes and scripts of the design tools |
| `eco/` | the RTL, model and bench patches of release 1.4, which its commit applies |
| `signoff/` | sign-off configurations and locked limits of both grades and of the derivative |
| `doc/` | specification, interface, integration notes, review, verification |
| `runs/` | table and records of the layout and power runs, with the derivative's pictures |
