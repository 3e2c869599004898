First routing of the full RTL
=============================

This run took the three-lane RTL from placement through the clock tree,
routing, the repair of the routed design and the GDS, and then through
sign-off. The stages are ``make cts``, ``route``, ``eco`` and ``final``, and
``make signoff`` runs them and the sign-off. Two layouts were signed off.
Layout A had the map pairs back to back 1.44 um apart, and layout B, the
final one, has them 5.22 um apart (see Sign-off). Figures are of layout B
unless a table says otherwise.

Timing in the flow comes from the router's extraction with both corners
loaded (slow 1.08 V 125 C, fast 1.32 V -40 C). Sign-off extracts again and
reads the slow corner with 12% more capacitance and the fast corner with
12% less.

.. image:: ../doc/images/routed.png
   :width: 480

Clock tree
----------

``clk`` enters on the south edge and is buffered once on its way up to a root
buffer 15 um inside the inner corner of the core. The register tree is built
below the root with a fanout of at most 8 and a skew bound of 0.15 ns, and
without copies of the clock gates. The six SRAM clock pins are taken off the
tree and hung on a branch of their own: a splitter in the corridor feeds a
buffer in each map channel, and a relay at the mouth of the edge-list channel
feeds the buffer of that pair. Each channel buffer gets delay buffers ahead
of it until its SRAMs come within 0.1 ns of the aimed lead, and then the size
that brings them nearest. ``pclk`` has a tree of its own (31 buffers, two
levels).

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - after the tree (estimate)
     - final layout (extracted)
   * - ``clk`` insertion, mean over 6,174 registers
     - 2.184 ns
     - 1.986 ns
   * - ``clk`` spread of register arrivals
     - 0.090 ns
     - 0.360 ns
   * - ``pclk`` insertion, mean over 211 registers
     - 0.446 ns
     - 0.413 ns
   * - edge-list SRAMs ahead of the mean
     - 0.735 ns
     - 0.714 ns
   * - map buffer 0 SRAMs ahead of the mean
     - 0.746 ns
     - 0.628 ns
   * - map buffer 1 SRAMs ahead of the mean
     - 0.750 ns
     - 0.646 ns
   * - hold buffers, share of cell area
     - 225, 0.33%
     - 309, 0.43%

Sign-off reads a ``clk`` latency of 2.052 ns, a skew of 0.376 ns, a port
skew of 0.250 ns and a clock slew of 67 ps, and passes its clock check.

The placement estimate puts the registers further behind the SRAMs than
extraction does (by 0.02 to 0.12 ns), so the branch aims at a lead of
0.75 ns. Aimed at 0.70 ns, the first layout came out at 0.61 to 0.71 ns.
The branch's nets stay typed as signals: typed as clocks they were
estimated the same but extracted 0.2 ns faster, and the map SRAMs fell to
0.52 ns. They are dont_touch, since the first routed repair buffered one of
them and made the map buffer 1 SRAMs 0.25 ns late.

``scripts/clock_report.tcl`` gives these figures and fails when an SRAM is
outside 0.6 to 0.8 ns or hold buffers take 8% of the cell area. On the
placed design, whose clock is still one net, it fails with six faults, as it
should. Its extraction needs the cut resistances of the technology LEF set
in the database and the result read back by the timer. Without the second,
the first report read the clock at 1.11 ns.

Timing by stage
---------------

Worst slack of the functional mode in ns, from the flow's own reports.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow
     - hold, slow
     - hold, fast
   * - clock tree, repaired (estimate)
     - +1.46
     - +0.11
     - +0.05
   * - detailed route (extracted)
     - +1.43
     - 0.00
     - -0.05
   * - repair of the routed design
     - +1.05
     - +0.08
     - +0.05
   * - sign-off
     - +1.052
     - +0.137
     - +0.018

