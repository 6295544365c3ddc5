============================================
R019: Release 1.2, trials of the hold plan
============================================

Run R019 is the series of trial layouts that decided the flow of release
1.2, from the sources with the hit counters (commit ``5e8c500``) to the
flow of commit ``6fe7328``. Each trial ran the whole flow to the final
database with the change of its row against the trial before it, or
against trial D where the row says "no lead", in a build folder of its
own, on layout scripts that were not
committed in that combination. Timing from the sign-off command's slack
and clocks checks is marked; the other rows are the flow's own reports on
extracted wires, and the skew of those rows is the spread of the
registers' clock latencies at SS without derates, read the way the
sign-off command reads it (trial C: 27.7 ps against the command's
27.1 ps). The hold-buffer classes come from the project's hold-buffer
check on each final netlist.

1 Trials
========

The table lists each trial with what it changed and what it gave.

.. table:: Trials of release 1.2

   ===== ======================================= ===== ===== ===== ====== ========== ========== ======== ==========
   Trial Change                                  Scan  Macro Data  HB all Setup (ps) Hold (ps)  Skew     Non-HB
   ===== ======================================= ===== ===== ===== ====== ========== ========== ======== ==========
   A     the release 1.0 flow on the new sources 2,537 1,172 837   4,546  +19.1      +8.3       28.7     61,079
   B     scan order behind the tree (SS, 6 ps),  n/a   n/a   n/a   1,440  +36.4 s    +0.7 s     25.4 s   n/a
         hold margins 4 and 0 ps, ends that
         miss only
   C     macro gates one tree level higher       322   448   232   1,002  +41.7 s    -1.5 s     27.1 s   n/a
   D     order at FF (3 ps), lead by arrival up  298   171   286   755    +35.2 s    +2.3 s     66.7 s   60,802
         to the unit gate, one tie cell a macro
         and value, routed margins 3 and 20 ps
   E     no lead, tree skew limit 20 ps (40      353   810   244   1,407  +32.4      +3.6       24.9     61,173
         before)
   F     no lead, tree evened out again before   281   715   329   1,325  +26.3      +3.5       30.8     60,907
         routing
   G     no lead, clock drivers resized on the   273   777   277   1,327  +39.8      +3.4       24.7     60,897
         routed database
   H     as G with a lead of at most two levels, 280   593   276   1,149  +20.5      +3.2       24.3     60,799
         taken back where it delays the latest
         register
   ===== ======================================= ===== ===== ===== ====== ========== ========== ======== ==========

An "s" marks a figure of the sign-off command. Data counts the data and
other classes together. Non-HB is the placed cells less the hold-buffer
cells, against the bound of 60,936 (release 1.1's 65,399 less its
4,462).

2 Causes and fixes
==================

Trial A put the release 1.0 flow on the new sources and repeated release
1.1's picture: 2,537 scan-input buffers, nearly all on links between two
gate domains. Before its hold repair, the order of trial B left 2,502 of
9,302 links between two leaf nets, 308 of them below the 5 ps margin of
that run, and 230 links with 5 to 16 ps of slack got buffers as well,
since the repair padded ends that met the margin narrowly. With ends that
miss only, the total fell to 1,440, and sign-off read hold at FF as
+0.7 ps.

Trial C raised each macro gate one tree level and took the macro class
to 448 cells (1,172 in trial A), but a write into the record FIFO missed hold
at FF by 1.5 ps against the 0 ps margin of the routed stage::

   fail hold/func/FF: -0.001528 ns (at least 0),
     u_trigger.u_fifo.staged_data[0]$_DFFE_PP_/QN to u_trigger.u_fifo.u_memory.u_macro/wd_in[0]

The routed stage has held 3 ps of hold in hand since. Trial D raised the
gates up to the unit gate's output, and the histogram memories' eight
gates then loaded the top of the histogram branch, so that its 430
registers came 40 ps late and the skew read 66.7 ps. Its first pass
failed extraction on ten nets, because each macro's tie net had the name
of its tie cell, which the sign-off netlist reader took for one object.
The tie cells cut the placed cells by 470, which brought the cells other
than hold buffers under the bound.

A tighter tree (trial E) met the skew at 24.9 ps but needed 266 more
clock buffers, which put the placed cells 237 over the bound, and
evening out the tree before routing (trial F) widened the spread to
30.8 ps. The spread grows by about 5 ps in routing, where the tree
builder no longer acts, so trial G resizes clock drivers on the routed
database instead: 5 drivers took the spread from 28.8 to 25.9 ps with
derates. Trial H keeps a lead only where it leaves the latest register
in place, within 0.5 ps, which held the histogram and spectrum memories
at their leaf and raised the frame, FIFO and vertex memories. It gave
1,149 hold-buffer cells and a spread of 24.3 ps, and is the flow of
commit ``6fe7328``.

3 Not checked
=============

Only trials B, C and D ran the sign-off command's timing checks. No trial
ran the power, scan shift or reset checks, which the record run R020
runs on the flow of trial H.
