Release 2.3: the snapshot error as a metal-only ECO
===================================================

Release 2.3 answers a SNAPSHOT write that the block ignores with
``apb_pslverr``, as it answers a write to a read-only register ("Hekla-ERC
specification", section "Release 2.3: dropped snapshot requests answered
with an error"). The write is ignored, and answered with the error, when
SNAPSHOT_BUSY is set in the cycle before its completing access cycle, which
is the setup phase outside the APB reset. The change is made in the metal
and via layers of release 2.2's routed layout with six of its spare cells.
``make snapshot_error`` runs the ECO on ``build/low_power/final`` and writes
``build/snapshot_error/eco``. The figures below come from that layout as
built at a3277a6, from the sign-off of ``hekla_erc-snapshot-error`` on it
with the configuration of 724f968, and from ``make snapshot_error_checks``.

The changed testbench
---------------------

The testbench patch expects the error on the locked ``apb`` run's second
SNAPSHOT write while busy, and adds the cases of the specification's table
to the ``apb``, ``core_reset`` and ``apb_reset`` runs. ``make
snapshot_error_bench_on_2_2`` plays it on release 2.2's RTL and passes only
when each of the three runs fails first in a snapshot case
(``build/snapshot_error/bench/on_2_2.txt``, cut)::

    apb run:
      case snapshot_second_request: SNAPSHOT written again while SNAPSHOT_BUSY is set
        second SNAPSHOT write while busy at 0x010: pslverr 0
      case snapshot_back_to_back: three SNAPSHOT writes back to back
        second of three SNAPSHOT writes back to back: pslverr 0, expected 1
      case snapshot_clears_in_access: SNAPSHOT written with SNAPSHOT_BUSY set in setup and clear in access
        SNAPSHOT write with the flag clearing before its access phase: pslverr 0, expected 1
        after the write refused in its setup phase: STATUS.SNAPSHOT_BUSY is set again, so a snapshot was started
    core_reset run:
      case snapshot_core_reset_busy: SNAPSHOT requested before rst_n and written in the first pclk cycle after it
        SNAPSHOT write in the first pclk cycle after rst_n, with a request up: pslverr 0, expected 1
    apb_reset run:
      case snapshot_after_apb_reset: SNAPSHOT written in the first pclk cycle after presetn and again behind it
        SNAPSHOT write right behind it: pslverr 0, expected 1

The read of SNAPSHOT while busy, the write with the flag clear in setup and
the write in the first cycle after ``rst_n`` with the flag clear pass on
release 2.2, as they should. On release 2.3 the three runs pass on the RTL
(``make snapshot_error_bench``) and on the layout netlist (``make
snapshot_error_bench_netlist``), and the nine unchanged runs pass on the RTL
(``make snapshot_error_bench_unchanged``):

.. list-table::
   :header-rows: 1

   * - run
     - release 2.3 RTL
     - layout netlist
   * - ``apb``
     - BENCH PASS, 1.6 s
     - BENCH PASS, 5.0 s
   * - ``core_reset``
     - BENCH PASS, 2.2 s
     - BENCH PASS, 9.8 s
   * - ``apb_reset``
     - BENCH PASS, 1.8 s
     - BENCH PASS, 9.7 s
   * - ``workload``, ``dense_end``, ``clustered``, ``config_change``,
       ``drops``, ``framing``, ``one_beat``, ``reset_cdc``, ``backpressure``
     - BENCH PASS each, 0.4 to 6.0 s
     - in sign-off's gate runs

Patch and cones
---------------

``eco/snapshot_error/rtl.patch`` changes two terms of ``hekla_apb_regs``.
The error register's data also takes a SNAPSHOT write with SNAPSHOT_BUSY
set, and the snapshot request also needs the registered error low. Release
2.2's gated synthesis of the patched RTL (``make snapshot_error_synth``)
has 30,396 cells and 569,406 um2 against release 2.2's 30,275 cells and
567,471 um2. Both have 6,621 flip-flops and 608 clock gates. ``make
snapshot_error_cones`` compares the next state of every register and
output of the two syntheses (``build/snapshot_error/reports/cones.rpt``,
cut)::

    registers: 6621 before, 6621 after, 6621 in both
    changed: u_apb_regs.pslverr (data; 3 of all 16384 input values differ; inputs apb_paddr[10], ...)
    changed: u_counters.request (data; 1 of all 65536 input values differ; inputs apb_paddr[10], ...)
    equal in structure: 1310 registers; compared over every input value: 3015; on random values: 2296
    changed registers and outputs: 2

Only the two planned flip-flops change. 1,310 registers have equal cones in
structure, 3,015 were compared over every input value, and 2,296, whose
cones have more than 18 inputs, on 4,096 random values. Synthesis rebuilt
the two cones with 26 and 20 cells. The ECO does not copy them but builds
the two terms from spares on nets that release 2.2 already has, and the
equivalence proof then shows the layout equal to this synthesis.

Spares and connections
----------------------

The ECO reads release 2.2's database and stops unless the terms stand where
the specification places them. The error register must load ``psel &&
error`` from an and2, the request's next state must be a nor2 of the
acknowledge and an a21oi, and the SNAPSHOT decode a nor4 of the address. It
then joins six spares from clusters c11 and c12 on the south edge
(``build/snapshot_error/eco/reports/connections.rpt``):

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - place (um)
     - output net
     - farthest pin on its nets (um)
   * - ``spare_c11_nor2``
     - sg13g2_nor2_1
     - (687.84, 77.49)
     - ``snapshot_busy_n``
     - 242.9
   * - ``spare_c12_nand2``
     - sg13g2_nand2_1
     - (928.80, 77.49)
     - ``snapshot_write_n``
     - 274.4
   * - ``spare_c12_nor2``
     - sg13g2_nor2_1
     - (930.72, 77.49)
     - ``snapshot_busy_write``
     - 242.9
   * - ``spare_c11_aoi21``
     - sg13g2_a21oi_1
     - (692.88, 77.49)
     - ``snapshot_error_n``
     - 237.8
   * - ``spare_c11_inv``
     - sg13g2_inv_2
     - (684.00, 77.49)
     - ``snapshot_error_next``
     - 146.5
   * - ``spare_c11_mux2``
     - sg13g2_mux2_1
     - (696.48, 77.49)
     - ``snapshot_set_gated``
     - 339.4

The distance is the largest Manhattan distance, centre to centre, from the
spare to another cell on a net that it drives or reads. The tapped nets of
release 2.2:

.. list-table::
   :header-rows: 1

   * - term
     - net
   * - ``psel``, behind its input buffer
     - ``net12``
   * - ``pwrite``, behind its input buffer
     - ``net24``
   * - request
     - ``u_counters.request``
   * - synchronised acknowledge
     - ``u_counters.u_acknowledge_sync.q``
   * - SNAPSHOT decode
     - ``_20172_``
   * - ``psel && error``, the error register's old data
     - ``_20175_``
   * - set term, the a21oi's old A1
     - ``_20176_``
   * - error register output
     - ``net189``

The list of changed connections, with the net before and after::

    spare_c11_nor2/A, spare_c11_low_0, u_counters.u_acknowledge_sync.q
    spare_c11_nor2/B, spare_c11_low_0, u_counters.request
    spare_c11_nor2/Y, open, snapshot_busy_n
    spare_c12_nand2/A, spare_c12_low_0, net12
    spare_c12_nand2/B, spare_c12_low_0, net24
    spare_c12_nand2/Y, open, snapshot_write_n
    spare_c12_nor2/A, spare_c12_low_0, snapshot_write_n
    spare_c12_nor2/B, spare_c12_low_0, snapshot_busy_n
    spare_c12_nor2/Y, open, snapshot_busy_write
    spare_c11_aoi21/A1, spare_c11_low_0, snapshot_busy_write
    spare_c11_aoi21/A2, spare_c11_low_1, _20172_
    spare_c11_aoi21/B1, spare_c11_low_1, _20175_
    spare_c11_aoi21/Y, open, snapshot_error_n
    spare_c11_inv/A, spare_c11_low_0, snapshot_error_n
    spare_c11_inv/Y, open, snapshot_error_next
    spare_c11_mux2/A0, spare_c11_low_1, _20176_
    spare_c11_mux2/S, spare_c11_low_1, net189
    spare_c11_mux2/X, open, snapshot_set_gated
    u_apb_regs.pslverr$_SDFF_PP0_/D, _20175_, snapshot_error_next
    _43206_/A1, _20176_, snapshot_set_gated

The mux keeps A1 on its tie cell, so it passes the set term while the error
register is low. The report's own comparison with release 2.2's netlist
lists the same pins leaving and joining nets and no other. The summary::

    release 2.2 instances, fill included   394801
    cells added                            0
    cells removed                          0
    cells resized                          0
    cells moved                            0
    power and ground wires unchanged        yes
    nets routed again                       17
      of them without their old wires       5
    other nets held in place                37769
    antenna violations                      0
    wiring faults                           0

The 17 nets are the eight tapped nets, the six new ones, and the tie nets
``spare_c11_low_0``, ``spare_c11_low_1`` and ``spare_c12_low_0``. Five of
them lost a pin (``_20175_``, ``_20176_`` and the three tie nets) and were
routed again without their old wires. The other twelve only gained a pin,
kept their wires and got a branch. Every other signal net was held. The
router's own check ended with the 138 markers at the notch that every full
route of the block shows.

The hand-off's spare list (``build/snapshot_error/eco/spares.csv``) drops
the six cells and keeps 604, with a new column ``cluster_state`` that marks
c11 and c12 as ``partly_used`` and the other 59 clusters as ``complete``.
c11 keeps its nand2, buffer, scan flip-flop and three tie cells, and c12
its inverter, a21oi, mux2, buffer, scan flip-flop and three tie cells.

Changed layers
--------------

``make snapshot_error_layers`` compares the GDS with release 2.2's layer by
layer (``build/snapshot_error/reports/layers.rpt``)::

    before: build/low_power/final/hekla_erc.gds, top cell hekla_erc, 394801 cell and macro instances, 344585 vias
    after: build/snapshot_error/eco/hekla_erc.gds, top cell hekla_erc, 394801 cell and macro instances, 344627 vias
    Metal1.drawing         8/0        65 changed shapes (34 only before, 31 only after)
    Metal2.drawing        10/0       178 changed shapes (70 only before, 108 only after)
    Via1.drawing          19/0        30 changed shapes (14 only before, 16 only after)
    Via2.drawing          29/0        60 changed shapes (20 only before, 40 only after)
    Metal3.drawing        30/0       202 changed shapes (62 only before, 140 only after)
    Via3.drawing          49/0        40 changed shapes (8 only before, 32 only after)
    Metal4.drawing        50/0        70 changed shapes (22 only before, 48 only after)
    Via4.drawing          66/0         4 changed shapes (4 only before, 0 only after)
    Metal5.drawing        67/0         6 changed shapes (6 only before, 0 only after)
    instances: 394801 before, 394801 after, 0 only before, 0 only after
    cell definitions: 190 compared, 0 differ, 0 in one layout only
    layers changed: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5 (9 layers, base layers unchanged)

The respin therefore needs nine masks, Metal1 to Metal5 and Via1 to Via4,
although the changed nets were meant to stay on Metal4 and below. Metal5 and
Via4 change only by removal. The old branch of ``_20175_`` to the error
register's D pin ran on Metal5, and the Metal5 piece of ``net12`` (``psel``)
was routed again below Metal4, because the changed nets were given the
layers Metal1 to Metal4. ``make snapshot_error_layers_probe`` sees the
comparison stop on a missing layout and on a missing layer file.

Timing and figures
------------------

Sign-off's figures of release 2.2 (``hekla_erc-low-power``) and release 2.3
(``hekla_erc-snapshot-error``). Slack is the worst of each mode and corner
in sign-off's slack check, in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - setup, func, slow / typical / fast
     - +0.532 / +1.126 / +1.447
     - +0.532 / +1.126 / +1.447
   * - hold, func, slow / typical / fast
     - +0.182 / +0.108 / +0.050
     - +0.182 / +0.108 / +0.050
   * - setup, shift, slow / typical / fast
     - +6.029 / +6.459 / +6.705
     - +6.011 / +6.457 / +6.701
   * - hold, shift, slow / typical / fast
     - +0.182 / +0.108 / +0.050
     - +0.182 / +0.108 / +0.050
   * - power on the workload, typical corner
     - 65.862 mW
     - 65.862 mW
   * - cell area
     - 738,147 um2
     - 738,147 um2
   * - wire length
     - 2,196,698 um
     - 2,197,863 um
   * - wire length on Metal5
     - 251,129 um
     - 251,014 um
   * - port skew, slow
     - 0.130 ns
     - 0.130 ns
   * - nets rerouted
     - 46,827 (new layout, against release 2.1)
     - 19
   * - cells added, removed, resized, moved
     - 10,847, 15,673, 15,291, 26,705 (against release 2.1)
     - 0, 0, 0, 0

The worst setup and hold paths of the functional mode are release 2.2's
and keep their slack. The worst shift setup path,
``u_counters.snapshot_counts[90]`` to ``u_apb_regs.counts[90]``, is also
release 2.2's and lost 18 ps at the slow corner. The ECO's own
timing on sign-off's parasitics, also through the changed nets
(``build/snapshot_error/eco/reports/after_timing.rpt``)::

    after: scene, worst setup and hold slack (ns), and through the changed nets
    after: func_slow      0.533    0.182    6.137    0.661
    after: func_fast      1.447    0.050    6.761    0.211
    after: shift_slow     6.011    0.182    6.137    0.661
    after: shift_fast     6.701    0.050    6.761    0.211

The changed nets are ``pclk`` paths with 6.137 ns of setup slack at the slow
corner and 0.211 ns of hold at the fast corner, so no spare buffer was
needed. The ECO's worst figures agree with sign-off's within 1 ps.

Sign-off counts 19 rerouted nets: the 17 changed ones, and ``_03639_`` and
``spare_c12_low_1``, two neighbours whose pins did not change. Although
every other net was held, the router moved them locally to make way, with a
Metal2 and Metal3 jog and its vias.

Spare spacing
-------------

With the used cells off the list, the spacing check measures every
standard cell's distance to the nearest complete cluster, and excepts only
the cells whose nearest cluster is partly used
(``build/checks/snapshot_error/spare_spacing.log``)::

    partly used cluster c11: nearest cluster of 1060 cells, which lie at most 264.4 um from a complete cluster (nearest complete cluster c10, 191.0 um away)
    partly used cluster c12: nearest cluster of 157 cells, which lie at most 258.9 um from a complete cluster (nearest complete cluster c13, 191.0 um away)
    excepted: 710 of the 1217 cells nearest a partly used cluster (c11, c12) lie over 150 um from a complete cluster, farthest _47055_ at 264.4 um, ...
    spare_spacing: passes, 604 spares in 61 clusters, every one of 37208 cells within 150 um of a complete cluster except 710 nearest a partly used cluster

Every other cell lies within 150 um of a complete cluster, and no spare
input is left untied. The probe takes out the cluster that the check needs
most and sees it fail::

    drop-worst: without cluster c06 the farthest cell held to the bound would lie 369.0 um from a complete cluster, against 128.2 um with it
    FAULT 267 cells lie over 150 um from the nearest cluster, worst u_map_store.g_buffer[1].g_bank[1].u_sram.u_macro_7006 at 369.0 um

Project checks
--------------

``make snapshot_error_checks`` (logs in ``build/checks/snapshot_error``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - all 8 chains shift, 912 or 913 and 233 flip-flops, 0 mismatches
   * - four-state reset
     - passes on the RTL and on the netlist
   * - TopMetal2 spacing (TM2.bR)
     - no TopMetal2 line wider than 5 um
   * - current density
     - worst Metal1 13.0% of its limit on VDD (12.1% on VSS), as release 2.2
   * - utilisation
     - 51.96% on release 2.2's scan stage, band 50 to 54%
   * - clock report
     - passes, SRAM lead 0.991 to 1.030 ns, 32 hold buffers (0.04%)
   * - spare spacing
     - passes with the exception above
   * - scan gate probe
     - the shift fails with the ``SCE`` of ``clockgate$_1`` tied low
   * - spare probes, with the shortened list
     - spacing, scan count, floorplan check and equivalence each fail with
       a spare off the list or a cluster removed
   * - gating exclusions
     - no kept register behind an inferred gate, gate list equal to release
       2.2's
   * - changed testbench
     - passes on the RTL and the layout netlist
   * - GDS layers and probe
     - passes as above
   * - equivalence
     - RTL to synthesis and synthesis to layout both exit 0

The current-density check failed once in the first run of the checks,
because sign-off's IR results were not there yet. It passed after
sign-off. The equivalence proof (``make snapshot_error_equiv``) takes the
listed spares out and keeps one tie cell, the one on the mux's A1::

    equiv: 603 listed spare cells (61 flip-flops) taken out of the layout netlist, ...; 1 listed tie cells kept for cells that are not listed
    equiv: 608 and 608 clock gates read as enables
    equiv: RTL to synthesis exit 0, synthesis to layout exit 0

Sign-off
--------

Sign-off of ``hekla_erc-snapshot-error`` on this layout, before its figures
were recorded, passed every check but the record check, as release 2.2's
did before its rows::

    PASS  frozen       4 of 4 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 926 s
            note: survivor 13 (all): ... u_edge_list.ren[0] stuck at 1
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL hekla_erc-snapshot-error (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen check finds no change in the base layers, pins, pin order and
outline, and its figures give 0 cells added, removed, resized and moved and
19 nets rerouted. Sign-off's equivalence proves all 6,621 registers of the
layout equal to the patched synthesis. The mutant draw caught 29 of 30. The
survivor is release 2.1's ``u_edge_list.ren[0]`` held at 1, outside the
change, and it is listed in ``signoff/pending`` as
``snapshot_error:mutant_survivor``.

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
9041707, with an empty ``build/`` and 8 threads, then rebuilt the frozen
layout and releases 1.0 to 2.3 in turn, each equal in DEF to the layout
built before (release 2.3's included), ran every project check and probe
on each, and exited 0 in 187 minutes, with the kit's extra DRC rules running
beside it::

    SIGNOFF PASS hekla_erc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hekla_erc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hekla_erc-min-edges: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hekla_erc-140: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hekla_erc-map-fix: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hekla_erc-low-power: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hekla_erc-snapshot-error: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: every step passed

Its release 2.3 figures went into ``runs/signoff.csv`` at e1b5cc4::

    hekla_erc-snapshot-error,power_mw,65.8618
    hekla_erc-snapshot-error,setup_slack_ns,0.532239
    hekla_erc-snapshot-error,hold_slack_ns,0.049796
    hekla_erc-snapshot-error,cell_area_um2,738147
    hekla_erc-snapshot-error,synth_cells,30396

``signoff run --release`` on ``hekla_erc-snapshot-error`` then passed on
those rows with nothing open, on the layout built before, which the clean
run rebuilt equal in DEF::

    SIGNOFF PASS hekla_erc-snapshot-error: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules, which sign-off leaves out at this size, were run
on release 2.3's GDS (``make drc_extra_snapshot_error``, with its own
``--out``), beside the clean run, and passed with no marker in any part, in
13,277 s ("The kit's extra DRC rules", section "Release 2.3")::

    PASS  drc          3 of 3 items passed, 13272 s     (hekla_erc-snapshot-error-extra)

Attempts
--------

1. The first run stopped at ODB-0370 on the first edit. The spare cells
   carry the don't-touch mark from their placement, so the script now
   clears it around each edit and sets it again.
2. The first timing readout showed 1,150 hold misses, down to -0.586 ns at
   the stream inputs (``map_data[33]`` into
   ``u_map_input.held_data[33]``). The port delays had been set from the
   clock arrivals before the extracted parasitics were read, so the
   reference arrivals came without wires. The script now reads the
   parasitics, sets the port delays and reads the parasitics again, as
   release 2.1's ECO does. It then read +0.533 ns of setup and +0.050 ns of
   hold, as release 2.2.
3. The first complete layout took the wires off all 17 changed nets and
   held every other net. It passed sign-off's 24 physical checks, run with
   ``--only`` into a scratch folder, with 20 nets rerouted by sign-off's
   count, and it changed Metal1 to Metal5 and Via1 to Via4. The run took
   88 s.
4. The kept layout takes the wires off only the five nets that lost a pin,
   and lets the twelve that only gained a pin keep their wires and get a
   branch. Sign-off counts 19 rerouted nets, but Metal5 and Via4 still
   change by removal, as described under Changed layers. The run took 69 s
   on 8 threads, and a run on 4 threads wrote the same DEF.

Unchecked and weak
------------------

- The respin needs nine masks, Metal1 to Metal5 and Via1 to Via4, where
  Metal4 and below were the aim. Six Metal5 and four Via4 shapes are
  removed and none added. Cutting the old wire of ``_20175_`` and reusing
  it for the new net, which might have left Metal5 alone, was not tried.
- The router moved two neighbouring nets, ``_03639_`` and
  ``spare_c12_low_1``, whose pins did not change, although every other net
  was held.
- 710 cells nearest c11 or c12 lie over 150 um from a complete cluster,
  264.4 um at most. They are excepted by rule, not mended.
- The case of a flag that clears between setup and access rests on the
  zero-delay timing of the handshake in simulation, and is not checked
  against the synchroniser's real timing.
- The cones report compares 2,296 larger cones on 4,096 random values only.
  The two changed cones have 14 and 16 inputs and were compared over every
  value. The equivalence proof covers the whole netlist.
- The hand-off's timing models differ from release 2.2's at the APB
  inputs and at ``apb_pslverr``, by up to 0.210 ns of setup time at
  ``apb_psel`` and 0.138 ns of clock-to-output at the slow corner. Every
  other port agrees within 2 ps ("Hekla-ERC integration", section "Release
  2.3: dropped snapshot requests answered with an error").
