========================================
Eye-Mask and Jitter Trigger Engine: Runs
========================================

The table lists every layout run of the block, newest last. Slack is
worst setup and hold slack at SS 0.63 V 100 C with 5% derates and 28 ps
(setup) and 8 ps (hold) of uncertainty; before the clock tree the clocks
are ideal. Area is standard cells plus macros. Each run that decided
something has a record beside this table.

.. table:: Runs

   ===== ======= ================= ========= ======== ========= ======== ===== ========== ==========================
   Run   Commit  Stage reached     WNS (ps)  TNS (ps) Hold (ps) Overflow DRC   Area (um2) Record
   ===== ======= ================= ========= ======== ========= ======== ===== ========== ==========================
   R001  e944495 synthesis, S 4-16 n/a       n/a      n/a       n/a      n/a   10,947     r001_segment_count.rst
   R002  0764502 detailed place    +47.8     0        -7.5      n/a      n/a   11,461     r002_first_placement.rst
   R003  810a08a detailed place    +43.1     0        -7.4      n/a      n/a   10,947     r003_outline_s4.rst
   ===== ======= ================= ========= ======== ========= ======== ===== ========== ==========================
