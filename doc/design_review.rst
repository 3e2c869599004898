Hekla-ERC design review
=======================

The plan was reviewed against the requirements by readers who had no part in
it. Each worked concrete cases through it step by step, recomputed its
budgets, and reported only the faults that a failing case could show. Rows R1
to R10 come from that review, and rows S1 to S4 from a second review of the
same kind after the fixes, some of which replace earlier fixes. The table
gives the fix that the specification now takes and the testbench run or flow
run that covers each fault.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A row pass ends in a grating of 4-pixel period, 62 records in its
       last 16 beats. The 12 lane stages that ``pix_ready`` cannot stop
       build a backlog of about 32 records against a 16-record queue, so
       records are lost, or the last one is written after the hand-over at
       cycle 24 while the matcher prefetches.
     - serious
     - The detector issues a run only while the records queued and the runs
       in the lanes stay within a credit limit ``C``. The hand-over point
       ``H`` follows from ``C``, records go only into a released buffer, and
       the prefetch depth follows from ``H``.
     - ``dense_end``
   * - R2
     - The last beat of a pass holds five crossings and there are four
       lanes. The fifth run issues a cycle late and its record is written at
       cycle 16, one past the limit of 15.
     - serious
     - The path of a single run is at most ``16 - ceil(8 / LANES)`` cycles.
       The divider forms only the 6-bit fraction, in three stages.
     - ``dense_end``, with eight crossings on the last beat and an assertion
       on the 15 cycles
   * - R3
     - Sixteen grating lines give 1,024 edges in 256 beats. At two records a
       cycle into the edge list, the pass takes about 1,260 cycles instead
       of 1,024.
     - serious
     - The specification states the throughput envelope (at most 32 runs in
       any 16 consecutive beats) and the bound for a denser pass, which is
       processed exactly but more slowly.
     - ``workload`` with its pass cycles and matched edges, and
       ``clustered``
   * - R4
     - The map hand-over has no idle cycle, so the next tile's row pass
       accumulates while the solver, with its single multiplier, still reads
       the previous tile's row sums.
     - serious
     - At each pass end the five sums are copied into a solver input set and
       cleared in the same cycle. A busy solver holds the copy, as completed
       by S2.
     - ``workload``, back-to-back tiles with different shifts and
       magnifications
   * - R5
     - Passes are paired by count alone. A spurious ``map_last`` at word
       511, or a core reset in mid-pass, shifts the map passes by one for
       good, and row edges are matched against column maps with no flag.
     - serious
     - Both streams carry a 2-bit pass tag, and passes pair by tag. A pass
       without a partner is dropped and counted, and the result is marked
       invalid, which S4 makes sticky.
     - ``framing`` with the ``late_tag`` case, ``core_reset``
   * - R6
     - A core reset alone returns the core to the reset configuration
       (threshold 150) while the APB side still reads back the values
       written. An APB reset alone does the reverse, and nothing sends the
       image again.
     - serious
     - After ``rst_n`` the core requests the whole image and holds
       ``pix_ready`` and ``map_ready`` low until it arrives. After
       ``presetn`` the APB side sends its reset image.
     - ``core_reset``, ``apb_reset``, ``reset_cdc``
   * - R7
     - The threshold changes from 150 to 100 between passes P and P+1. The
       last runs of P are selected at 150 but fitted with 100, an error of
       1.25 pixels with no flag, and the matcher applies a new gate about a
       pass late.
     - serious
     - The core snapshots the configuration at the first beat of each pass.
       The threshold travels with each run, and the gate with the edge list
       to the matcher.
     - ``config_change``
   * - R8
     - With the counters in the ``pclk`` domain behind a handshake of about
       60 ns an event, a pass that drops 76 records past 1,024 shows about 4,
       and three line-end drops in one cycle count as one.
     - serious
     - The counters count in ``clk``, take several events a cycle and
       saturate. The APB side reads a snapshot, taken by request and
       acknowledge.
     - ``drops``, ``apb``
   * - R9
     - The run 120, 120, 180, 120, 140, 120 at threshold 150 gives
       ``D = 0``, and a fit beyond its run wraps the 7.6-bit position to the
       far end of the line.
     - minor
     - A run with ``D = 0`` or a fit outside its run is dropped and counted
       as a fit drop. The first fix, which kept only the crossing pair, was
       replaced by S1.
     - ``drops``
   * - R10
     - The A_DIN hold at the slow corner is 1.05 to 1.22 ns, not 0.85 ns. It
       would take about 0.44 ns of hold cells on each of 384 pins, and in
       the ECO about three buf_2 a pin, 2.4% of the 6% change bound.
     - minor
     - The SRAM clock pins hang on an early branch of the tree and arrive
       0.6 to 0.8 ns before the registers' mean at the slow corner. The ECO
       reports swaps of withdrawn cells apart from other changes.
     - first routing run (record of the first routed layouts): the SRAMs
       lead by 0.628 to 0.714 ns, 309 hold buffers take 0.43% of cell area;
       the ECO reports 10,415 swaps apart from 1,350 other changes
   * - suggestion
     - Bar the delay cells, buf_1 and inv_1 from the frozen flow, so that
       the kit update finds nothing to swap.
     - none
     - Not taken. The frozen design is signed off with the kit as installed,
       so the ECO meets real withdrawn cells, and the early SRAM clock of
       R10 keeps the delay cells few.
     - none
   * - S1
     - The range check kept only fits within the crossing pair
       (``2 <= x <= 3``) and dropped good edges. The run 0, 0, 0, 170, 255,
       255 at threshold 150 fits at ``x = 3.08``, and the blurred edge 3, 20,
       75, 152, 220, 248 at 3.06. A straight feature edge has the same phase
       on every line, so whole edges vanished, and ``x = 3`` exactly
       overflowed the 6-bit fraction.
     - serious
     - Any crossing within its six-pixel run is kept. The integer part comes
       from comparing ``N`` with multiples of ``D`` and the fraction from the
       three-stage divider (the specification, Fitter).
     - ``drops``, range cases
   * - S2
     - The next tile's row sums could overwrite the solver's inputs while it
       was still solving. A sparse row pass after a dense column pass copies
       its sums three cycles after the solver starts. The solver budget of
       2,048 cycles was wrong too, because column passes can end about 1,030
       cycles apart.
     - serious
     - Each pass-end copy waits while the solver holds that set. The solver
       releases both sets within 1,000 cycles of the column pass's copy.
     - ``backpressure`` with the ``sparse_stall`` case
   * - S3
     - Sparse and blank passes escaped the back-pressure, so an edge list
       could be handed over before it was written. With the map stalled
       during map pass 0, a blank pixel pass 1 and a pass 2 with four edges
       for buffer 0 have all their beats accepted, and the hand-over at
       ``H`` finds no records written.
     - serious
     - The last beat of a pass is not accepted until the matcher has
       released that pass's edge-list buffer.
     - ``backpressure`` with the ``sparse_stall`` case, ``one_beat``
   * - S4
     - After a tag mismatch the streams could realign on the wrong tiles and
       report valid results, for example after a core reset while the map
       source continues, because a skipped tile moves the tags by two.
     - serious
     - Any synchronisation fault (framing, tag, unpaired pass, or a first
       tag other than 0) sets the sticky flag SYNC_LOST. Every later result
       is marked invalid until a core reset restarts both sources.
     - ``framing`` with the ``late_tag`` case, ``one_beat``

