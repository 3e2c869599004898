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
split into parts that each run on one core.

.. list-table::
   :header-rows: 1

   * - part of the deck
     - rules
     - frozen
     - release 1.0
   * - main rules (front end, back end, wells)
     - as in every sign-off
     - 0 markers, after 49 to 58 min
     - 0 markers, after 47 to 59 min
   * - extra parts 1, 2, 3
     - latch-up LU.a, LU.d and LU.d1, one a part
     - 0 markers, after 20 to 40 min
     - 0 markers, after 20 to 41 min
   * - extra part 5
     - the metal and via rules of the extra set (M1.c to M5.d, V1.b1 to
       V4.c1) and the fill rules
     - 0 markers on 93 rules, after 36 min
     - 0 markers on 93 rules, after 34 min
   * - extra part 0
     - 181 rules of the well, implant and passivation sets (NW.a to LBE.f)
     - 194 rule reports up to LBE.f, every one with 0 errors, and the part
       still running after 3 h 50 min
     - the same
   * - extra part 4
     - latch-up LU.c and LU.c1
     - no report, still running after 3 h 50 min
     - the same

No marker of any rule was found on either layout. The check is not
complete: parts 0 and 4 had not ended when this record was written, so the
latch-up rules LU.c and LU.c1, and whatever part 0 reports after LBE.f, are
unchecked on both layouts. These runs end with the session, and the extra
rules stay an open item of both releases. Release 1.1 did not get a run of
its own: its ECO changes placement and wires only in the core rows, where
parts 1, 2, 3 and 5 found nothing on release 1.0.
