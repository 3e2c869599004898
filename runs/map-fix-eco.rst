Release 2.1: the map-store fix as a functional ECO
==================================================

Release 2.1 fixes the map-store fault of releases 1.0 to 2.0 (Release 2.1:
the map-store fault fixed on the 140 MHz grade, in the specification) by a
functional ECO on release 2.0's routed layout, and places spare cells in the
same ECO. The RTL and testbench changes are ``eco/map_fix/rtl.patch`` and
``tb.patch``, applied after release 1.1's by ``make map_fix_src``. ``make
map_fix`` synthesizes the patched RTL, writes the netlist patch and the
spare plan, runs the ECO on ``build/grade140/final/hekla_erc.odb`` and
streams the GDS. Figures below are from the ECO and the sign-off of
``hekla_erc-map-fix`` at 2a82d39, and from ``make map_fix_checks`` on that
layout.

The failing case on release 2.0
-------------------------------

The case ``map_one_word`` was written and run before the RTL patch. It ends
the ``one_beat`` run with a core reset and one-word map passes on
consecutive cycles into two free buffers, then whole tiles. ``make
map_fix_case_on_2_0`` plays release 2.1's testbench on release 2.0's RTL and
passes only when the run fails with the sequencer's assertion and missing
results (``build/map_fix/case_on_2_0.txt``)::

    hekla_sequencer.sv:205: [ProcAssertFail] concurrent assertion failed  Time: 173989833
    hekla_sequencer.sv:205: [ProcAssertFail] concurrent assertion failed  Time: 173996975
    one_beat: result 0 is 3000000000000000 (tile 0 invalid 1 degenerate 1 m 0 sy 0 sx 0),
        model 2fa3e7fffe6fff98 (tile 0 invalid 1 degenerate 0 m -23577 sy -26 sx -104)
    one_beat: the streams stop at pixel beat 2568 of 4100 and map word 4100 of 4100
    one_beat: 2 of 4 results arrived
    map words 0 to 2 accepted in cycles 24358, 24359 and 24360, pixel beat 0 in cycle 24358
    one_beat: counter UNPAIRED reads 2, model 0

Because whole tiles follow the one-word passes, the two results that do
arrive pair the one-beat pixel passes with the next tile's map passes, so
their values are wrong too, and the whole pixel passes after them find no
map pass and stall. The unit test of the map input (``make
map_fix_unit_on_2_0``) fails on release 2.0 with an opening beat accepted
into a buffer that a pass still holds. Both pass on release 2.1 (``make
map_fix_case``, ``make map_fix_unit``), where map word 2 waits until cycle
24401, 43 cycles after pixel beat 0.

Patch
-----

The patched RTL's synthesis at 7.142 ns on the updated kit has 35,571 cells
(603,800 um2) against release 2.0's 35,399, and two registers more. The
register names are otherwise equal. ``eco/map_fix/make_patch.py`` names the
changed registers and copies their fan-in cones from that synthesis, down
to register outputs and ports, whose nets the layout already has
(``build/map_fix/patch.rpt``)::

    registers: 6619 before, 6621 after
    added: u_map_input.claimed[0], u_map_input.claimed[1]
    changed: u_map_input.claimed[0], u_map_input.claimed[1], u_map_input.map_ready
    cone cells: 29
    new flip-flops: 2, scan twins of their synthesized cells
    D pins moved onto new cones: 1

The leaves are ``map_valid`` and ``map_last`` (read behind their input
buffers), the map input's ``opening``, ``buffer``, ``word[9:0]`` and
``map_ready``, the claim bits, the sequencer's ``map_state`` bits and the
configuration's ``cfg_valid`` and ``cfg_enable``. Moving ``map_ready``'s D
pin left five gates of its old cone without a load, and the ECO removed them
(a nor2, a21oi, nand2b, nand3 and nor3). The reference model did not change.
Sign-off's equiv and rtl checks and ``make map_fix_equiv`` prove the ECO's
netlist equal to the synthesis of the patched RTL and that equal to the RTL,
register by register with the spares taken out as listed.

Layout
------

``eco/map_fix/eco.tcl`` reads release 2.0 with both corners and both modes,
one scene a mode, and times on sign-off's parasitics (the open extractor,
scaled 1.12 and 0.88) with port delays from the reference arrivals, as
``flow/signoff_timing.tcl`` does for the grade. The new cells go to the mean
of their neighbours and are legalised with every release 2.0 cell locked,
within 24 um of that mean. Both claim bits hang on one new leaf buffer,
``map_fix_clkbuf_0``, beside ``clkbuf_leaf_525_clk_hub8830`` (20 um) on a
parent net with room and off the SRAMs' branch.