The reviewers found no fault in these items:

- the numerator and denominator of the fit against the reference
- the coverage of the nine candidates by the 16-pixel map window
- the fit of the macro pairs, their channels and the map corridor in the
  quadrants of the outline
- the pin counts
- the port budgets
- static IR drop and current density
- the widths of the 36-bit sums
- the scan plan

Release 1.1: minimum matched edges
----------------------------------

The rows below concern the change of release 1.1, with the test or run of
release 1.1 that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - C1
     - At the sustained rate, row pass P takes MIN_EDGES = 100 and ends with
       ``n`` = 150, and 200 is written before column pass P+1 starts. P+1
       starts in the matcher one cycle after the end item of P issues, and
       that item reaches the accumulator about eight stages later, when the
       matcher's copy already holds 200. The compare 150 < 200 makes a good
       tile degenerate. Two empty passes back to back put their end items
       one cycle apart.
     - serious
     - The value rides with the items of the pass through the matcher
       stages. The accumulator compares when the end item arrives and keeps
       only the sparse bit until the copy. The sequencer's two copies are
       part of the path.
     - the ``config_change`` run of release 1.1, which plays the min_edges
       case: writes between the passes of tiles at the sustained rate with
       ``n`` between the two values (tiles 2 and 3), and two one-beat empty
       passes back to back at 2,047 and 1,500, against the model
   * - C2
     - The plan counted about 80 flip-flops and 300 cells. Along the gate's
       path at 11 bits a copy there are at least 156 flip-flops and about
       390 cells. Synthesising the cones again would also replace the APB
       read mux and the solver's step control, about 1,100 to 1,450 changed
       instances against a bound of about 1,255.
     - serious
     - The size is restated as 160 to 250 flip-flops and 400 to 500 cells.
       The netlist patch at the read mux, the decode and the step control
       is made by hand, beside the existing gates.
     - the ECO change report by class against release 1.0 (859 added, 2.05%),
       with sign-off's frozen figures beside it ("Release 1.1: MIN_EDGES as
       a functional ECO on release 1.0")
   * - C3
     - A write of 0x800 stores 0 in the 11-bit field and turns the bound
       off, where a value over 1,024 was meant.
     - minor
     - Bits 31:11 of a write are ignored, as for every register, and the
       specification says so.
     - the ``apb`` run of release 1.1: writes of 0x800, 1,025, 2,047, 1 and
       all ones read back 0, 1,025, 2,047, 1 and 0x7FF
   * - C4
     - Release 1.0's register run expects ``apb_pslverr`` at 0x014 and
       writes all ones there, which sets MIN_EDGES to 2,047 in release 1.1.
     - minor
     - The testbench patch takes 0x014 out of the unmapped addresses. The
       comparison with release 1.0 allows for that change only.
     - every run of release 1.1, whose release 1.0 cases play at
       MIN_EDGES = 1 and give release 1.0's results, and the ``apb`` run
       without 0x014 among its unmapped addresses
   * - C5
     - At MIN_EDGES = 1 the sparse bit equals ``n`` = 0, so mutants of the
       compare and its carry survive.
     - minor
     - Cases at 0, ``n``, ``n`` + 1, 1,024, 1,025 and 2,047, and a write
       between passes.
     - the min_edges case in ``config_change``, ``core_reset`` and
       ``apb_reset``, and sign-off's mutant check on ``hekla_erc-min-edges``
   * - C6
     - With MIN_EDGES in the low bits of the image, every launch register
       bit of release 1.0 and its loads would move.
     - minor
     - MIN_EDGES takes image bits 28:18.
     - the ECO change report: no cell of release 1.0 is resized or moved,
       and no pin of ``image_held[17:0]`` changes net
   * - C7
     - The crossing entries name only ``cfg_enable``, ``cfg_gate`` and
       ``cfg_threshold``, and the frozen check of the kit-update ECO keeps
       the logic.
     - minor
     - The sign-off configuration of release 1.1 adds the new image bits to
       its crossing entries and keeps pins, pin order and outline, with any
       placement or clock tree exception listed.
     - sign-off's crossings and frozen checks on ``hekla_erc-min-edges``
   * - C8
     - About 134 new ``clk`` flip-flops stitched into the nearest chains
       leave the chains unequal.
     - minor
     - The new chain lengths are stated, and the longest bounds the shift.
     - the scan check of ``make min_edges_checks``, which shifts every chain
       of the release 1.1 netlist (longest 992)

