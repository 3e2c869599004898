Kit update as an ECO on the frozen layout
=========================================

The kit release after sign-off withdraws the delay cells
(``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``) and the smallest buffer
and inverter (``sg13g2_buf_1``, ``sg13g2_inv_1``), and raises the capacitance
per unit length of Metal1 to Metal5 by 12%. Hekla-ERC takes the release as an
ECO on its signed-off layout (``build/final/hekla_erc.odb``), so the RTL, the
constraints and the flow stay as they were. This run took the frozen layout
through ``make kit_update``, ``make kit_eco`` and the sign-off of
``make eco_signoff``, with ``THREADS=4``. The ECO target is named ``kit_eco`` because ``eco`` is
already the flow's own repair stage of the routed design.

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

The ``set_wire_rc`` lines are raised with the layers because they stand for
the same wires. They only matter to estimates before routing.

Swaps and other changes
-----------------------

``eco/eco.tcl`` reads the frozen database, swaps every withdrawn instance,
times the design at the raised capacitance, repairs what misses and routes
the touched nets again. The buffer and the inverter become ``sg13g2_buf_2``
and ``sg13g2_inv_2`` under the same name and on the same nets. A delay cell
becomes a chain of ``sg13g2_buf_2``, three for ``sd1``, four for ``sd2`` and
eight for ``sd3``, whose first stage keeps the cell's name. Each length is the
shortest chain that is no faster than the delay cell, rising and falling, at
the fast and slow corners, over input slews of 0.02 to 0.2 ns and loads of 2
to 40 fF.

The new cells are one site wider. A swapped cell keeps its footprint and
takes the free site on its right, or else on its left. Where neither is free,
legalisation moves it while every unchanged cell is locked. Repair may only
size cells and add buffers, so that the wires of untouched nets stay valid.
Only nets whose pins changed or moved lose their wires before the incremental
global route and the detailed route.

Counts from ``build/eco/reports/changes.rpt``, against the 40,730 instances of
the frozen database without fill. The frozen layout is the one rebuilt after
the shift constraints came to bound each reset by the shift period.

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
     - 1,501
   * - swapped and moved by legalisation (at most 56 um)
     - 3,399
   * - added (1,308 hold buffers, 15 load and slew buffers, 8 antenna diodes)
     - 1,331
   * - resized
     - 10
   * - moved
     - 9
   * - removed
     - 0
   * - changed beyond swaps
     - 1,350 (3.31%, limit 6%)
   * - withdrawn cells left, macros moved, pins or outline changed
     - none

The script fails if a withdrawn cell is left, if more than 6% of the frozen
instances change beyond swaps, if a macro, a pin or the outline moves, or if
any endpoint misses at the raised capacitance.

Timing at the raised capacitance
--------------------------------

Worst slack in ns from the flow's extraction with the raised rules
(``build/logs/kit_eco.log``), after the swaps and before repair, and after
the last round:

.. list-table::
   :header-rows: 1

   * - scene
     - setup before
     - hold before
     - setup after
     - hold after
   * - func, slow
     - +1.158
     - -0.014
     - +1.074
     - +0.169
   * - func, fast
     - +2.708
     - -0.062
     - +2.610
     - +0.080
   * - shift, slow
     - +7.178
     - -0.014
     - +7.095
     - +0.169
   * - shift, fast
     - +8.094
     - -0.062
     - +8.060
     - +0.080

The swaps cost hold, not setup. ``buf_2`` and ``inv_2`` are faster than the
cells they replace, and the heavier clock wires delay the reference of the
output ports. Hold repair found 195 endpoints under its margin and added 1,065
buffers, and the round on the routed design 243 more.

Sign-off reads the fast corner with 12% less capacitance than the rules it is
given. On the first ECO, whose repair aimed at the flow's hold margin of
0.05 ns, the flow read +0.083 ns and sign-off +0.029 ns, and on the rebuilt
frozen layout the same margin left +0.046 ns in the flow. The ECO therefore
repairs hold to 0.08 ns, and sign-off reads +0.0014 ns (``map_data[22]`` to
``u_map_input.held_data[22]``, fast corner).

The first ECO also routed only once after repair. Sign-off then read two
capacitance misses (``u_map_store.din[81]$_DFF_P_/Q``, 396.6 fF against
300 fF) and two slew misses behind new antenna cells, because rerouted nets
took detours round the cells that the antenna repair added. A second round on
the extracted routing repairs loads, slews and hold again and reroutes only
the nets it changes (443). Rerouting the map inputs broke the antenna rule on
51 nets, which the repeated antenna repair and routing closed.

Sign-off
--------

``signoff/hekla_erc-eco.toml`` has the frozen configuration's modes and
entries, the updated LEF under ``[platform]``, the updated Liberty and rules
for each corner, and ``[frozen]`` on ``build/eco/frozen.def`` with logic, pins
and outline kept. Its ``files.synth`` is the frozen synthesized netlist with
the same one-for-one swaps of ``buf_1`` and ``inv_1``, made by ``make
kit_eco``, because sign-off reads that netlist against the updated Liberty.
Synthesis had used no delay cell.

The checks of slack, electrical and frozen (``build/signoff_eco_timing``)
gave::

    OPEN  frozen       0 of 1 items passed, 52 s
    PASS  electrical   19 of 19 items passed, 225 s
    PASS  slack        39 of 39 items passed, 226 s
    figures: period_ns=8.695 setup_slack_ns=0.54755 hold_slack_ns=0.001393

The worst setup is the output budget of ``scan_out[6]`` in functional mode at
the slow corner, and the worst register setup +0.958 ns.

The whole sign-off of the ECO (``build/signoff/hekla_erc-eco``, 41 minutes
on 4 threads without the kit's extra DRC rules) ended::

    PASS  lvs          10 of 10 items passed, 1909 s
    PASS  drc          3 of 3 items passed, 2071 s
    PASS  slack        39 of 39 items passed, 775 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hekla_erc-eco: run once with --record, and commit it
    SIGNOFF FAIL hekla_erc-eco (not signed off): 29 passed; failed: record; open: frozen

Every check of the design passed, equivalence, gate simulation, DRC and LVS
among them. ``record`` fails only because no run with ``--record`` was made.

Open items
----------

Two rows stand in ``signoff/pending``. ``hekla_erc-eco:record`` waits for a
whole run with ``--record``. ``hekla_erc-eco:frozen`` cannot run,
because sign-off reads the start DEF with the ``[platform]`` LEF, which no
longer has the withdrawn cells, and stops with ODB-0092 at the first
``sg13g2_inv_1``. The ECO script's own comparison with the frozen database
(pins, outline, macros and the counts above) stands in.

A strict reading of a swap in place would count the 3,399 swapped cells that
legalisation moved as well. The changes beyond swaps would then be 4,749
(11.7%). Their rows are full on both sides, so only a move of the swapped
cell or of a neighbour makes room for the wider cell.

The hold margin at sign-off is 1.4 ps at the fast corner. A layout rebuilt
from a changed frozen database can come out below zero, and then needs a
higher ``eco_hold_margin``.