Each new flip-flop goes into its own 912-long chain, ahead of the nearest
flip-flop whose scan input does not come from one of the 328 registers that
drive the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - flip-flop
     - chain
     - length
     - spliced ahead of
   * - ``u_map_input.claimed[0]``
     - 2
     - 912 to 913
     - ``u_map_input.held_tag[0]`` (7 um)
   * - ``u_map_input.claimed[1]``
     - 4
     - 912 to 913
     - ``u_matcher.fifo[13][16]`` (96 um)

Chains 0 to 6 now hold 912, 912, 913, 913, 913, 912 and 913 flip-flops, and
chain 7 (``pclk``) 233. ``make map_fix_checks`` shifts all eight.

Repair runs only where sign-off's limits are missed, with release 2.0's cells
and the spares marked untouchable and locked, then the changed nets are
routed again, extracted, and repaired and routed a second time. The fill
goes back last.

Spares
------

``eco/map_fix/plan_spares.py`` places 61 clusters on release 2.0's layout:
three in each of the three macro channels (map buffers 0 and 1 and the edge
list), and 52 on a triangular lattice whose nodes reach every standard cell
within 140 um of their centre, each moved to the nearest place whose rows
are at most 70% full and kept 45 um from the pins and 30 um from the die
edge. Each cluster holds an inverter, a nand2, a nor2, an a21oi, a mux2, a
buffer (buf_2 in even clusters, buf_4 in odd ones) and a scan flip-flop,
with three tie-low cells on their 17 inputs. The ECO places them side by
side at the planned place and legalises them into the free sites, at most
52.3 um away, after the fix and with the fix's cells locked.

``make check_spare_spacing`` (``scripts/spare_spacing.py``) on the final
layout::

    measured: 42028 standard cells
    ties: 183 tie nets, 0 spare inputs not tied low, 0 spare outputs with loads
    pins: closest spare spare_c51_tielo_2 lies 26.3 um from pin map_data[4]
    distance: max 126.2 um, 99th percentile 111.6 um, median 61.9 um, limit 150 um
    spare_spacing: passes, 610 spares in 61 clusters, every one of 42028 cells within 150 um of a cluster

The capture register at (100, 1778) in map buffer 1's channel, which the
plan left 661 um from a cluster, is 45 um from cluster c06 in that channel.
The spares are 427 logic cells and 183 tie cells. The logic spares are 1.0%
of release 2.0's 42,035 instances and 1.3% of the 32,887 logic cells of its
synthesis, against about 1% in the plan. A reach of 150 um from the centre
would have taken 57 clusters (399 cells), with less room for the clusters'
spread against the 150 um limit.

Each probe sees its check fail with one spare off the list
(``make map_fix_probes``)::

    FAULT 282 cells lie over 150 um from the nearest cluster, worst max_cap10001 at 368.2 um
    FAULT 1 of 6622 scan flops are in no chain, first spare_c00_flop
    FAULT 6621 of 6622 scan flops are in a chain
    equiv: layout register spare_c00_flop has no partner

Changes
-------

``build/map_fix/eco/reports/changes.rpt``, with sign-off's frozen figures::

    release 2.0 instances, fill aside  42035
    added                              48
      patch flip-flops                 2
      patch gates                      29
      clock leaf buffers               1
      repair and antenna cells         16
    removed (old cone)                 5
    resized                            0
    moved                              0
    changed                            53 (0.126% of 42035, limit 0.5%)
    spares                             610 in 61 clusters

    sign-off: cells_added=658 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=553

Sign-off's frozen check keeps pins, pin order, outline, placement and the
clock tree, with the claim bits, the ``map_fix_*`` cells, the spares and the
five removed gates under ``except``, and reports no other change. Besides
the 268 nets whose pins changed, the router rerouted 285 nets whose pins did
not, to make room for the new cells' pins and the spares' tie wires.