The review found no fault in the image width, MIN_EDGES at 0, 1, 1,024,
1,025 and 2,047, the equality with release 1.0 at the reset value, a write
in mid-pass or during a transfer, either reset alone in mid-traffic,
framing faults, pairing drops, one-beat passes, result back-pressure, or
the timing of the compare at 115 MHz.

Release 2.0: 140 MHz speed grade
--------------------------------

The rows below concern the 140 MHz grade of release 1.1, with the run of the
grade that covers each. The grade was worked through the design as built and
the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - D1
     - The grade was first matched to an image source that delivers a pass
       every 7.3 us. At 7.142 ns a pass of 1,024 cycles takes 7,314 ns, so
       the block falls one pass behind about every 511 passes and has no
       cycle for the stalls that the specification allows.
     - serious
     - No source rate is claimed. The grade is specified by its clock,
       140 MHz, and the specification states what it delivers, about
       136,700 passes a second.
     - the ``workload`` run's pass cycles (1,024) in sign-off's testbench
       run of ``hekla_erc-140``, and sign-off's slack at 7.142 ns
   * - D2
     - A shallower register tree and a larger SRAM lead cannot both hold.
       The SRAMs receive the clock at 1.34 to 1.45 ns through four buf_8 and
       about 2.4 mm of wire, against a register mean of 2.1 ns. A tree
       0.4 ns shallower leaves a lead of 0.25 to 0.36 ns, and the read
       (about 7.55 ns against 7.142 ns plus the lead, less 0.1 ns of
       derate) fails by 0.15 to 0.26 ns on all 384 ``A_DOUT`` captures.
     - serious
     - The register tree keeps about its depth, and the extra lead comes
       from the SRAM branch, which the tree step measures before it puts any
       buffer ahead of a pair. The register tree is made deeper only if that
       branch cannot reach the lead. The lead is at least 0.6 ns at every
       macro, with 0.8 to 1.0 ns planned.
     - sign-off's setup at the slow corner on the ``A_DOUT`` captures, and
       the clock report's SRAM lead on the grade's built tree (``make
       grade_checks``)
   * - D3
     - The budget of the register paths was first worked with the kit as
       installed. With the updated kit the matcher's worst path
       (``fifo_read`` to ``head_addr_even``) has +1.02 ns at 8.695 ns and so
       misses by 0.53 ns at 7.142 ns, and the scan flip-flop's setup is
       0.55 to 0.64 ns at the slews of that path, not 0.34 ns.
     - minor
     - The budget is restated from release 1.1's figures. Sizing and a
       data-slew target are to close the path, and a registered one-hot read
       pointer for the prefetch queue is named as the RTL change, made at
       placement only if they fall short.
     - placed timing at the slow corner with scan flip-flops, clock gates,
       derates and uncertainty, in the grade's run record
   * - D4
     - A target of no router markers at the notch cannot be met. The markers
       lie between the map pins on the notch's edges and the notch itself,
       which the router takes as an obstruction, so they stay while the pins
       stay.
     - minor
     - No such target. Sign-off's routing check judges the routing, and the
       router's markers are counted and listed.
     - sign-off's routing check on ``hekla_erc-140``, with the markers
       listed in the grade's run record
   * - D5
     - 5 to 10% more cell area in the fixed core gives a utilisation of
       53.0 to 54.1%, outside the frozen design's check band of 52 +/- 1%.
     - minor
     - The grade's utilisation check takes its own band of 52% to 56% from
       the specification, and the frozen design's band stays.
     - the grade's utilisation check in ``make grade_checks``
   * - D6
     - ``res_ready`` drives 66 registers, not 130, and the SRAM input setup
       reaches 0.97 ns on ``A_MEN`` and ``A_WEN``, not 0.85 ns. The margins
       still hold.
     - minor
     - Both figures are corrected in the budgets.
     - sign-off's port budgets and SRAM input setup on ``hekla_erc-140``

