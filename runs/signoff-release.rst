Release sign-off
================

Release 1.0 is the layout of the kit-update ECO. Both layouts were signed
off in two steps, on 8 threads, with the kit's extra DRC rules left out as
sign-off does at a release of a block over 10,000 cells.

Clean rebuild with the record
-----------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in the checkout at
commit 80445c1 with an empty ``build/`` (57 minutes). It synthesised the RTL,
built the frozen layout to GDS, signed it off, ran the project's checks on
it, made the kit update and the ECO, signed the ECO off and ran the
project's checks on the ECO layout. It exited with status 0::

    SIGNOFF PASS hekla_erc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hekla_erc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: every step passed

The frozen DEF and netlist equal, line for line apart from the date, those
of the earlier sign-off of layout B, and the ECO's those of the run in "Kit
update as an ECO on the frozen layout". The run wrote ``runs/signoff.csv``,
where only the ECO's figures moved (commit b547073).

The project's checks, frozen and ECO:

.. list-table::
   :header-rows: 1

   * - check
     - frozen
     - ECO
   * - scan shift
     - SCAN PASS, 7 x 882 and 1 x 211
     - SCAN PASS, the same chains
   * - four-state reset
     - XCHECK PASS on RTL and netlist
     - XCHECK PASS on the netlist
   * - TM2.bR
     - no violation
     - no violation
   * - current density
     - worst Metal1 10.3% of its limit
     - worst Metal1 11.5% of its limit
   * - utilisation at the floorplan
     - 51.9%
     - not repeated (the floorplan is the frozen one)
   * - clock report
     - SRAM lead 0.628 to 0.714 ns, hold buffers 0.43%
     - SRAM lead 0.634 to 0.742 ns, hold buffers 1.67%

Main figures of the two whole runs:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - setup slack, functional, slow (ns)
     - +1.052
     - +0.685
   * - hold slack, fast (ns)
     - +0.018
     - +0.046
   * - setup slack, shift, slow (ns)
     - +7.203
     - +7.057
   * - port skew (ns)
     - 0.250
     - 0.350
   * - cell area (um2)
     - 714,502
     - 742,841
   * - power (mW), IR drop
     - 60.8, 0.05%
     - 62.2, 0.07%
   * - DRC markers (main rules), LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The one surviving mutant of the frozen run holds the edge-list read enable
``u_edge_list.ren[0]`` at 1. It changes only the SRAM's read data in cycles
whose data no register captures, and the ECO run's draw set it aside by
sign-off's rule for unused reads.

The mutant draw is not the same from run to run. Sign-off draws again when a
mutant is replaced or set aside, and its analysis of whether a survivor may
be set aside can end differently, so the survivor is a property of a draw,
not of the design. Each run drew 30 mutants:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - caught
     - survivor
   * - clean ``make signoff``, 80445c1
     - ``hekla_erc``
     - 29 of 30
     - ``u_edge_list.ren[0]`` at 1
   * - clean ``make signoff``, 80445c1
     - ``hekla_erc-eco``
     - 30 of 30
     - none, ``u_edge_list.ren[0]`` at 1 set aside by rule
   * - release run, b547073
     - ``hekla_erc``
     - 29 of 30
     - ``u_edge_list.ren[0]`` at 1
   * - release run, b547073
     - ``hekla_erc-eco``
     - 29 of 30
     - ``u_edge_list.ren[0]`` at 1
   * - clean rebuild, b162cc2, 8 threads
     - ``hekla_erc``
     - 30 of 30
     - none, one set aside by rule

The control mutants were caught 20 of 20 in the first four runs, with one
set aside each time.

Release runs
------------

``signoff run --release`` then ran on each configuration at commit b547073,
each with ``--out build/release/NAME`` and 6 threads, both at once.

Both passed with nothing open, and their figures equal those of the clean
rebuild except the ECO's mutant draw, which kept the survivor (29 of 30,
above). The frozen run took 24 minutes and the ECO's 25::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 328 s
    PASS  lvs          10 of 10 items passed, 1234 s
    PASS  drc          3 of 3 items passed, 1340 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hekla_erc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  slack        39 of 39 items passed, 422 s
    PASS  frozen       4 of 4 items passed, 750 s
    PASS  drc          3 of 3 items passed, 1458 s
    PASS  lvs          10 of 10 items passed, 1504 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hekla_erc-eco: 31 passed; not applicable: rebuilt, levels, faults

Each run notes that the kit's extra DRC rules were not run, because this is
a release of over 10,000 cells.

``make handoff`` (``THREADS=4``) then wrote every view of the released
layout from the same build in under four minutes. The pin order equals the
frozen layout's, and each timing model is within 10 ps of the block's own
timing at the slow and fast corners ("Hekla-ERC integration").

Failed and repeated
-------------------

A first ``make signoff`` with ``SIGNOFF_FLAGS="--release --record"`` stopped
at once: sign-off refuses to write the record in a release run
("CI and releases compare figures with the record; write it in a run of
your own"), so the record and the release were run apart.

The first release run of the ECO was stopped after four minutes and run
again, because a ``make handoff`` at ``THREADS=4`` started in the same build
rebuilt the ECO while sign-off read it. The thread count is part of every
stage's checksum, so the hand-off at another count redid ``kit_eco``. Its
DEF and netlist at 4 threads equal those at 8, but the run that had read
files in the middle of the rewrite was not kept.