Timing and figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup slack, slow corner
     - +0.231
     - +0.194
   * - hold slack, fast / slow
     - +0.036 / +0.148
     - +0.036 / +0.144
   * - shift setup, slow
     - +5.997
     - +5.997
   * - port skew
     - 0.112 ns
     - 0.112 ns
   * - SRAM lead, slow
     - 0.837 to 1.012 ns
     - 0.838 to 1.013 ns
   * - hold buffers
     - 0.04% (37)
     - 0.04% (37)
   * - cell area
     - 761,491 um2
     - 770,915 um2
   * - power, workload
     - 77.6 mW
     - 77.6 mW
   * - static drop
     - 0.07%
     - 0.07%
   * - utilisation (scan stage)
     - 53.17%
     - 53.17%
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst setup path is release 2.0's, ``u_map_store.read_buffer[2]`` to
``u_matcher.cand_offset[20]``. It lost 37 ps because its net ``_09432_``, a
0.17 pF net across map buffer 0's channel beside the channel's spare cluster
c05, was rerouted with a detour; its pins did not change. The ECO's own
timing agreed with sign-off's within 1 ps (+0.193 setup, +0.036 hold).

The new cone is the slowest part of the change. Before the changed nets
were routed the ECO saw no miss, but on the routed and extracted layout the
path from ``map_last`` to ``map_ready``'s D pin missed by 0.596 ns at the
slow corner: the cone is copied as synthesis sized it, with sizes chosen for
synthesis's own placement, and its cells stand up to 24 um from where their
neighbours' mean put them. The second round's setup repair mended it with
16 buffers, and no hold buffer was needed. Sign-off reads that path at
+0.377 ns, against +1.096 ns in release 2.0, and the claim bits' D pins at
+1.830 and +1.882 ns from ``map_valid``. At the fast corner the new
flip-flops hold by +0.185 ns or more, and the scan input of
``u_map_input.held_tag[0]``, now behind ``claimed[0]``, by +0.171 ns
(+0.192 ns from its old source in release 2.0).

The mutant that survives the draw is release 2.0's, ``u_edge_list.ren[0]``
held at 1. No bench rule was added for it (design review row E1), and it
stands in ``signoff/pending``.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
2a82d39, with an empty ``build/`` and 8 threads, rebuilt the frozen layout
and releases 1.0, 1.1, 2.0 and 2.1, and ended in ``SIGNOFF PASS`` for all
five configurations (``hekla_erc-map-fix`` with 30 checks passed, the same
figures as above) with every project check passing, exit 0, in 124 minutes.
Every layout came out equal in DEF to the one built here. Its rows of
``runs/signoff.csv`` were committed at 4ea648a, and ``signoff run
signoff/hekla_erc-map-fix.toml --release`` on this layout then passed with
nothing open::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=77.59 period_ns=7.142 setup_slack_ns=0.19377 hold_slack_ns=0.035923 ...
    SIGNOFF PASS hekla_erc-map-fix: 31 passed; not applicable: rebuilt, levels, faults

In that run's ``make map_fix_checks`` every project check and every probe
passed: scan shift through the eight chains, four-state reset on the
patched RTL and the netlist, TM2.bR, current density (Metal1 worst 11.8% of
its limit), utilisation 53.17% in the band of 52 to 56%, the clock report,
the spare spacing, the four spare probes, the equivalence proof with the
spares listed, the unit test and the new case on both releases.

Attempts
--------

1. Repair with the grade's margins (20% load, 15% slew, 0.04 ns hold) padded
   the SRAM input paths, whose hold of +0.036 ns is below that margin, with
   854 hold buffers. That broke the 0.5% bound, and the run was stopped.
   Repair now acts only on endpoints that miss sign-off's limits.
2. Sign-off then failed on two counts. The two new flip-flops were created
   with bare brackets in their names, which the extractor and the power
   check read as bus indices, so ten nets had no parasitics. And
   ``map_valid`` and ``map_last`` were read in front of their input
   buffers, because the ECO took a port net whose second load, an antenna
   diode, hid the buffer (port_buffers). The names are now escaped as the
   database keeps them, and antenna diodes are left out when the input
   buffer is found. The spare plan also kept cluster centres only 25 um from
   the pins, and one inverter landed 14.5 um from ``pix_data[28]``. The
   clearance is now 45 um.
3. The third run passed sign-off with every check but record, which needs
   ``--record``, and is the layout signed off above.

What was not done
-----------------

- The kit's extra DRC rules, which sign-off leaves out, ran once on
  release 2.1's GDS and found no marker ("The kit's extra DRC rules"). The
  deck's density rules were not run.
- Shift-mode and typical-corner timing of the ECO's own session were not
  compared with sign-off's beyond the worst slack of each scene.