The review found no fault in the port budgets at 7.142 ns, the SRAM read
against the Liberty, the SRAM input setup and hold with the larger lead, the
read capture's hold at the fast corner, the derate on unshared insertion, the
pass-rate arithmetic, the power estimate with its drop and current-density
margins, the pin counts, the fitter path against its 13-cycle bound at three
lanes, the minimum reset length at 140 MHz, the clock-crossing bounds, or
the locked limits' period taken as a longest period.

Release 2.1: the map-store fix
------------------------------

The rows below concern release 2.1, the map-store fix and the spare cells
on release 2.0's layout, with the run of release 2.1 that covers each. The
fix and the ECO were worked through the design as built, the buffer states
of the specification and release 2.0's layout. The runs are recorded in
"Release 2.1: the map-store fix as a functional ECO".

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - E1
     - A testbench rule on every macro's enables was planned for the
       surviving mutant (edge-list read enable held at 1). The testbench
       may not reach inside the design, it also runs on flat netlists in
       which the macro's hierarchical name does not exist, and mutants are
       simulated without assertions. The rule would also fail on correct
       RTL, because the matcher enables both map banks on every issue, and
       the second word is never used for an edge at pixels 0 to 3 or in a
       window that starts in a line's last word.
     - serious
     - No testbench check. The mutant changes only reads that no output
       uses, and the survivor stays listed in ``signoff/pending`` with that
       reason.
     - sign-off's mutant check on ``hekla_erc-map-fix``, with the
       survivor's row in ``signoff/pending``
   * - E2
     - Spare clusters kept out of the macro channels would leave a capture
       register in map buffer 1's channel, at (100, 1778), 661 um from the
       nearest cluster, every cell of buffer 0's channel at least 211 um
       away, and the far end of the edge-list channel 674 um away, against
       150 um.
     - serious
     - Clusters of their own inside each channel, about every 300 um. The
       channel rows are 45 to 57% full.
     - ``scripts/spare_spacing.py`` (``make check_spare_spacing``), and its
       probe with one cluster removed (``make check_spare_spacing_probe``)
   * - E3
     - Spare scan flip-flops in no chain fail the project's scan-chain count
       ("n of m scan flops are in no chain") and its floorplan check. A
       spare flip-flop has no partner in the synthesized netlist, so the
       project's equivalence proof with paired registers fails. Dropping
       the spare flip-flops would leave no spare state for a later
       metal-only fix, which this fix (two claim bits) would itself have
       needed.
     - serious
     - The listed spare instances are an exception, with its reason, in
       both checks and in the proof, and each is seen to fail with a spare
       flip-flop left off the list. Sign-off's own proofs accept spares.
     - ``make check_scan`` and the project's equivalence proof on release
       2.1, and the probes ``check_scan_spare_probe``, ``check_floorplan_spare_probe``
       and ``equiv_spare_probe``
   * - E4
     - Splicing both claim bits into the nearest chain would make it 914 or
       915 long against 912 or 913, behind the registers that drive the
       SRAM inputs, whose nets carry the grade's binding hold
       (``u_map_store.din[100]`` to ``A_DIN[36]``, +0.036 ns at the fast
       corner).
     - minor
     - One new flip-flop to a chain, into two chains of 912, and none
       behind the 328 SRAM input registers.
     - scan shift through every chain of release 2.1 (``make
       check_scan``), the chain lengths in the run record, and sign-off's
       hold at the fast corner on ``hekla_erc-map-fix``

The review found no fault in the claim bits with one-word passes on
consecutive cycles after a reset into both buffers, passes of two or more
words, the early free while the matcher's last three reads remain, an
unpaired drop, a core reset in mid-pass, the new logic's timing off the
``map_valid`` input path, the bound of 0.5% on changed instances, or the
frozen check's keep list with the old cone listed as an exception.

Release 2.2: power recovery on the 140 MHz grade
------------------------------------------------

