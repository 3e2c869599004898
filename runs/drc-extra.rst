The kit's extra DRC rules
=========================

Sign-off leaves the kit's extra DRC rules out at a release of a block over
10,000 cells, and both layout configurations of release 1.0 say so
(``[decks] extra_rules = false``). ``make drc_extra`` runs them once on the
frozen, the release 1.0 and the release 1.1 GDS: it copies each
configuration into ``build/drc_extra`` with only its name changed
(``hekla_erc-extra``, ``hekla_erc-eco-extra``, ``hekla_erc-min-edges-extra``)
and the line that leaves the rules out removed, and
runs ``signoff run ... --only drc`` with its own ``--out`` for each. The
committed configurations stay as they are.

Both runs started at 10:01 on the layouts of commit b162cc2 (the same GDS
as the release runs), side by side, with ``DRC_JOBS=4`` each. The deck is
split into parts that each run on one core, and both runs passed::

    PASS  drc          3 of 3 items passed, 15331 s     (hekla_erc-extra)
    PASS  drc          3 of 3 items passed, 14911 s     (hekla_erc-eco-extra)

Release 1.1's run (``make drc_extra_min_edges DRC_JOBS=4``) started at 15:20
on its GDS of commit a355114, the layout that every later clean ``make
signoff`` rebuilt equal in DEF, beside the 140 MHz grade's work, and
passed::

    PASS  drc          3 of 3 items passed, 12596 s     (hekla_erc-min-edges-extra)
    drc with the extra rules: 12601 s

.. list-table::
   :header-rows: 1

   * - part of the deck
     - rules
     - frozen
     - release 1.0
     - release 1.1
   * - main rules (front end, back end, wells)
     - as in every sign-off
     - 0 markers, ended after 49 to 58 min
     - 0 markers, ended after 47 to 59 min
     - 0 markers, ended after 39 to 48 min
   * - extra parts 1, 2, 3
     - latch-up LU.a, LU.d and LU.d1, one a part
     - 0 markers, 20 to 40 min
     - 0 markers, 21 to 41 min
     - 0 markers, 16 to 34 min
   * - extra part 5
     - the metal and via rules of the extra set (M1.c to M5.d, V1.b1 to
       V4.c1) and the fill rules
     - 0 markers on 93 rules, 36 min
     - 0 markers on 93 rules, 34 min
     - 0 markers, 28 min
   * - extra part 0
     - 181 rules of the well, implant and passivation sets (NW.a to LBE.f)
     - 0 markers, 2 h 13 min
     - 0 markers, 2 h 10 min
     - 0 markers, 1 h 38 min
   * - extra part 4
     - latch-up LU.c and LU.c1
     - 0 markers, 4 h 8 min
     - 0 markers, 4 h 1 min
     - 0 markers, 3 h 24 min

No rule of the extra set found a marker on any of the three layouts, so
there is nothing to list for releases 1.0 and 1.1. The two latch-up rules of
part 4 set the run time: 3.5 to 4.25 hours a layout. Release 1.1's times run
from the start of the whole run, with four parts at a time.

Release 2.0
-----------

The 140 MHz grade's run (``make drc_extra_grade140``, ``DRC_JOBS=4``)
started at 20:32 on its GDS of commit 6badc41, the layout that the clean
``make signoff`` at c537ed7 signed off and every later build rebuilt equal in
DEF, beside release 2.1's work, and passed with no marker in any part::

    PASS  drc          3 of 3 items passed, 11239 s     (hekla_erc-140-extra)
    drc with the extra rules: 11243 s

Each part's own time, from its start to its report: front, back and wells 6
to 9 min, extra parts 1, 2, 3 and 5 8 to 16 min, part 0 1 h 30 min and part 4
(latch-up LU.c and LU.c1) 3 h 1 min. Every report (``*.lyrdb`` in
``build/drc_extra/hekla_erc-140/drc``) holds no item.

Release 2.1
-----------

Release 2.1's run (``make drc_extra_map_fix``, ``DRC_JOBS=4``) started at
21:51 on its GDS of commit 2a82d39, the layout that the clean ``make
signoff`` of that commit rebuilt equal in DEF and signed off, side by side
with release 2.0's run, and passed with no marker in any part::

    PASS  drc          3 of 3 items passed, 10966 s     (hekla_erc-map-fix-extra)
    drc with the extra rules: 10971 s

