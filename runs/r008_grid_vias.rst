=====================================
R008: Grid via arrays and the deck
=====================================

The first full sign-off run on R007's layout passed every check but two:
``record``, since no figures had been recorded yet, and ``drc``.

::

   fail rule/M7.W.2: 2775 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V6.S.1-2-3: 29126 of 'Min. spacing between V6 : 45nm'

Both lay in the via stacks that take the M2 rails and the SRAM supply
pins up to the M9 straps. The stacks filled the 0.8 um strap with cuts,
so their M7 pads were about 0.76 um wide, and the SRAM grid's V6 arrays
stood 34 nm apart. Neither rule is in the technology LEF, so the router's
checker did not see them.

The stack connections now take a cut pitch of 0.114 um and at most four
cuts abreast. The via definitions of the new grid give V6 arrays 82 nm
apart and M7 pads of 374 to 396 nm. On the rebuilt layout the deck,
the router's checker and the grid and drop checks pass.

::

   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed

The deck runs on 56 of the die's 280 windows, drawn by the command.
