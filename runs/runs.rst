========================================
Eye-Mask and Jitter Trigger Engine: Runs
========================================

The table lists every layout run of the block, newest last. Slack is
worst setup and hold slack at SS 0.63 V 100 C with 5% derates and 28 ps
(setup) and 8 ps (hold) of uncertainty; before the clock tree the clocks
are ideal. From run R031 on, setup slack is that of the 1.2 GHz grade at
833 ps. The wide-notch derivative's runs, marked wide, give it at
941 ps, its own clock. Area is standard cells plus macros after synthesis. Commit is
the commit of the RTL and constraints; runs R004 to R006 used layout
scripts that were committed later, in 6ec1a4c, with the changes that
their records describe. A variant ran on RTL and scripts that were not
committed in that combination, and its record names the difference. The
trial top's slack is that of the paths across the block's boundary. Each
run that decided something has a record beside this table.

.. table:: Runs

   ===== ======= ================= ========= ======== ========= ======== ====== ========== ==========================
   Run   Commit  Stage reached     WNS (ps)  TNS (ps) Hold (ps) Overflow DRC    Area (um2) Record
   ===== ======= ================= ========= ======== ========= ======== ====== ========== ==========================
   R001  e944495 synthesis, S 4-16 n/a       n/a      n/a       n/a      n/a    10,947     r001_segment_count.rst
   R002  0764502 detailed place    +47.8     0        -7.5      n/a      n/a    11,461     r002_first_placement.rst
   R003  810a08a detailed place    +43.1     0        -7.4      n/a      n/a    10,947     r003_outline_s4.rst
   R004  76352d4 detailed route    +39.7     0        +9.0      0        16,385 10,947     r004_first_route.rst
   R005  76352d4 detailed route    n/a       n/a      n/a       0        15,783 10,947     r005_macro_pin_edges.rst
   R006  0829e11 detailed route    +28.6     0        +8.1      0        15,783 11,034     r006_port_buffers.rst
   R007  6ec1a4c detailed route    +15.8     0        +8.7      0        0      11,034     r007_power_grid.rst
   R008  5b8c522 detailed route    +22.7     0        +4.9      0        0      11,034     r008_grid_vias.rst
   R009  5b8c522 sign-off, full      +34.1     0        +4.6      0        0      11,034     r009_full_signoff.rst
   R010  1b5da0e sign-off, full    +37.9     0        +8.2      0        0      11,048     r010_full_signoff.rst
   R011  e9b4994 trial top, route  n/a       n/a      n/a       0        293, 0 n/a        r011_trial_top.rst
   R012  6f9d6b4 trial top, timing +531.9    0        +53.1     0        0      n/a        r012_trial_top_timing.rst
   R013  variant sign-off ir, drc  +33.5     0        +8.0      0        0      11,048     r013_ir_drop.rst
   R014  11d1aec sign-off, full    +37.6     0        +4.6      0        0      10,951     r014_closure_signoff.rst
   R015  dfe032f sign-off, full    +37.4     0        +8.5      0        0      10,951     r015_closure_signoff.rst
   R016  15a5a2c sign-off, full    +37.4     0        +8.5      0        0      10,951     r016_release.rst
   R017  2a089b2 change, sign-off  +26.6     0        +8.7      0        0      11,103     r017_release_1_1_change.rst
   R018  82d20b3 sign-off, both    +26.6     0        +8.7      0        0      11,103     r018_release_1_1.rst
   R019  variant final, 8 trials   +20.5     0        +3.2      0        0      11,103     r019_release_1_2_trials.rst
   R020  d534407 sign-off, full    +31.4     0        +2.5      0        0      11,103     r020_release_1_2_first.rst
   R021  f0d4336 sign-off, full    +42.4     0        +1.1      0        0      11,103     r021_release_1_2_record.rst
   R022  5a32ef7 sign-off, full    +42.4     0        +1.1      0        0      11,103     r022_release_1_2.rst
   R023  5a32ef7 flat, trial top   +32.6     0        +3.1      0        0      11,103     r023_flat_release_1_2.rst
   R024  variant change, sign-off  +38.1     0        +5.7      0        0      11,103     r024_release_1_3_trials.rst
   R025  3a964ae sign-off, both    +38.1     0        +5.7      0        0      11,103     r025_release_1_3_record.rst
   R026  bb06a55 sign-off, both    +38.1     0        +5.7      0        0      11,103     r026_release_1_3.rst
   R027  7ce720f change, partial   +37.3     0        +6.5      0        n/a    11,103     r027_release_1_4_first_route.rst
   R028  bb06a55 sign-off, both    +38.1     0        +5.7      0        0      11,103     r028_release_1_3_rebuilt.rst
   R029  1d1219b sign-off, three   +37.3     0        +6.5      0        0      11,103     r029_release_1_4_record.rst
   R030  32df4a4 sign-off, three   +37.3     0        +6.5      0        0      11,103     r030_release_1_4.rst
   R031  variant final, trials     +33.9     0        +5.1      0        n/a    11,191     r031_release_1_5_trials.rst
   R032  c74536c sign-off, grades  +33.9     0        +5.1      0        0      11,191     r032_release_1_5_record.rst
   R033  32df4a4 sign-off, three   +37.3     0        +6.5      0        0      11,103     r033_release_1_4_rebuilt.rst
   R034  8c48b6b sign-off, grades  +33.9     0        +5.1      0        0      11,191     r034_release_1_5.rst
   R035  variant final, trials     +27.6     0        +6.6      0        n/a    10,967     r035_release_1_6_trials.rst
   R036  58680e5 sign-off, grades  +27.6     0        +6.6      0        0      10,967     r036_release_1_6_record.rst
   R037  8c48b6b sign-off, grades  +33.9     0        +5.1      0        0      11,191     r037_release_1_5_rebuilt.rst
   R038  15a5a2c sign-off, full    +37.4     0        +8.5      0        0      10,951     r038_release_1_0_rebuilt.rst
   R039  4ff353c sign-off, grades  +27.6     0        +6.6      0        0      10,967     r039_release_1_6.rst
   R040  4ff353c sign-off, grades  +27.6     0        +6.6      0        0      10,967     r040_release_1_6_rebuilt.rst
   R041  d3d1683 placed, wide      +64.8     0        -7.4      0        n/a    10,967     r041_wide_notch_trials.rst
   R042  d3d1683 sign-off, wide    +64.7     0        +6.2      0        0      10,967     r042_wide_notch_first_record.rst
   R043  f0ef660 sign-off, wide    +64.3     0        +6.2      0        0      10,967     r043_wide_notch_record.rst
   R044  0126253 sign-off, all     +27.6     0        +6.2      0        0      10,967     r044_release_1_7.rst
   R045  b8d69e0 sign-off, all     +27.6     0        +6.2      0        0      10,967     r045_handshake_bench.rst
   ===== ======= ================= ========= ======== ========= ======== ====== ========== ==========================

