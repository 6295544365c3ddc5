==========================
R006: Buffers at the ports
==========================

The sign-off check ``electrical`` wants a buffer at every port that
switches, and R004's layout had 38 ports that met logic directly
(``apb_presetn``, ``apb_psel``, ``rst_n`` and the scan outputs behind
their AND gates among them). Port buffers are now inserted at the start
of the clock-tree stage (159 input and 101 output buffers). The buffer
insertion skips the 31 scan outputs, which are constant in the
functional mode, so each of them gets an explicit buffer.

.. table:: Before and after

   ======================== ============== ==============
   Figure                   R004           R006
   ======================== ============== ==============
   electrical (sign-off)    fail, 38 ports pass, 13 of 13
   setup at SS (sign-off)   +38.0 ps       +40.1 ps
   hold at FF (sign-off)    +8.9 ps        +5.9 ps
   router markers           16,385         15,783
   ======================== ============== ==============

The run also took in the RTL's clock and data gating for the power
loads (commit 0829e11). The remaining markers were all in the power
grid.