Each part's own time: front, back and wells 7 to 10 min, extra parts 1, 2,
3 and 5 9 to 20 min, part 0 1 h 32 min and part 4 2 h 57 min. Every report
in ``build/drc_extra/hekla_erc-map-fix/drc`` holds no item. The spare
clusters and the new cells therefore break no rule of the extra set either.

Both runs, release 2.0's and release 2.1's, end with sign-off's note that
density was not checked. No density check was run on these layouts.

Release 2.2
-----------

Release 2.2's run (``make drc_extra_low_power``, ``DRC_JOBS=4``) started at
02:42 on its GDS built at c2a12c8, the layout that the clean ``make
signoff`` at 8481650 rebuilt equal in DEF and signed off, and passed with no
marker in any part::

    PASS  drc          3 of 3 items passed, 10834 s     (hekla_erc-low-power-extra)
    drc with the extra rules: 10837 s

Every report (``*.lyrdb`` in ``build/drc_extra/hekla_erc-low-power/drc``:
front, back, wells and extra parts 0 to 5) holds no item, so the 604 clock
gates, their leaf buffers and the spares placed again break no rule of the
extra set. The run ends with sign-off's note that density was not checked,
as the others do.

Release 2.3
-----------

Release 2.3's run (``make drc_extra_snapshot_error``, ``DRC_JOBS=4``) started
at 07:33 on its GDS built at a3277a6, the layout that the clean ``make
signoff`` at 9041707 rebuilt equal in DEF and signed off, and ran beside that
clean run. It passed with no marker in any part::

    PASS  drc          3 of 3 items passed, 13272 s     (hekla_erc-snapshot-error-extra)
    drc with the extra rules: 13277 s

Every report (``*.lyrdb`` in ``build/drc_extra/hekla_erc-snapshot-error/drc``:
front, back, wells and extra parts 0 to 5) holds no item, so the six joined
spares and the 19 rerouted nets break no rule of the extra set. Part 4 took
3 h 35 min against 2 h 55 min for release 2.2, since the clean run shared
the cores. The run ends with sign-off's note that density was not checked.

Release 3.0
-----------

Release 3.0's run (``make drc_extra_compact``, ``DRC_JOBS=4``) started at
12:23 on its GDS built at f1e58dc on 8 threads, beside the clean ``make
signoff`` at that commit. The check takes its own copy of the GDS, and the
layout rebuilt afterwards on 4 and again on 8 threads came out equal in DEF
to the one it read. It passed with no marker in any part::

    PASS  drc          3 of 3 items passed, 6024 s     (hekla_erc-compact-extra)
    drc with the extra rules: 6028 s

Every report (``*.lyrdb`` in ``build/drc_extra/hekla_erc-compact/drc``:
front, back, wells and extra parts 0 to 5) holds no item. The rectangle's
2,522,326 um2 of die took 1 h 40 min against 3 h 41 min for release 2.3 on
the L, with part 4 again the longest at about 1 h 36 min. The run ends with
sign-off's note that density was not checked.

Release 4.0
-----------

Release 4.0's run (``make drc_extra_tile128``, ``DRC_JOBS=4``) started at
18:05 on its GDS as built on 8 threads from the sources committed at
85b44d2, beside its own sign-off runs and, from 18:52, the clean ``make
signoff`` at cea2932. It passed with no marker in any part::

    PASS  drc          3 of 3 items passed, 8748 s     (hekla_erc-tile128-extra)
    drc with the extra rules: 8752 s

Every report (``*.lyrdb`` in ``build/drc_extra/hekla_erc-tile128/drc``:
front, back, wells and extra parts 0 to 5) holds no item. The taller
rectangle's 3,617,814 um2 of die took 2 h 26 min against 1 h 40 min for
release 3.0's 2,522,326 um2, with part 4 again the longest at about 2 h
20 min. The 1024 x 64 macros are black boxes to the check, as the 512 x 64
were, and the run ends with sign-off's note that density was not checked.
