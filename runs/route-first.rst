First routing of the full RTL
=============================

This run took the three-lane RTL from placement through the clock tree,
routing, the repair of the routed design and the GDS, and then through the
whole sign-off. The stages are ``make cts``, ``route``, ``eco`` and
``final``; ``make signoff`` runs them and the sign-off. Timing in the flow is
from the router's extraction with both corners loaded (slow 1.08 V 125 C,
fast 1.32 V -40 C). Figures marked as sign-off come from its own extraction,
which reads the slow corner with 12% more and the fast corner with 12% less
capacitance.

.. image:: ../doc/images/routed.png
   :width: 480

Clock tree
----------

``clk`` enters on the south edge and is buffered once on its way up to a root
buffer 15 um inside the inner corner of the core. The register tree is built
below the root with a fanout of at most 8 and a skew bound of 0.15 ns, and
without copies of the clock gates. The six SRAM clock pins are taken off the
tree and hung on a branch of their own, built by the script: a splitter in
the corridor feeds a buffer in each map channel, and a relay at the mouth of
the edge-list channel feeds the buffer of that pair. Each channel buffer gets
delay buffers ahead of it until its SRAMs come within 0.1 ns of the aimed
lead, and then the size that brings them nearest.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - after the tree (estimate)
     - final layout (extracted)
   * - ``clk`` insertion, mean over 6,174 registers
     - 2.019 ns
     - 1.822 ns
   * - ``clk`` spread of register arrivals
     - 0.091 ns
     - 0.269 ns
   * - ``pclk`` insertion, mean over 211 registers
     - 0.544 ns
     - 0.515 ns
   * - edge-list SRAMs ahead of the mean
     - 0.747 ns
     - 0.725 ns
   * - map buffer 0 SRAMs ahead of the mean
     - 0.753 ns
     - 0.629 ns
   * - map buffer 1 SRAMs ahead of the mean
     - 0.753 ns
     - 0.745 ns
   * - hold buffers, share of cell area
     - 151, 0.19%
     - 247, 0.32%

The placement estimate puts the registers further behind the SRAMs than
extraction does (by 0.02 to 0.12 ns), so the branch aims at a lead of
0.75 ns. Aimed at 0.70 ns, the first layout came out at 0.61 to 0.71 ns.
Sign-off reads a mean ``clk`` arrival of SIGNOFF_LATENCY ns and a skew of
SIGNOFF_SKEW ns.

``scripts/clock_report.tcl`` gives these figures and fails when an SRAM is
outside 0.6 to 0.8 ns or hold buffers take 8% of the cell area. On the
placed design, whose clock is still one net, it fails with six faults, as it
should.

Extraction needs the cut resistances of the technology LEF set in the
database and the result handed to the timer. Without the first the vias cost
nothing, and without the second the first report read the clock at 1.11 ns.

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
     - +1.82
     - +0.07
     - +0.05
   * - detailed route (extracted)
     - +1.80
     - -0.01
     - -0.04
   * - repair of the routed design
     - +1.80
     - +0.09
     - +0.05

Setup repair after the tree found nothing to mend, and hold repair with a
margin of 0.05 ns added 151 buffers, nearly all at ``A_DIN`` of the SRAMs.
The routed repair (three rounds of ``eco``) added the rest and keeps 20% of
the capacitance limit and 15% of the slew limit in hand, to cover sign-off's
12% on capacitance.

Routing
-------

With the usual global-route cuts (0.65 on Metal2, 0.5 on Metal3, 0.15
above) 654 gcell edges overflowed by 2,131 tracks, nearly all at the east
mouth of the lower map channel and in the strip between the map macros and
the west edge of the die. Both carry the 128 write-data nets that each bank
shares between the two map buffers and the read captures of both buffers,
which can only pass round the ends of the macros. Smaller cuts left 990
tracks (0.5 and 0.25) and 289 tracks (0.3 and 0.1), so global routing now
gets every track, and ends with 3 tracks over on one edge. Detailed routing
took 75 s and closed with no marker of its own but 138 between the map pins
and the notch, which the router counts as an obstruction. Sign-off's checker
finds none there.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global-route overflow, usual cuts and final
     - 2,131 and 3 tracks
   * - wire length (sign-off)
     - SIGNOFF_WIRE um
   * - antenna diodes after global route, after detailed route
     - 20, 13 (and 126 jumpers)
   * - antenna violations after detailed route
     - 0
   * - router markers, sign-off routing markers
     - 138 (notch), 0

Stage times on 8 threads: clock tree 16 s, route 88 s, routed repair 19 s,
final 2 s, GDS 85 s.

Sign-off
--------

SIGNOFF_RESULT

Before and after the routed repair
----------------------------------

Sign-off's timing and electrical checks on the first layout and on the final
one:

.. list-table::
   :header-rows: 1

   * - check
     - first layout
     - final layout
   * - hold, fast corner
     - -0.026 ns, 21 endpoints at ``A_DIN``
     - SIGNOFF_HOLD
   * - capacitance, slow corner
     - 6 pins over 300 fF (``u_map_store.din[83]`` 361.5 fF)
     - none
   * - slew, slow corner
     - 2 pins over 2.507 ns
     - none
   * - output setup, shift mode
     - -2.202 ns, ``presetn`` to ``apb_pready``
     - -2.210 ns, the same path

Not checked
-----------

The map channels' overflow is met by giving global routing every track,
not by a change of the floorplan. The SRAM lead of map buffer 0 is the
nearest to its bound.