The rows below concern release 2.2, the clock gates inferred by synthesis in
a new layout of release 2.1's RTL, with the run of release 2.2 that covers
each. The gating was worked through release 2.1's RTL with both patches,
the kit's Liberty and the grade's flow and records. The runs are recorded in
"Release 2.2: power recovery by clock gating".

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - F1
     - Each enable was to be judged at placement, but placed timing runs on
       ideal clocks, so a gate's clock pin is timed at its flip-flops' edge.
       After the tree the pin is earlier by the gate's 0.29 to 0.47 ns and a
       leaf buffer's 0.25 ns, 0.48 to 0.67 ns with the early derate. An
       enable with +0.1 to +0.5 ns of placed slack would pass and then miss,
       with its multiplexer gone and the gate barred from repair.
     - serious
     - Every gate's clock pin gets an ideal latency of -0.6 ns at placement,
       and synthesis asks 0.6 ns of setup on the gating checks. The checks
       are judged again with propagated clocks right after the tree, and a
       group whose enable misses is left ungated by the synthesis's
       exceptions and synthesized again.
     - the gating reports at placement and on the tree
       (``build/low_power/reports/4_place_gating.rpt``,
       ``5_cts_gating_tree.rpt`` and ``5_cts_gating.rpt``), and sign-off's
       slack at the slow corner on ``hekla_erc-low-power``
   * - F2
     - A gate of drive strength 1 could be left with no tree below it. The
       APB GATE register (9 flip-flops, about 36 fF) would rise in about
       155 ps at the typical corner against sign-off's clock-pin slew of
       150 ps, and its fanout of 9 exceeds sign-off's limit of 8. The floor
       of eight flip-flops for a gate was argued on cost, while a gate pays
       for itself from two or three.
     - serious
     - A buffer under every gate, inserted after the tree where the builder
       left none, and fanout and clock-pin slew checked on every gated net
       in the flow's clock report. The smallest gated group, four
       flip-flops, is chosen from the synthesized group sizes and stated.
     - the clock report (``make check_clock STAGE=low_power``), and
       sign-off's electrical and clocks checks on ``hekla_erc-low-power``
   * - F3
     - The saving was overstated. A gated flip-flop's data pin follows its
       shared write bus (0.25 to 0.4 transitions a bit a cycle, 20.6 fJ
       each), about 1.7 mW. About 203 ``pclk`` flip-flops save 1.3 uW each
       at 50 MHz, not 3.7 uW, which is 0.5 mW less. The gates take about
       0.3 mW. The estimate is about 68 mW, so an aim of 66 mW is out of
       reach and the goal leaves a margin of 1 mW.
     - serious
     - The aim of 66 mW is dropped. The gated netlist's power is estimated
       in synthesis with the workload's activity before layout. Holding the
       SRAMs' ``din`` in cycles without a write is the reserve, made if that
       estimate leaves less than 1 mW below the goal.
     - the synthesis estimate in the run record, and sign-off's power on
       the workload against 69.0 mW on ``hekla_erc-low-power``
   * - F4
     - About 50,000 um2 less in the core of 3,010,237 um2 gives a
       utilisation of about 51.5%, not 50%, and no band was set.
     - minor
     - Utilisation of about 51.5%, checked against a band of 50% to 54%.
     - ``make check_utilisation STAGE=low_power``
   * - F5
     - The result queue was counted among the gated flip-flops and also
       kept on the ungated tree as port registers. ``res_data``,
       ``res_valid`` and ``tail_valid`` are ``res_ready``'s 66 registers,
       and only the tail entry's 64 data bits can be gated.
     - minor
     - The gated list names the tail entry only, and the kept set names
       the 66 registers.
     - the gate list by unit (``build/low_power/reports/clock_gates.csv``),
       and sign-off's port budgets on ``res_*``
   * - F6
     - A change at an SRAM pin cannot be proved at its unit. Removing the
       matcher's masked second-bank read changes ``A_MEN`` and ``A_REN``,
       which the register-by-register proof compares at the macros, and a
       power report by instance cannot show whether read data are used.
     - minor
     - An RTL change is proved at the top's ports against release 2.1 with
       the SRAMs' models in both, or, for held ``din``, by showing that
       ``A_DIN`` differs only where its macro is not written.
     - the proof named in the run record for any RTL change of release 2.2,
       none if the synthesis estimate leaves 1 mW below the goal
   * - F7
     - The scan probe assumed every functional enable low while the chains
       shift, but the prefetch queue's ``fetch_valid`` and ``fifo_write``
       are in the chains, so the enables follow the shifted data. The SRAM
       input registers load every cycle and have no multiplexer to remove.
       The SRAM lead is taken against the mean of all register clock pins,
       which gating about 45% of them moves.
     - minor
     - The probe is the shift failing with one ``SCE`` tied low. The SRAM
       input registers keep the ungated tree, and the lead is measured
       against the mean of all registers within the grade's window, with
       the gated registers' mean arrival against the others reported.
     - ``make check_scan`` and ``make check_scan_gate_probe`` on release
       2.2, and the clock report's SRAM lead

The review found no fault in the flip-flop counts (850 in the prefetch
queue, 966 in the edge writer's banks, 245 in the solver's input sets and
328 SRAM input registers), the entry activity of about 3%, the clock energy
of a flip-flop from the Liberty, the ports' cycle behaviour under inferred
gates, sign-off's proof with gates read as enables, the crossings of gates
driven from a synchroniser, hold at the gates, the enables of the storage
arrays, the port budgets of enables fed from ports, the spares, or the bar
on the gate cell.

Release 2.3: dropped snapshot requests answered with an error
-------------------------------------------------------------

