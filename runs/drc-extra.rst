The kit's extra DRC rules
=========================

Sign-off leaves the kit's extra DRC rules out at a release of a block over
10,000 cells, and both layout configurations of release 1.0 say so
(``[decks] extra_rules = false``). ``make drc_extra`` runs them once on the
frozen and on the release 1.0 GDS: it copies each configuration into
``build/drc_extra`` with only its name changed (``hekla_erc-extra``,
``hekla_erc-eco-extra``) and the line that leaves the rules out removed, and
runs ``signoff run ... --only drc`` with its own ``--out`` for each. The
committed configurations stay as they are.

Both runs started at 10:01 on the layouts of commit b162cc2 (the same GDS
as the release runs), side by side, with ``DRC_JOBS=4`` each. The deck is
split into parts that each run on one core, and both runs passed::

    PASS  drc          3 of 3 items passed, 15331 s     (hekla_erc-extra)
    PASS  drc          3 of 3 items passed, 14911 s     (hekla_erc-eco-extra)

.. list-table::
   :header-rows: 1

   * - part of the deck
     - rules
     - frozen
     - release 1.0
   * - main rules (front end, back end, wells)
     - as in every sign-off
     - 0 markers, ended after 49 to 58 min
     - 0 markers, ended after 47 to 59 min
   * - extra parts 1, 2, 3
     - latch-up LU.a, LU.d and LU.d1, one a part
     - 0 markers, 20 to 40 min
     - 0 markers, 21 to 41 min
   * - extra part 5
     - the metal and via rules of the extra set (M1.c to M5.d, V1.b1 to
       V4.c1) and the fill rules
     - 0 markers on 93 rules, 36 min
     - 0 markers on 93 rules, 34 min
   * - extra part 0
     - 181 rules of the well, implant and passivation sets (NW.a to LBE.f)
     - 0 markers, 2 h 13 min
     - 0 markers, 2 h 10 min
   * - extra part 4
     - latch-up LU.c and LU.c1
     - 0 markers, 4 h 8 min
     - 0 markers, 4 h 1 min

No rule of the extra set found a marker on either layout, so there was
nothing to list for release 1.0 or to mend in release 1.1's ECO. The two
latch-up rules of part 4 set the run time: about 4 hours 15 minutes a
layout. Release 1.1 had no extra-rule run of its own, because the run did
not fit into the same session as its ECO; its ECO adds cells in the core
rows and wires, where these parts found nothing on release 1.0, and the
main rules pass on it in every sign-off.