Setup repair after the tree found nothing to mend, and hold repair with a
margin of 0.05 ns added 225 buffers, nearly all at ``A_DIN`` of the SRAMs.
The routed repair (three rounds) added 84 hold buffers and 165 buffers for
load. It works to a load limit of 250 fF and a slew limit of 2.2 ns, so
that sign-off's 12% on capacitance stays under the cells' 300 fF and
2.507 ns. This costs 0.38 ns of setup. The shift mode meets setup by
7.203 ns and hold by 0.018 ns.

Routing
-------

With the usual global-route cuts (0.65 on Metal2, 0.5 on Metal3, 0.15
above) layout A overflowed on 654 gcell edges by 2,131 tracks, nearly all at
the east mouth of the lower map channel and in the strip between the map
macros and the west edge of the die. Both carry the 128 write-data nets that
each bank shares between the two map buffers and the read captures of both
buffers, which can only pass round the ends of the macros. Smaller cuts left
990 tracks (0.5 and 0.25) and 289 tracks (0.3 and 0.1), so global routing
now gets every track. Layout B then routes globally with no overflow.

Detailed routing closes with no marker of its own but 138 between the map
pins and the notch of the die, which the router counts as an obstruction.
Sign-off's checker finds no marker at all.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global-route overflow, usual cuts (layout A) and final
     - 2,131 and 0 tracks
   * - wire length and vias (sign-off)
     - 2,245,004 um, 316,911
   * - antenna diodes after global route, after detailed route
     - 18, 13 (and 125 jumpers)
   * - antenna violations after detailed route, at sign-off
     - 0, 0
   * - router markers, sign-off routing markers
     - 138 (notch), 0

Stage times on 8 threads: clock tree 14 s, route 73 s, routed repair 22 s,
final 1 s, GDS 65 s.

Sign-off
--------

The whole sign-off of layout B (``make signoff``, 29 minutes with the extra
drc rules left out as the configuration sets) passed 29 checks and failed
one::

    PASS  slack        39 of 39 items passed, 386 s
    PASS  clocks       16 of 16 items passed, 713 s
    PASS  routing      6 of 6 items passed, 856 s
    PASS  lvs          10 of 10 items passed, 1546 s
    PASS  drc          3 of 3 items passed, 1740 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hekla_erc: run once with --record, and commit it
    SIGNOFF FAIL hekla_erc (not signed off): 29 passed; failed: record

``record`` has no baseline yet, and stands in the pending list until a run
with ``--record`` is committed. Power is 60.8 mW on the workload and the
static drop 0.05%. The project's own checks (scan shift of all eight
chains, four-state reset, TopMetal2 spacing, current density and
utilisation) passed after it.

The whole sign-off of layout A ran for 95 minutes and was stopped in the
extra rules of drc, which had not ended after 82 minutes. All checks but
two had passed. ``slack`` missed in shift mode only, by -2.210 ns from
``presetn`` to ``apb_pready`` (a bound of 8.695 ns against an output delay
of 9.0 ns), which the shift constraints have since mended. ``drc`` found
776 markers of rule NW.b1 between the back-to-back map pairs::

    5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um
    polygon: (793.78,1574.82;793.78,1576.26;794.56,1576.26;794.56,1574.82)

Each SRAM's n-well reaches its edge, so the floorplan now leaves at least
1.8 um between the pairs, which the row grid makes 5.22 um.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - check
     - layout A, first route
     - layout B, final
   * - hold, fast corner
     - -0.026 ns, 21 endpoints at ``A_DIN``
     - +0.018 ns
   * - capacitance, slow corner
     - 6 pins over 300 fF (``u_map_store.din[83]`` 361.5 fF)
     - none
   * - slew, slow corner
     - 2 pins over 2.507 ns
     - none
   * - drc, NW.b1
     - 776 markers
     - none

Not checked
-----------

The kit's extra drc rules were not run on layout B, and did not finish on
layout A. The SRAM lead is sized on the placement estimate and only checked
after routing, and the map buffer 0 SRAMs lead by 0.628 ns, the nearest to
the bound of 0.6 ns.
