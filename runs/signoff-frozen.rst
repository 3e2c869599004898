Sign-off of the frozen layout
=============================

The whole sign-off of layout B (frozen RTL at 957d782, outline fixed at
8c4ac4b, baseline of ``runs/signoff.csv`` committed) ended in
``SIGNOFF PASS``. It took 27 minutes on 8 threads, with the kit's extra DRC
rules left out as at a release of a block over 10,000 cells. The project's
own checks (scan shift, four-state reset, TopMetal2 spacing, current
density, utilisation, clock report) passed on the same layout.

Report excerpt::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  grid         7 of 7 items passed, 157 s
    PASS  placement    3 of 3 items passed, 176 s
    PASS  antenna      1 of 1 items passed, 204 s
    PASS  bench        15 of 15 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  macros       7 of 7 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  crossings    6 of 6 items passed, 250 s
    PASS  parasitics   3 of 3 items passed, 279 s
    PASS  electrical   19 of 19 items passed, 280 s
    PASS  slack        39 of 39 items passed, 287 s
    PASS  corners      12 of 12 items passed, 298 s
    PASS  gatesim      22 of 22 items passed, 508 s
    PASS  constrained  19 of 19 items passed, 542 s
    PASS  clocks       16 of 16 items passed, 542 s
    PASS  exceptions   3 of 3 items passed, 545 s
    PASS  sdc          21 of 21 items passed, 549 s
    PASS  power        4 of 4 items passed, 562 s
    PASS  routing      6 of 6 items passed, 617 s
    PASS  mutants      2 of 2 items passed, 681 s
    PASS  rtl          7 of 7 items passed, 708 s
    PASS  ir           2 of 2 items passed, 751 s
    PASS  lvs          10 of 10 items passed, 1137 s
    PASS  drc          3 of 3 items passed, 1351 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hekla_erc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first kit-update ECO on this layout ran its whole sign-off with
``--record`` (41 minutes, 4 threads). Every check passed but ``frozen``,
which could not read its start then, and ``record``, which failed only on
its own pending row::

    OPEN  frozen       0 of 1 items passed, 293 s
    PASS  lvs          10 of 10 items passed, 1630 s
    PASS  electrical   19 of 19 items passed, 1711 s
    PASS  slack        39 of 39 items passed, 1713 s
    PASS  drc          3 of 3 items passed, 2043 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL hekla_erc-eco (not signed off): 29 passed; failed: record; open: frozen; not applicable: rebuilt, levels, faults

The ``frozen`` check and the ECO's thin hold were mended afterwards
("Kit update as an ECO on the frozen layout"), and both layouts were signed
off again from a clean checkout ("Release sign-off").