The rows below concern release 2.3, the error answer to an ignored SNAPSHOT
write as a metal-only ECO on release 2.2's layout, with the run of release
2.3 that covers each. The change was worked cycle by cycle through the APB
slave and the snapshot request of release 2.2's RTL with both patches, the
locked testbench, the rules of release 2.2's gated netlist, the spare plan
and sign-off's frozen check. No serious fault was found.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - G1
     - A SNAPSHOT write sees SNAPSHOT_BUSY set in its setup phase, and
       ``presetn`` holds its access phase. The error register has no reset
       and loads on every edge, while the reset clears ``request`` and the
       synchronised acknowledge, so the write completes after the reset
       without an error and starts a snapshot. A rule judged in the setup
       phase predicts an error, and a testbench written from it fails on
       correct RTL.
     - minor
     - The flag is judged in the cycle before the completing access cycle,
       which is the setup phase outside the APB reset. A transfer held over
       ``presetn`` gets no error and starts a snapshot.
     - the APB reset run's case of a write held over ``presetn`` while busy
       (``make snapshot_error_bench``)
   * - G2
     - The error flip-flop's data pin and the request's set input move from
       their present drivers to the spare logic, so a target that lets only
       spares and tie cells change connection fails on the first
       difference.
     - minor
     - The connections that may change are those of the used spares, their
       tie cells and the two load pins, each listed.
     - the ECO's connection list against release 2.2's DEF (``make
       snapshot_error``,
       ``build/snapshot_error/eco/reports/connections.rpt``), and sign-off's
       frozen check with base layers, pins, pin order and outline (``make
       snapshot_error_signoff``)
   * - G3
     - Spare clusters lie about 235 um apart on their lattice. Removing one
       cluster in release 2.1's probe left 282 cells beyond 150 um (368 um
       at worst), so the spacing check as it stands fails once the clusters
       by the APB logic are partly used.
     - minor
     - Distances are measured to complete clusters, and the bound is
       excepted with its reason only for cells whose nearest cluster is a
       named partly used one. The check's other faults stay.
     - the spacing check with its exception, and its probe with a cluster
       removed (``make snapshot_error_checks``)
   * - G4
     - A write whose flag clears between setup and access was accepted by
       release 2.2 and is refused by release 2.3, so the change is not
       confined to the error answer. The locked testbench writes the
       following request at exactly the latest time at which the
       specification lets the flag clear, with no cycle of margin.
     - minor
     - The interface manual's rule and contention row state that the flag
       is judged in the setup phase and name the changed case. The
       testbench patch waits for SNAPSHOT_BUSY to read 0 before that
       request.
     - ``make snapshot_error_bench`` on release 2.3's RTL, ``make
       snapshot_error_bench_on_2_2``, which passes only when the changed
       testbench fails on release 2.2's RTL in a snapshot case, and the
       netlist runs in sign-off
   * - G5
     - Judging the rewired nets' hold with the router's parasitics repeats
       the method that read hold optimistically before the mend in "The
       flow's timing against sign-off's" (+0.198 against sign-off's
       +0.179 ns).
     - minor
     - The ECO's timing uses the grade's sign-off-matched extraction and
       port timing, as release 2.1's ECO did.
     - sign-off's hold at the fast corner and in the shift mode (``make
       snapshot_error_signoff``)

The review found no fault in the two-term change for single, back-to-back
and erroring transfers, the flag clearing between setup and access, a read
of SNAPSHOT while busy, either reset alone or both in mid-handshake, the
first cycle after each reset, the gated netlist (neither flip-flop is behind
an inferred gate), a six-cell build from two clusters' spare kinds,
sign-off's frozen, equivalence, structure, crossing and antenna checks on a
metal-only layout, or the APB paths' timing.

Release 3.0: the compact derivative
-----------------------------------

