Kit update as an ECO on the frozen layout
=========================================

The kit release after sign-off withdraws the delay cells
(``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``) and the smallest buffer
and inverter (``sg13g2_buf_1``, ``sg13g2_inv_1``), and raises the capacitance
per unit length of Metal1 to Metal5 by 12%. Hekla-ERC takes the release as an
ECO on its signed-off layout (``build/final/hekla_erc.odb``), so the RTL, the
constraints and the flow stay as they were. The ECO target is named
``kit_eco`` because ``eco`` is already the flow's own repair stage of the
routed design. How swaps and changes are counted is given under Kit update
in the specification.

Updated views
-------------

``eco/kit_update.py`` reads the platform's views and writes copies under
``build/kit_update``. It only removes and raises, prints each change and stops
if an expected cell, layer or table is missing (``build/logs/kit_update.log``).

.. list-table::
   :header-rows: 1

   * - view
     - change
   * - Liberty, ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - 84 cells, 79 left in each
   * - Liberty of the withdrawn cells, one a corner
     - the five withdrawn cells alone, under a library name of their own
   * - cell LEF
     - 84 macros, 79 left
   * - technology LEF, Metal1 to Metal5
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` times 1.12 (Metal2
       from 1.81e-05 and 4.47e-05 to 2.0272e-05 and 5.0064e-05)
   * - ``setRC.tcl``
     - ``set_layer_rc -capacitance`` of Metal1 to Metal5 and both
       ``set_wire_rc`` lines times 1.12 (Metal2 from 1.69121e-04 to
       1.89416e-04)
   * - ``IHP_rcx_patterns.rules``
     - coupling and fringe columns of every capacitance table of Metal 1 to 5
       times 1.12 (85 tables, 1,001 rows), resistance unchanged

The library of the withdrawn cells is read only by sign-off's ``frozen``
check, which must read the frozen database's netlist (see below).

The frozen check
----------------

Sign-off's ``frozen`` check compares the ECO layout with its start. Four
forms of start were tried, each with ``signoff run --only frozen`` and an
``--out`` of its own, on the same ECO layout.

.. list-table::
   :header-rows: 1

   * - start
     - result
   * - ``build/eco/frozen.def``, read with the ``[platform]`` LEF of the
       update
     - stops at once: ODB-0092, unknown library cell ``sg13g2_inv_1`` for
       instance ``_28121_`` (the earlier tool row)
   * - ``build/eco/frozen.odb``, the router's database
     - stops at once: incompatible database schema revision 0.139 > 0.129,
       because sign-off's OpenROAD is older than the router
   * - ``build/eco/start.odb``, written by OpenROAD from the frozen DEF with
       the installed LEF
     - pins, pin order and outline pass; logic fails with 16,913 changes
       (``_28121_ (removed)`` and so on), because the updated Liberty has no
       function for the withdrawn cells that the start still holds
   * - the same, with the withdrawn cells' Liberty as ``extra_lib`` of each
       corner
     - 4 of 4 items pass

The cause was the start's library, not the ECO, so the fix is at the start:
``make kit_eco`` writes ``start.odb`` with OpenROAD, and the kit update
writes the withdrawn cells' Liberty, which ``signoff/hekla_erc-eco.toml``
names as ``extra_lib``. It holds only the five withdrawn cells, so every
other cell is timed from the updated library alone. ``keep`` lists logic
(only sizes, buffers and swaps may differ), pins, pin order and outline,
which are the ECO conditions of the specification that the check can judge.
Placement is not kept, because the swaps widen cells. The tool row left
``signoff/pending``.

The check's figures against the ECO script's own counts
(``build/eco/reports/changes.rpt``), on the ECO of this record:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - ECO script
     - difference
   * - ``cells_added``
     - 1,123
     - 613 added and 518 chain cells, 1,131
     - 8 fewer in the check, exactly the 8 antenna diodes, which the check
       leaves out as it leaves out fill
   * - ``cells_removed``
     - 0
     - 0
     -
   * - ``cells_resized``
     - 10,424
     - 10,415 swaps and 9 resized
     - none
   * - ``cells_moved``
     - 4,905
     - 3,398 swaps moved by legalisation, 1,502 widened to the left, 3 moved
     - 2 more in the check: two of the 9 resized cells also moved, and the
       script counts them as resized only
   * - ``nets_rerouted``
     - 17,140
     - 16,551 and 129 nets routed again in two rounds
     - the check counts every net whose wires differ from the frozen DEF
       (17,141 by a comparison of the two DEF files), and the incremental
       global route also reroutes nets around its congestion ("Rerouting
       them with the nets around the congestion", GRT-0752)

Hold at the fast corner
-----------------------

The earlier ECO repaired hold to a margin of 0.08 ns in the flow, and
sign-off read +0.0014 ns at the fast corner (``map_data[22]`` to
``u_map_input.held_data[22]``). Two causes lay in the run record. The flow
timed both corners with the nominal extraction, while sign-off reads the fast
corner with 12% less capacitance and the slow one with 12% more. And the
constraints were read before any parasitics, so the port budgets counted from
a mean clock arrival taken without wires: the reference of the map inputs
stood 0.175 ns later than sign-off's (0.9887 ns against 0.8137 ns), and the
flow saw 0.175 ns of hold on that path that sign-off did not.

A probe that read sign-off's own SPEF files, then the constraints, then the
SPEF files again, gave +0.0007 ns on that path against sign-off's
+0.0014 ns. The ECO now does the same with its own extraction. Each round
extracts once with the raised rules, writes the nominal SPEF, reads a copy
with ``*C_UNIT 1.12 PF`` for the slow scenes and one with ``0.88 PF`` for
the fast scenes, reads both constraint files again and then the parasitics
again. Hold repair aims at 0.04 ns, a little over the frozen layout's
+0.018 ns.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - earlier ECO
     - this ECO
   * - flow, hold at fast after repair
     - +0.080
     - +0.052
   * - sign-off, hold at fast
     - +0.0014
     - +0.046
   * - sign-off, hold at slow
     - +0.136
     - +0.204
   * - flow, setup at slow after repair
     - +1.074
     - +0.451
   * - sign-off, setup at slow
     - +0.548
     - +0.685
   * - hold buffers added
     - 1,308
     - 573
   * - changed beyond swaps
     - 1,350 (3.31%)
     - 625 (1.53%)

Sign-off's hold and setup come from ``signoff run --only
frozen,parasitics,slack,electrical,clocks`` on this ECO
(``build/so_eco_quick``), where all five checks passed. Sign-off's worst
hold at the fast corner is now ``u_edge_list.din[42]$_DFF_P_/Q`` to
``A_DIN[42]`` of edge-list SRAM 0. Its worst setup is the output budget of
``scan_out[6]`` in functional mode at the slow corner, and the worst register
setup +1.021 ns into ``u_matcher.head_addr_even[8]``. The flow's setup reads
lower than sign-off's because its slow scenes now carry the 12% more
capacitance on every net.

Swaps, moves and other changes
------------------------------

``build/eco/reports/changes.rpt``, against the 40,730 instances of the frozen
database without fill:

.. list-table::
   :header-rows: 1

   * - change
     - instances
   * - swapped (every withdrawn instance)
     - 10,415
   * - of these ``buf_1``, ``inv_1``
     - 3,960, 6,349
   * - of these ``sd1``, ``sd2``, ``sd3``
     - 28, 21, 57
   * - chain cells added by the delay cell swaps
     - 518
   * - swapped and widened to the left
     - 1,502
   * - swapped and moved by legalisation (at most 55.98 um)
     - 3,398
   * - added (573 hold buffers, 18 load buffers, 14 slew buffers, 8 antenna
       diodes)
     - 613
   * - resized
     - 9
   * - moved
     - 3
   * - removed
     - 0
   * - changed beyond swaps
     - 625 (1.53%, limit 6%)
   * - strict count, with the swaps moved by legalisation
     - 4,023 (9.88%)
   * - withdrawn cells left, macros moved, pins or outline changed
     - none

``build/eco/reports/moves.rpt`` gives the moves of swapped cells:

.. list-table::
   :header-rows: 1

   * - moved by
     - swapped cells
   * - more than 0 um
     - 3,398
   * - more than 5 um
     - 1,182
   * - more than 20 um
     - 70
   * - more than 50 um
     - 1

The ten longest moves, with the frozen row's fill within 20 um of the cell's
origin, and the worst setup slack at slow and hold slack at fast of the paths
through its output:

.. list-table::
   :header-rows: 1

   * - instance
     - from (um)
     - moved (um)
     - row fill
     - setup, hold (ns)
   * - ``rebuffer3016``
     - 1772.64, 797.58
     - 55.98
     - 92.8%
     - +1.833, +1.954
   * - ``rebuffer4318``
     - 1774.56, 797.58
     - 49.32
     - 92.8%
     - +4.018, +0.625
   * - ``hold10495``
     - 1764.96, 797.58
     - 44.52
     - 92.8%
     - +7.606, +0.058
   * - ``hold10527``
     - 1732.32, 797.58
     - 43.86
     - 88.0%
     - +7.614, +0.058
   * - ``rebuffer3056``
     - 1748.64, 767.34
     - 40.92
     - 96.4%
     - +1.845, +1.950
   * - ``rebuffer3013``
     - 1738.56, 797.58
     - 40.50
     - 88.4%
     - +1.864, +1.946
   * - ``hold10412``
     - 1801.44, 790.02
     - 37.74
     - 62.0%
     - +6.960, +0.297
   * - ``rebuffer1848``
     - 1786.08, 782.46
     - 35.88
     - 24.4%
     - no timed path in functional mode
   * - ``hold10479``
     - 1722.24, 790.02
     - 35.82
     - 72.4%
     - +7.546, +0.084
   * - ``rebuffer2821``
     - 137.76, 1364.58
     - 35.16
     - 98.8%
     - +1.907, +1.947

Nine of the ten lie in the 60 um channel between the two edge-list SRAMs
(y = 763 to 812 um), and the tenth in the channel of map buffer 0. The die
is filled to 52% on average, but these channels hold the SRAMs' input
registers and their tie cells (one for each tied macro input, 1,242 in all)
next to the pins on the channel's edge, and the frozen flow's hold and
repair buffers for those pins. Their rows are 88% to 99% full, so a cell one
site wider finds no free site nearby once every unchanged cell is locked, and
legalisation takes it to the nearest gap, up to 56 um along the channel.
``rebuffer1848`` lies in a row only 24% full near its origin but was moved
by the cells that were pushed past it. Every path through the moved cells
keeps at least +0.058 ns of hold and +1.8 ns of setup.

Routing
-------

The first round routed 16,551 nets again. Rerouting the map inputs broke the
antenna rule on 55 nets (56 pins), and the repeated antenna repair added 8
diodes and routed them clean. The second round routed 129 nets. Each
detailed route ends with 138 markers of the router::

    [WARNING DRT-9950] 69 violations lie between ports or fixed metal and a notch of the die,
      which counts as an obstruction (first: map_data[0]). No wire mends them.
    [INFO DRT-0199]   Number of violations = 138.

They lie where the map pins meet the notch, which the router takes as an
obstruction, and the frozen layout's route ends with the same. Sign-off's
routing check and the kit's DRC deck find none (``router_violations`` 0,
``drc_violations`` 0).

Project checks on the ECO layout
--------------------------------

``make eco_checks`` on this ECO (``build/checks/eco``): all eight chains
shift their length (7 x 882, 1 x 211) with 0 mismatches, ``XCHECK PASS`` on
the netlist, no TM2.bR fault, SRAM clock lead 0.634 to 0.742 ns (window 0.6
to 0.8 ns, frozen 0.628 to 0.714 ns), hold buffers 1,363 for 1.67% of the
cell area (limit 8%). Current density reads the ECO's whole sign-off and is
recorded with it in ``runs/signoff-release.rst``.

Open items
----------

The strict count (9.88%) is over 6%. The specification counts a swap moved
by legalisation as part of its swap, so the ECO meets its condition at
1.53%. The moved swaps are listed above with their slack.
