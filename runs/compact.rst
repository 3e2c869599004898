Release 3.0: the compact derivative in a rectangle
==================================================

Release 3.0 is release 2.3's netlist laid out anew in a rectangle sized from
64% utilisation, with the map port on the north edge ("Hekla-ERC
specification", section "Release 3.0: the compact derivative"). The netlist
is the one that ``make snapshot_error_synth`` writes, release 2.3's RTL
through release 2.2's gated synthesis, and no RTL change was needed.
``make compact`` builds the layout in ``build/compact`` from that netlist by
the grade's stages with release 2.2's gating, its own floorplan and clock
tree scripts (``flow/compact_floorplan.tcl``, ``flow/compact_cts.tcl``) and
a spare plan made from its own placement. The figures below come from that
build at f1e58dc on 8 threads, from sign-off of ``hekla_erc-compact`` on it
and from ``make compact_checks``. A build on 4 threads gave the same DEF.

Outline
-------

The numerator is the floorplan stage's: every cell of the netlist with each
flip-flop counted as its scan twin, and the six macros.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, flip-flops as scan twins
     - 665,642 um2
   * - six macros, 784.48 x 191.34 um each
     - 900,614 um2
   * - core at 64%
     - 2,447,275 um2
   * - core width, two macros, two 10 um halos and the 180 um corridor, on
       the site grid
     - 1768.80 um
   * - core height, rounded up to 367 rows of 3.78 um
     - 1387.26 um
   * - core, utilisation
     - 2,453,785 um2, 63.83%
   * - die, with margins of 10.08 and 11.34 um
     - 1788.96 x 1409.94 um, 2,522,326 um2

The die is 18.6% below the L's 3,096,827 um2 and 17,674 um2 under the
locked 2,540,000 um2.

Arrangements at global route
----------------------------

Two arrangements were placed, given the release's clock tree, gating
latency, scan chains and spares, and routed globally on the same outline
(``make compact_groute``, ``make compact_stack_groute``; the second uses
``flow/compact_stack.tcl``). In the pairs arrangement the two map pairs
stand side by side on the north edge with the corridor between them and the
edge-list pair under the east map pair. In the stack arrangement the four
map macros stand one above the other in the northwest with the corridor east
of them, and the edge-list pair stands in the northeast. Both keep the south
edge free of macros, and both put the map pins at 2.4 um over the same
corridor. The worst slack by class is on the global route's parasitics with
propagated clocks (``build/compact*/groute/classes.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - pairs
     - stack
   * - overflow of the first routes
     - 3,175 tracks on 2,171 edges
     - 14,001 tracks on 11,092 edges
   * - overflow at the end of global route
     - 0
     - 0
   * - wire length
     - 2,763,877 um
     - 3,083,349 um (+11.6%)
   * - setup, SRAM read
     - +0.568 ns
     - +0.348 ns
   * - setup, map window to matcher
     - +2.286 ns
     - -1.188 ns, 9 endpoints
   * - setup, matcher
     - +0.664 ns
     - +0.464 ns
   * - setup, fitter lanes
     - +0.544 ns
     - +0.522 ns
   * - setup, inputs and outputs
     - +0.536 and +1.424 ns
     - +0.373 and +1.386 ns
   * - worst hold
     - -0.004 ns at ``map_data[31]``
     - -0.045 ns at a port, -0.007 ns inside
   * - worst setup
     - +0.54 ns
     - -1.19 ns

.. image:: ../doc/images/compact_congestion.png
   :width: 320

.. image:: ../doc/images/compact_stack_congestion.png
   :width: 320

The pictures show the routing congestion of pairs (left) and stack (right)
over their clock-built placement, from the open router's own global route
(``make image_compact_congestion``). The stack sends both map channels into
one stretch of the corridor, which turns red where they meet it, and carries
every net from the lower map pair round the edge-list pair. The pairs spread
the map channels over the corridor's two sides, and the matcher sits
directly below. The pairs were kept, for the wire, the map-to-matcher paths
and the first routes' overflow. The stack remains a run record, and ``make
signoff`` builds only the pairs. The pairs' only hold miss at global route
is at a port, and the routed stages' repair mends it.

Layout
------

Placed timing with ideal clocks was -0.31 ns (gate clock pins at -0.6 ns),
+0.43 ns after the tree and its repair, and +0.54 ns on the global route.
The global route ended with no overflow, against 3 gcell edges in release
2.2, so none lies at a channel's mouth or in the corridor. Detailed routing
ended with 0 markers of the router and 0 antenna violations, against the
L's 138 notch markers, which lay between the map pins and the notch's
obstruction and have no counterpart here.

The tree builder took the registers from a root at the die's centre. The
SRAM branch took one delay buffer ahead of each map pair and two ahead of
the edge-list pair, and the final layout's clock report gives a lead of
0.928 to 0.989 ns at the slow corner. Hold repair added 128 buffers, 0.16%
of the cell area. The seven ``clk`` chains hold 912 or 913 flip-flops and
chain 7 the 233 ``pclk`` ones. The spare plan gave 50 clusters, 9 in the
macro channels, with every cell within 138.6 um of a centre.

.. image:: ../doc/images/compact.png
   :width: 640

The routed layout (``make image_compact``) shows the map pins over the
corridor at the top, the pixel pins on the west edge, the result pins on the
east edge below the edge-list pair and the south pins at the centre.

Before and after
----------------

Release 2.3's figures are those of its sign-off, and release 3.0's those of
sign-off of ``hekla_erc-compact`` on the build at f1e58dc.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
     - release 3.0
   * - setup, func, slow corner
     - +0.532 ns
     - +0.485 ns
   * - hold, fast corner
     - +0.050 ns
     - +0.064 ns
   * - setup, shift, slow corner
     - +6.011 ns
     - +5.960 ns
   * - power on the workload
     - 65.862 mW
     - 65.920 mW
   * - cell area
     - 738,147 um2
     - 735,042 um2
   * - signal wire, sign-off's count
     - 2,197,863 um
     - 1,994,245 um (-9.3%)
   * - wire capacitance, slow corner
     - 406.8 pF
     - 368.8 pF
   * - mean ``clk`` insertion, slow corner
     - 2.094 ns
     - 1.933 ns
   * - die
     - 3,096,827 um2 (L)
     - 2,522,326 um2
   * - utilisation, project's count at the scan stage
     - 52.0%
     - 63.83%
   * - utilisation, sign-off's count after layout
     - 40.54% of the L's bounding box
     - 66.66%
   * - global-route overflow
     - 3 gcell edges
     - 0
   * - router's markers
     - 138 at the notch
     - 0
   * - static drop
     - 0.053%
     - 0.068%

Power by class, from ``scripts/power_by_unit.py`` on both sign-off runs'
instance tables:

.. list-table::
   :header-rows: 1

   * - class
     - release 2.3 (mW)
     - release 3.0 (mW)
     - change (mW)
   * - flip-flops
     - 24.988
     - 25.164
     - +0.175
   * - clock gates and tree
     - 12.209
     - 12.776
     - +0.567
   * - SRAMs
     - 21.028
     - 21.028
     - 0.000
   * - other logic
     - 7.637
     - 6.953
     - -0.684
   * - total
     - 65.862
     - 65.920
     - +0.058

.. list-table::
   :header-rows: 1

   * - unit, with its share of tree and logic
     - release 2.3 (mW)
     - release 3.0 (mW)
     - change (mW)
   * - map store
     - 20.516
     - 20.259
     - -0.257
   * - matcher
     - 8.458
     - 8.338
     - -0.120
   * - edge list
     - 7.737
     - 7.852
     - +0.115
   * - edge writer
     - 6.174
     - 6.327
     - +0.153
   * - fitter lanes 0, 1 and 2
     - 10.333
     - 10.402
     - +0.069
   * - accumulator
     - 3.398
     - 3.439
     - +0.041
   * - pixel input and crossing detector
     - 4.481
     - 4.496
     - +0.015
   * - counters, map input, solver, result port, sequencer
     - 3.995
     - 4.049
     - +0.054
   * - APB registers, configuration crossing, resets, ports
     - 0.769
     - 0.758
     - -0.011

The shorter wires take 0.684 mW off the logic, mostly in the map store
(-0.359 mW) and the matcher (-0.231 mW). The tree costs 0.567 mW more. It has
1,441 buffers against 1,403 for the same 6,621 sinks, and the branches of
the edge list (+0.129 mW), the edge writer (+0.118 mW) and the accumulator
(+0.096 mW) gain most. The tree's nets are shorter (155.5 mm of clock wire
against 164.9 mm in the routed DEFs), but the builder used 427 sg13g2_buf_8
against 342 and fewer of the smaller buffers (514 sg13g2_buf_4 against 552,
500 sg13g2_buf_2 against 509), and the larger buffers' internal power
outweighs the shorter wire. Why it sized up on this placement was not
traced. Power did not fall as the plan expected, and stays 3.1 mW
under the goal.

Hand-off
--------

``make compact_handoff`` wrote the views in ``build/handoff_compact``. The
LEF gives the 1788.96 x 1409.94 um outline and 307 signal pins (69 west,
103 south, 66 east, 69 north). The four model checks found no figure more
than 10 ps from the block's own timing (7.8 ps at most). ``make
compact_models`` compared the six models port by port with release 2.3's
(``build/compact/reports/models_*.txt``). All 307 ports and 433 arcs are in
both. The largest differences at the slow corner in func are these.

.. list-table::
   :header-rows: 1

   * - interface
     - largest change
     - port
   * - ``pix_*``
     - setup +0.281 ns
     - ``pix_data[8]``
   * - ``map_*``
     - setup +0.603 ns, clock to output +0.524 ns
     - ``map_pass[1]``, ``map_ready``
   * - ``res_*``
     - clock to output -0.225 ns
     - ``res_data[39]``
   * - ``apb_*``
     - setup -0.698 ns, clock to output -0.683 ns
     - ``apb_paddr[3]``, ``apb_pready``
   * - ``scan_*``
     - clock to output -0.492 ns
     - ``scan_out[6]``

The map inputs and ``map_ready`` are later because the map port's registers
now stand in the corridor below the north edge rather than at the notch's
corner, and ``map_ready`` drives 13 fF of wire to its pin where release 2.3
drove 2.5 fF. Every port stays within its budget in sign-off.

Sign-off and checks
-------------------

Sign-off of ``hekla_erc-compact`` passed 29 checks and failed only the
record, for want of its row in ``runs/signoff.csv``. The clean ``make
signoff SIGNOFF_FLAGS=--record`` from a checkout of f1e58dc with an empty
``build/`` on 8 threads then built all eight layouts, each equal in DEF to
the one built before, gave ``SIGNOFF PASS`` for every one (29 checks for
``hekla_erc-compact``) and passed every project check, with exit status 0
in 234 minutes against 187 for release 2.3's seven layouts (design review
row H7). In it release 3.0's layout stages took 5 minutes, its sign-off
16 minutes (952 s) and its checks 262 s. The extra DRC shared the cores for
the run's first 100 minutes. Its row went into ``runs/signoff.csv`` at
edcc688, and ``signoff run --release`` on ``hekla_erc-compact`` then passed
with 30 checks and nothing open::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hekla_erc-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every goal passed, with ``die_area_um2`` at 2,522,326. ``make
compact_checks`` passed in 234 s on the build, and in 262 s in the clean
run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 8 chains shift their length, 6,621 flip-flops, 50 spare flip-flops
       apart; the shift fails with one gate's ``SCE`` tied low
   * - four-state reset
     - passes on release 2.3's RTL and the final netlist
   * - TopMetal2 spacing, current density
     - no violation, every segment within its limit
   * - utilisation
     - 63.83%, band 63.4 to 66%
   * - clock report
     - lead 0.928 to 0.989 ns, hold buffers 0.16%, gated nets' fanout at
       most 5 and slew at most 0.105 ns
   * - spare spacing
     - 500 spare cells in 50 clusters, all 36,898 cells within 150 um of a
       complete cluster; the spacing, scan and equivalence probes fail with
       a cluster or a spare flip-flop left out
   * - kept sets
     - no kept register behind a gate, the 604 gates equal release 2.3's;
       the probe fails with ``res_valid`` moved behind a gate
   * - floorplan
     - rectangle, six macros R0 or MX, every pin on its edge, the 69 map
       pins' edges 8.46 and 7.66 um inside the corridor's ends; the probe fails
       with a map pin over a macro and a macro turned R90
   * - port distances
     - the registers at the ``res_*`` pins within 100.0 um of them, each
       chain's last flip-flop within 294.2 um of its ``scan_out`` pin; the
       probe fails at 50 and 100 um
   * - equivalence
     - the layout netlist equals release 2.3's synthesis, and that equals
       release 2.3's RTL, with the spares set aside
   * - testbench
     - release 2.3's twelve runs pass on its RTL and on the final netlist

