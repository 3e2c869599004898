Runs
====

One row a run that decided something. Slack is the worst of the functional
mode at the slow corner for setup and at the fast corner for hold, in ns;
placement rows use ideal clocks and estimated wires, routed rows extracted
parasitics. Overflow is global-route overflow in tracks, DRC the KLayout
deck's markers (main rules), area the standard-cell area after the stage.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first placement, RTL revision A, four lanes
     - placement
     - 0 (+0.976)
     - 0
     - -0.70 (ideal clocks)
     - not run
     - not run
     - not recorded
     - ``placement-first.rst``
   * - first placement, RTL revision B, four lanes
     - placement
     - 0 (+0.862)
     - 0
     - -0.70 (ideal clocks)
     - not run
     - not run
     - 750,697
     - ``placement-first.rst``
   * - lane count sizing, three to six lanes
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 569,905 (three lanes)
     - ``sizing.rst``
   * - layout A, three lanes
     - whole sign-off, drc extra rules stopped
     - 0 (shift: -2.210)
     - 0 (shift: -2.210)
     - -0.026 before repair
     - 2,131 with the usual cuts, 0 after
     - 776 (NW.b1)
     - not recorded
     - ``route-first.rst``
   * - layout B, three lanes, frozen RTL
     - whole sign-off, SIGNOFF PASS
     - 0 (+1.052)
     - 0
     - +0.018
     - 0
     - 0
     - 714,500
     - ``route-first.rst``, ``signoff-frozen.rst``
   * - kit update ECO on layout B, first
     - whole sign-off with --record, 29 checks pass, frozen open (tool)
     - 0 (+0.958)
     - 0
     - +0.001
     - not run
     - 0
     - 749,500
     - ``eco-kit-update.rst``, ``signoff-frozen.rst``
   * - kit update ECO, sign-off's corner RC in the repair
     - whole sign-off, SIGNOFF PASS (31 checks), frozen passes
     - 0 (+0.685)
     - 0
     - +0.046
     - 13 edges over the adjusted capacity after the incremental route, all with free tracks (GRT-9010)
     - 0
     - 742,841
     - ``eco-kit-update.rst``
   * - release, frozen layout rebuilt from a clean checkout
     - whole sign-off --release, SIGNOFF PASS
     - 0 (+1.052)
     - 0
     - +0.018
     - 0
     - 0
     - 714,502
     - ``signoff-release.rst``
   * - release, kit update ECO
     - whole sign-off --release, SIGNOFF PASS
     - 0 (+0.685)
     - 0
     - +0.046
     - as above
     - 0
     - 742,841
     - ``signoff-release.rst``
   * - release 1.1 ECO, first layouts
     - whole sign-off twice: parasitics, frozen and power failed on unescaped
       names, then clock slew at one leaf (171.6 ps)
     - 0 (+0.687)
     - 0
     - +0.050
     - not run
     - 0
     - 763,830
     - ``min-edges-eco.rst``
   * - release 1.1 ECO, clean ``make signoff`` of all three layouts
     - whole sign-off --record, SIGNOFF PASS (30 checks)
     - 0 (+0.685)
     - 0
     - +0.039
     - not run
     - 0
     - 763,861
     - ``min-edges-eco.rst``
   * - release 1.1 ECO, release run
     - whole sign-off --release, SIGNOFF PASS (31 checks)
     - 0 (+0.685)
     - 0
     - +0.039
     - not run
     - 0
     - 763,861
     - ``min-edges-eco.rst``
   * - kit's extra DRC rules on the frozen and release 1.0 GDS
     - drc alone with the extra rules, PASS on both
     - not timed
     - not timed
     - not timed
     - not run
     - 0 (main and extra rules)
     - unchanged
     - ``drc-extra.rst``
   * - flow's timing against sign-off's on release 1.1's layout
     - router's timer beside sign-off's slack table, slow and fast
     - +1.025 flow, +1.026 sign-off (was +0.953 and +0.447 on
       ``scan_out[6]``)
     - 0
     - +0.039 both
     - not run
     - unchanged
     - 763,861
     - ``timing-correlation.rst``
   * - 140 MHz grade, placement
     - placement at 7.142 ns, ideal clocks
     - -0.313 (SRAM reads before the lead), -0.038 register
     - not recorded
     - -0.692 (SRAM inputs, ideal clocks)
     - not run
     - not run
     - 700,006 with scan flip-flops at the floorplan
     - ``grade-140.rst``
   * - 140 MHz grade, first routed layout
     - whole sign-off: every check but record (no row yet)
     - 0 (+0.231)
     - 0
     - +0.036
     - 15 tracks, as in every full route
     - 0
     - 761,491
     - ``grade-140.rst``
   * - 140 MHz grade, clean ``make signoff`` of all four layouts
     - whole sign-off --record, SIGNOFF PASS (30 checks)
     - 0 (+0.231)
     - 0
     - +0.036
     - 15 tracks
     - 0
     - 761,491
     - ``grade-140.rst``
   * - 140 MHz grade, release run
     - whole sign-off --release, SIGNOFF PASS (31 checks)
     - 0 (+0.231)
     - 0
     - +0.036
     - 15 tracks
     - 0
     - 761,491
     - ``grade-140.rst``
   * - kit's extra DRC rules on the release 1.1 GDS
     - drc alone with the extra rules, PASS
     - not timed
     - not timed
     - not timed
     - not run
     - 0 (main and extra rules)
     - unchanged
     - ``drc-extra.rst``
   * - release 2.1 ECO, repair with the grade's margins
     - ECO repair, stopped at 854 hold buffers
     - not timed
     - not timed
     - +0.036 before repair
     - not run
     - not run
     - not recorded
     - ``map-fix-eco.rst``
   * - release 2.1 ECO, repair of misses only
     - whole sign-off: parasitics (bare flop names) and port buffers failed
     - 0 (+0.186)
     - 0
     - +0.036
     - not recorded
     - not run (GDS rewritten during the run)
     - not recorded
     - ``map-fix-eco.rst``
   * - release 2.1 ECO at 2a82d39
     - whole sign-off: every check but record (no row yet)
     - 0 (+0.194)
     - 0
     - +0.036
     - not recorded
     - 0
     - 770,915
     - ``map-fix-eco.rst``
   * - kit's extra DRC rules on the release 2.0 GDS
     - drc alone with the extra rules, PASS
     - not timed
     - not timed
     - not timed
     - not run
     - 0 (main and extra rules)
     - unchanged
     - ``drc-extra.rst``
   * - release 2.1, clean ``make signoff`` of all five layouts
     - whole sign-off --record, SIGNOFF PASS (30 checks)
     - 0 (+0.194)
     - 0
     - +0.036
     - not recorded
     - 0
     - 770,915
     - ``map-fix-eco.rst``
   * - release 2.1, release run
     - whole sign-off --release, SIGNOFF PASS (31 checks)
     - 0 (+0.194)
     - 0
     - +0.036
     - not recorded
     - 0
     - 770,915
     - ``map-fix-eco.rst``
   * - kit's extra DRC rules on the release 2.1 GDS
     - drc alone with the extra rules, PASS
     - not timed
     - not timed
     - not timed
     - not run
     - 0 (main and extra rules)
     - unchanged
     - ``drc-extra.rst``
   * - release 2.2, gated synthesis and new layout, sign-off before the record
     - whole sign-off, 30 passed, record failed for want of rows
     - 0 (+0.532)
     - 0
     - +0.050
     - 3 edges at global route
     - 0 (router's own count 138 at the notch)
     - 738,147
     - ``low-power.rst``
   * - release 2.2, clean ``make signoff`` of all six layouts
     - whole sign-off --record, SIGNOFF PASS (30 checks)
     - 0 (+0.532)
     - 0
     - +0.050
     - not recorded
     - 0
     - 738,147
     - ``low-power.rst``
   * - release 2.2, release run
     - whole sign-off --release, SIGNOFF PASS (31 checks)
     - 0 (+0.532)
     - 0
     - +0.050
     - not recorded
     - 0
     - 738,147
     - ``low-power.rst``
   * - kit's extra DRC rules on the release 2.2 GDS
     - drc alone with the extra rules, PASS
     - not timed
     - not timed
     - not timed
     - not run
     - 0 (main and extra rules)
     - unchanged
     - ``drc-extra.rst``
   * - release 2.3, metal-only ECO on release 2.2
     - whole sign-off, SIGNOFF PASS in the clean run at 9041707 (30 checks)
       and at release (31 checks)
     - 0 (+0.532)
     - 0
     - +0.050
     - not recorded
     - 0 (router's own count 138 at the notch)
     - 738,147
     - ``snapshot-error-eco.rst``
   * - release 3.0, new layout in a rectangle, sign-off before the record
     - whole sign-off, 29 passed, record failed for want of rows
     - 0 (+0.485)
     - 0
     - +0.064
     - 0 at global route
     - 0 (router's own count 0)
     - 735,042
     - ``compact.rst``
   * - release 3.0, global route of the stacked arrangement
     - global route only
     - -1.19, 9 endpoints failing from the map store into the matcher
     - not recorded
     - -0.045 at a port, before the routed repair
     - 0 at the end, 14,001 tracks on the first routes
     - not run
     - not recorded
     - ``compact.rst``
   * - release 4.0, release 2.3's netlist as a stand-in on 1024 x 64
       macros, pairs
     - layout to GDS, no sign-off
     - 0 (+1.13 after the ECO stage)
     - 0
     - +0.06
     - 0 at the end of global route
     - not run (router's own count 0)
     - not recorded
     - ``tile128.rst``
   * - release 4.0, long tiles on 1024 x 64 macros in a taller rectangle
     - whole sign-off --record, SIGNOFF PASS (29 checks, record not
       applicable as the run wrote the rows), at release (30 checks,
       nothing open) and in the clean ``make signoff`` at cea2932 (29
       checks, equal in DEF)
     - 0 (+1.187)
     - 0
     - +0.050
     - 0 at global route, 2,663 tracks on the first routes
     - 0 (router's own count 0)
     - 745,020
     - ``tile128.rst``
   * - release 4.0, global route of the alt arrangement
     - global route only
     - 0 (+0.851)
     - 0
     - -0.045 at a port (43 endpoints), before the routed repair
     - 0 at the end, 2,338 tracks on the first routes
     - not run
     - 745,174
     - ``tile128.rst``