The rows below concern release 3.0, release 2.3's netlist laid out anew in a
rectangle at 64% utilisation with the map port on the north edge, with the
run of release 3.0 that covers each. The review took the outline arithmetic
against the macro LEF and the records of releases 2.0 to 2.3, the flow's pin
placement, the SRAM read and clock paths, routing over the macros, the grid,
power, scan and the run time of the rebuild. The runs are recorded in the
run record "Release 3.0: the compact derivative in a rectangle".

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - H1
     - The project places pins at 4.8 um, so the 69 map pins need 331 um
       of the north edge, while the corridor between the map pairs' halos
       was planned at about 171 um. About 29 pins would stand over a map
       macro, which blocks Metal1 to Metal4, with only the margin above
       it, so they could not reach the map port. The L split these pins
       over the notch's two edges.
     - serious
     - Every map pin stands over the corridor. The pins are placed at
       2.4 um (five Metal2 tracks) and centred on the corridor, 163.2 um of
       pins in 179.52 um.
     - the floorplan check of release 3.0, which names each map pin's
       place against the corridor (``make compact_checks``), and
       sign-off's routing check and port budgets on ``map_*``
       (``hekla_erc-compact``)
   * - H2
     - Detailed routing was to start only with no global-route overflow,
       but every signed-off L layout of this netlist had some (15 tracks
       in release 2.0, 3 gcell edges in release 2.2) with every layer's
       capacity in use. At about 52% local density that gate would stop
       the work or force a change that the L never needed.
     - serious
     - Detailed routing starts with overflow no worse than the L's, none
       at a channel's mouth or in the corridor, and placed timing nearly
       met. The detailed route must end clean, and the router's markers
       are counted.
     - the global-route figures of both arrangements (``make
       compact_groute`` and ``make compact_stack_groute``) in the run
       record, and sign-off's routing check on ``hekla_erc-compact``
   * - H3
     - The margins take about 68,500 um2, so at 63% utilisation the die
       would be about 2,555,000 um2, over the locked 2,540,000 um2. The
       bound allows 63.4% at the least.
     - minor
     - The utilisation band is 63.4% to 66%.
     - the utilisation check against that band (``make compact_checks``),
       and sign-off's goal on ``die_area_um2``
   * - H4
     - The read capture registers were to meet in the corridor. The
       ``A_DOUT`` delay table ends at 64 fF, and a capture there would hang
       up to about 780 um of wire on each output.
     - minor
     - The capture registers stay in the channels at the macros' pins.
     - sign-off's slew and capacitance checks on the ``A_DOUT`` nets, and
       the SRAM read path's slack at the slow corner
       (``hekla_erc-compact``)
   * - H5
     - One example arrangement put the edge-list pair along the south edge
       under the hub, where the 103 south pins and the ``clk`` entry are.
     - minor
     - The second arrangement stacks the four map macros in the northwest
       instead. An arrangement with a macro on the south edge must keep
       those pins clear of it.
     - the floorplan check's pins by edge (``make compact_checks``)
   * - H6
     - Eight chains within two flip-flops of each other cannot be had with
       the ``pclk`` chain at 233 flip-flops against 912 or 913.
     - minor
     - Chains 0 to 6 are balanced within two flip-flops, and chain 7
       holds the 233 ``pclk`` flip-flops.
     - the scan-chain report and the shift simulation (``make
       compact_checks``)
   * - H7
     - ``make signoff`` took 187 minutes at release 2.3, and each earlier
       new layout added 25 to 30 minutes. Building the second arrangement
       there as well would lengthen every clean sign-off further.
     - minor
     - The second arrangement is a run record, built up to the global
       route only, and ``make signoff`` builds only the chosen layout.
     - the run time of the clean ``make signoff``, in the run record

The review found no fault in the macro area (6 x 784.48 x 191.34 um), the
numerator and the core at 64%, the locked bound against the L's die, static
drop and current density on the smaller grid, power against the goal, the
SRAM clock lead on shorter branches, or the path from the map read to the
matcher, which is shorter than in the L.

Release 4.0: the long-tile derivative
-------------------------------------