Attempts
--------

Each arrangement was built once, and the pairs went through detailed
routing and sign-off without a change. The first build of the stack
stopped before its floorplan, because two runs of make wrote the shared
stamp of release 2.2's kept sets at the same time. It passed when run
again alone. Runs of make that share a build folder must not start side by
side. A later call that named 4 threads rebuilt the layout, since the thread
count is part of every stage's sum, and wrote the same DEF as the build on
8 threads.

Unchecked and weak
------------------

- Power rose by 0.058 mW where the plan expected a fall. The tree's extra
  0.567 mW outweighs the 0.684 mW that the shorter wires save.
- Sign-off counts 66.66% utilisation after layout, over the band's top.
  The band applies to the project's count at the scan stage (63.83%), as in
  every release; the layout adds 69,400 um2 of tree, repair buffers, spares
  and ties.
- The congestion pictures come from the open router's own global route,
  not the router's. For the stack it ended with congestion that the router
  had cleared.
- Chain 6 ends 294.2 um from its pin, close to the 300 um that the port
  distance check allows. The check was added after the commit of the clean
  run and was run on the same layout.
- The sequencer landed south of the edge-list pair (around x 1028, y 257 um)
  rather than in the hub. Timing is met, and it was left where placement
  put it.
- The timing models differ from release 2.3's by up to 0.7 ns at the APB
  and map ports, as the pins moved. The chip must take release 3.0's models.
- Density rules were not checked, as in every release.
- The mutant ``u_edge_list.ren[0]`` held at 1 survives, as for releases 2.1
  to 2.3, and is listed as pending.
