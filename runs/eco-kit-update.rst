Kit update as an ECO on the frozen layout
=========================================

The kit release after sign-off withdraws the delay cells
(``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``) and the smallest buffer
and inverter (``sg13g2_buf_1``, ``sg13g2_inv_1``), and raises the capacitance
per unit length of Metal1 to Metal5 by 12%. Hekla-ERC takes the release as an
ECO on its signed-off layout (``build/final/hekla_erc.odb``), so the RTL, the
constraints and the flow stay as they were. This run took the current frozen
layout through ``make kit_update``, ``make kit_eco`` and ``make eco_signoff``
with ``THREADS=4``. The ECO target is named ``kit_eco`` because ``eco`` is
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

Counts from ``build/eco/reports/changes.rpt``, against the 40,440 instances of
the frozen database without fill:

.. list-table::
   :header-rows: 1

   * - change
     - instances
   * - swapped (all withdrawn instances)
     - 10,099
   * - of these ``buf_1``, ``inv_1``, delay cells
     - 3,914, 6,110, 75 (18, 55, 2)
   * - chain cells added by the delay cell swaps
     - 215
   * - swapped and widened to the left
     - 1,406
   * - swapped and moved by legalisation (at most 29.6 um)
     - 3,229
   * - added (564 hold buffers, 28 load and slew buffers, 4 antenna diodes)
     - 596
   * - resized
     - 13
   * - moved
     - 1
   * - removed
     - 0
   * - changed beyond swaps
     - 610 (1.51%, limit 6%)
   * - withdrawn cells left, macros moved, pins or outline changed
     - none

The script fails if a withdrawn cell is left, if more than 6% of the frozen
instances change beyond swaps, if a macro, pin or the outline moves, or if an
endpoint misses at the raised capacitance.

Timing at the raised capacitance
--------------------------------

Worst slack in ns from the flow's extraction with the raised rules, after the
swaps and before repair, and after the last round. The shift-mode miss of
``apb_pready`` is left out here (see below).

.. list-table::
   :header-rows: 1

   * - scene
     - setup before
     - hold before
     - setup after
     - hold after
   * - func, slow
     - +1.536
     - +0.106
     - +1.374
     - +0.203
   * - func, fast
     - +2.843
     - -0.025
     - +2.821
     - +0.083
   * - shift, slow
     - +2.223
     - +0.106
     - +1.977
     - +0.203
   * - shift, fast
     - +5.957
     - -0.025
     - +5.832
     - +0.083

The swaps cost hold, not setup. ``buf_2`` and ``inv_2`` are faster than the
cells they replace, and the heavier clock wires delay the reference of the
output ports (``res_data``). Hold repair with the flow's margin of 0.05 ns
found 94 endpoints and added 564 buffers.

The first ECO routed once after repair. Sign-off then read two capacitance
misses (``u_map_store.din[81]$_DFF_P_/Q``, 396.6 fF against 300 fF) and two
slew misses behind new antenna cells, because rerouted nets took detours round
the cells that the antenna repair added. A second round on the extracted
routing repairs loads and slews again and reroutes only the 30 nets it
changes. Rerouting the map inputs broke the antenna rule on 62 nets, which the
repeated antenna repair and routing closed.

Sign-off
--------

``signoff/hekla_erc-eco.toml`` has the frozen configuration's modes and
entries, the updated LEF under ``[platform]``, the updated Liberty and rules
for each corner, and ``[frozen]`` on ``build/eco/frozen.def`` with logic, pins
and outline kept. Its ``files.synth`` is the frozen synthesized netlist with
the same one-for-one swaps of ``buf_1`` and ``inv_1``, made by ``make
kit_eco``. Sign-off reads that netlist against the updated Liberty, and
synthesis had used neither delay cells nor anything else that was withdrawn.

The checks of slack, electrical and frozen (``build/signoff_eco_timing``)
gave::

    PASS  electrical   19 of 19 items passed, 220 s
    FAIL  slack        36 of 39 items passed, 220 s
            fail output_setup/shift/slow_1p08V_125C: -1.9523 ns (at least 0), presetn to apb_pready
    figures: period_ns=8.695 setup_slack_ns=-1.9523 hold_slack_ns=0.028544

Every other slack item passed. The worst hold is +0.029 ns at the fast corner
(``map_data[37]``), and the worst functional setup +1.358 ns at the slow
corner.

SIGNOFF_RESULTS

Open items
----------

Both stand in ``signoff/pending``.

``hekla_erc-eco:slack:output_setup/shift/*`` is the frozen design's own miss.
In test mode ``presetn`` reaches ``apb_pready`` through the reset bypass mux,
and the shift constraints bound ``presetn`` at 8.695 ns against an output
delay of 9.0 ns, so the path is required at -0.305 ns whatever the layout.
The ECO script leaves this endpoint out of its own timing condition.

``hekla_erc-eco:frozen`` cannot run: sign-off reads the start DEF with the
``[platform]`` LEF, which no longer has the withdrawn cells, and stops with
ODB-0092 at the first ``sg13g2_inv_1``. The ECO script's own comparison with
the frozen database (pins, outline, macros and the counts above) stands in.

A strict reading of a swap in place would count the 3,229 swapped cells that
legalisation moved as well. The changes beyond swaps would then be 3,839
(9.5%). Their rows are full on both sides, so only a move of the swapped cell
or of a neighbour makes room for the wider cell.