Power runs
==========

The power of the three loads is taken at TT from the bench's own
activity over each load's window, standard cells only, at 1.0625 GHz
but in P017 and P020, which take the 1.2 GHz grade's loads at its clock.
P018 takes the clock tree stage with wires estimated from the placement.

.. table:: Power runs

   ===== ======= ================== ========= ======== ============ ========================
   Run   Commit  Netlist            Full (mW) Idle     Mask alone   Record
   ===== ======= ================== ========= ======== ============ ========================
   P001  76352d4 placed, R003 flow  21.57     18.9%    72.0%        p001_power_loads.rst
   P002  76352d4 routed, R004 flow  25.62     27.9%    72.5%        p001_power_loads.rst
   P003  0829e11 placed             15.70     7.2%     63.0%        p001_power_loads.rst
   P004  6ec1a4c routed, R007       19.70     12.5%    65.9%        p001_power_loads.rst
   P005  n/a     routed, variant    18.07     15.5%    62.8%        p001_power_loads.rst
   P006  5b8c522 routed, R008       19.62     12.5%    65.8%        p001_power_loads.rst
   P007  1b5da0e routed, R010       19.00     11.8%    65.3%        p001_power_loads.rst
   P008  variant routed, variant    18.50     12.5%    64.0%        p001_power_loads.rst
   P009  86581c4 routed             18.97     11.7%    65.2%        p001_power_loads.rst
   P010  c497c36 routed             18.33     11.8%    64.3%        p001_power_loads.rst
   P011  dfe032f routed, R015       18.68     12.1%    64.8%        p001_power_loads.rst
   P012  d534407 routed, R020       18.66     12.9%    64.7%        r020_release_1_2_first.rst
   P013  f0d4336 routed, R021       18.59     12.8%    64.2%        r021_release_1_2_record.rst
   P014  3a964ae routed, R025       18.60     12.8%    64.2%        r025_release_1_3_record.rst
   P015  1d1219b routed, R029       18.60     12.8%    64.2%        r029_release_1_4_record.rst
   P016  c74536c routed, R032       18.85     12.8%    64.3%        r032_release_1_5_record.rst
   P017  c74536c 1.2 GHz, R032      20.50     13.6%    62.3%        r032_release_1_5_record.rst
   P018  c74536c clock tree, R032   19.02     13.0%    64.2%        p001_power_loads.rst
   P019  58680e5 routed, R036       17.49     10.4%    62.9%        r036_release_1_6_record.rst
   P020  58680e5 1.2 GHz, R036      18.94     11.2%    60.8%        r036_release_1_6_record.rst
   P021  f0ef660 wide notch, R043   17.13     9.4%     62.7%        r043_wide_notch_record.rst
   ===== ======= ================== ========= ======== ============ ========================