The rows below concern release 4.0, release 2.3's function on tiles of
128 x 128 pixels with six 1024 x 64 macros, laid out by release 3.0's plan
at 8.695 ns, with the run of release 4.0 that covers each. The review took
the plan against the kit's views of both macros, the specification's
matcher, accumulator, solver, registers and throughput rules, the patches
of releases 1.1 to 2.3, and release 3.0's floorplan script and run record.
It found two serious faults and five minor ones. The runs are recorded in
the run record "Release 4.0: the long-tile derivative on 1024 x 64 macros".

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - I1
     - The plan set the tile length by a parameter of the RTL, which edits
       ``rtl/`` after the RTL freeze and the locked testbench under
       ``tb/``. Release 1.1's patch alone has 70 hunks that apply to
       ``rtl/`` by context (the accumulator's ``[10:0] column_n`` among
       them), so releases 1.1 to 3.0 would no longer build. Sign-off's
       testbench cannot override a parameter either, so the derivative's
       testbench would run 64-line tiles.
     - serious
     - ``rtl/``, ``tb/`` and the locked cases stay as they are. The
       derivative's RTL and testbench are patches applied after release
       2.3's to a copy in its build folder, with a design description of
       its own. The model takes the line count as a parameter whose default
       writes every existing case byte for byte.
     - ``signoff lock`` on ``hekla_erc-tile128``, the model's tests
       (``python3 -m unittest tests/test_model.py``), which regenerate
       ``tests/cases`` byte for byte at 64 lines and
       ``tests/cases_tile128`` at 128, and the clean ``make signoff``,
       which rebuilds releases 1.0 to 3.0 equal in DEF beside release 4.0
   * - I2
     - The plan widened the sums to 37 bits for ``Suu`` = 2^35, which needs
       2,048 edges at ``u`` = -4,096. The line-end rule keeps every crossing
       pair two pixels from its line's ends, and a line gives one record a
       pair at most, so ``Suu`` stays below 2,048 x 3,968^2 (0.94 x 2^35),
       inside the signed 36-bit range. The limit case of the plan could not
       be driven from the ports.
     - serious
     - The specification derives each sum's bound from the line-end rule.
       The 36-bit add stays, and only the copied fields widen (``n`` to 12
       bits). The limit case is the largest ``Suu`` that the ports can
       produce, records at both ends of every line, checked exactly against
       the model.
     - the ``clustered`` run with ``suu_max`` on the RTL and the final
       netlist (``make tile128_bench``, ``make tile128_bench_netlist``), the
       model's tests of the sum bound and of ``suu_max``, and the bound
       table of "Hekla-ERC specification", section "Sums and widths of
       release 4.0"
   * - I3
     - The plan started detailed routing only with no global-route
       overflow, the gate that row H2 replaced.
     - minor
     - Release 3.0's rule holds. The overflow must be no worse than the
       signed-off layouts', with none at a channel's mouth or in the
       corridor, and is reported. None is expected at about 41% local
       density.
     - the global-route figures of both arrangements (``make
       tile128_groute``, ``make tile128_alt_groute``) in the run record
       "Release 4.0: the long-tile derivative on 1024 x 64 macros", and
       sign-off's routing check on ``hekla_erc-tile128`` in the clean
       ``make signoff``
   * - I4
     - The power estimate took the slow corner's energy ratios of the two
       macros (22% more a read, 30% more a write). Sign-off measures power
       at the typical corner, where the 1024 x 64 takes 33% more a read and
       39% more a write.
     - minor
     - The estimate is about 62 mW, under the goal of 69.0 mW.
     - sign-off's power on the workload (``hekla_erc-tile128``) in the
       clean ``make signoff``, stated by class against release 3.0's in the
       run record
   * - I5
     - Release 2.3's testbench already has sign-off's maximum of twelve
       runs, which must stay under 40 s together. Every counterpart at 128
       lines doubles its cycles, and the new cases add more.
     - minor
     - The new cases go into the existing runs, and the total time of the
       first working testbench is measured and recorded against 40 s.
     - sign-off's testbench check on ``hekla_erc-tile128`` in the clean
       ``make signoff``, and the times of both it and ``make
       tile128_bench`` in the run record
   * - I6
     - The limit cases named a record on line 127 of a column pass, which
       releases 1.0 to 3.0 already had. The limits that move are line 127
       of the row pass and column-pass records beyond pixel 63.
     - minor
     - The cases cover row-pass line 127 (map words 2,032 to 2,047 and the
       wrap of the bank address) and column-pass records beyond pixel 63
       (``W`` = 16, ``u`` > 0).
     - the ``dense_end`` run with ``last_line`` and the ``clustered`` run
       with ``column_far`` on the RTL and the final netlist (``make
       tile128_bench``, ``make tile128_bench_netlist``), and the model's
       tests of both cases
   * - I7
     - A 12-bit MIN_EDGES changes more than its field. Bits 31:12 of a
       write are ignored, a write of 0x800 stores 2,048, the configuration
       image grows by one bit, sign-off's allowance for an unread
       ``apb_pwdata[11]`` no longer holds, and the ``pclk`` chain is no
       longer 233 flip-flops.
     - minor
     - The specification and the interface manual state each of these, and
       the balance rule of the chains covers chains 0 to 6 only.
     - the register table of "Hekla-ERC interface", section "Release 4.0:
       the long-tile derivative", the ``apb`` run and the
       ``config_change`` run with ``min_edges_2048``, sign-off's structure
       check of ``hekla_erc-tile128`` with its list of unread inputs, and
       the scan-chain report and shift simulation of ``make
       tile128_checks``

The reference model shows the premise of I2, that the line-end rule keeps
``|u|`` at most 3,968 for every edge, to be wrong. The fit of a record may
land anywhere in its six-pixel run, so a record of pair 2 can lie at ``P``
= 0 (``u`` = -4,096) and one of pair 124 at ``P`` = 8,191 (``u`` =
+4,095). The bound on the sums still holds, because a line
gives at most one record a pair. The largest ``Suu`` of 2,048 edges is
30,740,513,792 (0.895 x 2^35), inside the signed 36-bit sums and below the
review's 2,048 x 3,968^2, so the fix of I2 stands ("Hekla-ERC
specification", section "Sums and widths of release 4.0").

The review found no fault in the 1024 x 64 read at 8.695 ns with a lead of
0.6 to 1.2 ns (about 0.8 to 1.4 ns left), the lead of about 1.35 ns that
7.142 ns would need, the macro and outline arithmetic (528 rows, 63.9%,
about 3,611,000 um2 of die, with 63.4% still inside the locked bound), the
pin fit, the memory sizes, the buffer hand-over and the prefetch bound at
passes of 2,048 cycles, the solver's widths and time, or one-beat passes,
framing at beat 2,047, resets, configuration changes and the counter
snapshot.

The derivative's first gated synthesis has 679,803 um2 of cells with every
flip-flop at the area of its scan twin, against the estimate of about
672,000 um2 that the review checked, so the outline has 529 rows and a die
of 3,617,814 um2 at 63.99%. With that numerator 63.4% would round up to 534
rows and 3,651,625 um2, just over the locked bound, which sign-off's goal on
the die area holds ("Hekla-ERC specification", section "Outline of release
4.0").
