Hekla-ERC specification
=======================

Hekla-ERC is the edge-feature registration comparator of a die-to-database
reticle inspector. It receives each 128 x 64-pixel image tile twice, first by
rows and then by columns, finds every threshold crossing, fits the crossing
to 1/64 pixel, matches each image edge against the rendered database edge map
of the same pass, and returns the x and y shift and the magnification of the
tile. The block is flat, on IHP SG13G2, with a 115 MHz core clock and six
512 x 64 single-port SRAM macros.

The fitter arithmetic follows "Design Space Exploration for High-Accuracy
1-Dimensional Edge Detection", section III-A (equations 2 and 3) and figure 7.
Ports and registers are specified in the interface manual, Hekla-ERC
interface. This document gives the function, the formats, the pipeline and
the physical plan of release 1.0, which is the frozen design and its ECO
under Kit update. Release 1.1 adds a lower bound on the matched edges of a
pass (Release 1.1: minimum matched edges). Release 2.0 runs the function of
release 1.1 at 140 MHz in a new layout (Release 2.0: 140 MHz speed grade).
Release 2.1 fixes a fault of the map store in release 2.0 and places spare
cells for later changes (Release 2.1: the map-store fault fixed on the
140 MHz grade). Release 2.2 lowers the power of release 2.1 with clock gates
inferred by synthesis, in a new layout that replaces release 2.1 in the chip
(Release 2.2: power recovery on the 140 MHz grade). Release 2.3 answers a
SNAPSHOT write that it ignores with an error (Release 2.3: dropped snapshot
requests answered with an error). Release 3.0 lays out release 2.3's netlist
anew in a rectangle with the map port on the north edge (Release 3.0: the
compact derivative). Release 4.0 runs release 2.3's function on tiles of
128 x 128 pixels with six 1024 x 64 macros, laid out by release 3.0's plan
in a taller rectangle at 115 MHz (Release 4.0: the long-tile derivative).

Tiles and passes
----------------

A tile is 128 pixels wide (x) and 64 pixels high (y), 8-bit unsigned
intensity. Each tile is sent as two passes of exactly 1,024 beats of eight
pixels:

.. list-table::
   :header-rows: 1

   * - pass
     - tag bit 0
     - lines
     - pixels a line
     - beats a line
     - pixel order in a line
   * - row
     - 0
     - 64 (y = 0 to 63)
     - 128
     - 16
     - x ascending
   * - column
     - 1
     - 128 (x = 0 to 127)
     - 64
     - 8
     - y ascending

Beat ``j`` of line ``l`` carries pixels ``8j`` to ``8j+7`` of that line,
pixel ``8j+k`` in bits ``8k+7:8k``. The pass tag is the pass number modulo 4,
so tags run 0, 1, 2, 3, 0 and a tile is a row pass with an even tag followed
by a column pass with the next tag. Both sources restart at tag 0 after a
core reset.

The map stream carries the rendered database edge map of the same pass in the
same word order (word ``w`` of a pass covers the pixels of beat ``w``), one
byte a pixel:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7
     - valid: a database edge lies in this pixel
   * - 6
     - polarity: 1 rising (dark to bright along the line), 0 falling
   * - 5:0
     - offset of the edge within the pixel, in 1/64 pixel

A valid map byte at pixel ``q`` of a line places a database edge at
``E = 64q + offset`` in 1/64 pixel, measured along the line from the centre of
pixel 0. Image positions use the same origin.

Crossing detection
------------------

A pixel is high when its value is at least the pass's threshold ``th``.
A crossing lies between pixels ``p`` and ``p+1`` of a line when exactly one of
them is high. Its polarity is 1 (rising) when pixel ``p+1`` is high. The run
of a crossing is the six pixels ``p-2`` to ``p+3``; the crossing pair sits at
run positions 2 and 3.

The detector judges crossing ``p`` when the beat that holds pixel ``p+3``
arrives, so it looks at a 13-pixel (104-bit) window: the last five pixels of
the previous beat of the same line and the eight pixels of the new beat.
Pairs ``p = 8j-3`` to ``8j+4`` belong to beat ``j``. At the last beat of a
line the detector also judges the pairs ``p = L-3`` and ``L-2`` (``L`` pixels
a line), whose runs pass the line's end.

A crossing whose run leaves its line (``p < 2`` or ``p > L-4``) is dropped
and counted as a line-end drop. Every other crossing is issued as a run to a
fitter lane, lowest ``p`` first. A beat with ``n`` runs takes
``ceil(n / LANES)`` detector cycles, so it costs ``ceil(n / LANES) - 1``
cycles. ``pix_ready`` is low for them once the input and skid registers are
both full, which at one beat a cycle is after the second beat that follows.
Gaps in the stream absorb them. The threshold used to select a run travels
with it to the fitter.

Fitter
------

Each lane takes one run a cycle and is fully pipelined. With run pixels
``y0`` to ``y5`` and threshold ``th``:

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - range
   * - b0
     - y0 + y1 + y2 + y3 + y4 + y5
     - 0 to 1,530 (11 bits)
   * - b1
     - y1 + 2 y2 + 3 y3 + 4 y4 + 5 y5
     - 0 to 3,825 (12 bits)
   * - N
     - 105 th + 15 b1 - 55 b0
     - -84,150 to 84,150 (18 bits signed)
   * - D
     - 6 b1 - 15 b0
     - -22,950 to 22,950 (16 bits signed)

The least-squares crossing lies at ``x = N / D`` pixels from run position 0
(the reference's ``(th - b) / m`` with the constant inverse matrix). The
lane normalises the sign, ``Dn = |D|`` and ``Nn = N`` when ``D > 0`` or
``-N`` when ``D < 0``, and then:

- drops the run (fit drop) when ``D = 0``, ``Nn < 0`` or ``Nn >= 6 Dn``;
- otherwise forms the integer part ``i = floor(Nn / Dn)`` (0 to 5) by
  comparing ``Nn`` with ``Dn``, ``2Dn``, ``3Dn``, ``4Dn`` and ``5Dn``, and
  the remainder ``R = Nn - i Dn``;
- forms the fraction ``f = floor(64 R / Dn)`` (0 to 63) in a restoring
  divider of three stages, two quotient bits a stage.

Any crossing within its six-pixel run is kept, because a fit that lands
outside the crossing pair is normal for a blurred or asymmetric edge (run
0, 0, 0, 170, 255, 255 at threshold 150 fits at x = 3.08). The position of
the edge is ``P = 64 (p - 2 + i) + f`` in 1/64 pixel, truncated toward zero.
Since ``p - 2 >= 0`` and ``p + 3 <= L - 1``, ``P`` lies in ``0`` to
``64 L - 1`` and never wraps.

Edge records and the edge list
------------------------------

An edge record is 32 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 12:0
     - position ``P``, 7.6 bits (pixel and 1/64 pixel)
   * - 19:13
     - line number ``l``
   * - 20
     - polarity
   * - 31:21
     - zero

Records of a pass are numbered in the order of their crossings in the raster
(line ascending, ``p`` ascending). The edge writer packs records ``2k`` and
``2k+1`` into bits 31:0 and 63:32 of edge-list word ``k``; an odd last record
leaves bits 63:32 of its word unspecified. A pass holds at most 1,024 records
(512 words); later records are dropped and counted as overflow drops. The
edge list has two macros, buffer ``b`` holding passes whose tag has bit 0
equal to ``b``.

Records already in the lanes cannot be stopped by ``pix_ready``. The detector
issues a run only while the records queued in the writer plus the runs in the
lanes stay within a credit limit ``C``. The writer drains up to two records a
cycle. The values of ``C``, the hand-over point ``H`` and the matcher's
prefetch depth are given under Pipeline and latency.

A pass whose buffer still holds an earlier pass that the matcher has not
released cannot be written. The writer then holds its records, credits stop
the detector, and the last beat of the pass is not accepted until the matcher
has released that buffer. The hand-over at ``H`` therefore always finds the
whole pass written.

Map store
---------

The map input registers each map word and writes it into buffer ``b`` (the
buffers are filled in turn, one pass each, from buffer 0 after a core reset,
which is the tag's bit 0 while the tags follow the pass count). Buffer ``b``
has two banks; bank ``k`` holds the words ``w`` of the pass with
``w mod 2 = k`` at address ``w / 2``. Any two consecutive words ``w`` and
``w + 1`` are read in one cycle as a 16-pixel window.

``map_ready`` for a pass is high only while its buffer is free. At the
sustained rate the matcher's first read of pass ``P`` comes in the cycle after
the last map word of ``P`` is written, and the first word of pass ``P + 2``
is written in the cycle after the matcher's last read of ``P``.

Sequencer and pass pairing
--------------------------

The sequencer keeps the completed edge-list passes and the completed map
passes in arrival order. It starts the matcher on the oldest edge-list pass
whose map pass is complete, once the hand-over point ``H`` of that edge-list
pass has passed. Passes pair by tag. When the oldest edge-list pass and the
oldest map pass have different tags, the map pass is dropped (its buffer is
released without a match) and counted as unpaired; the edge-list pass then
waits for the next map pass.

Framing and synchronisation
---------------------------

The core keeps one expected tag for each stream, 0 after a core reset and one
more after each pass. These events are synchronisation faults:

- ``pix_last`` on a beat other than beat 1,023 of the pass, or no
  ``pix_last`` on beat 1,023 (framing errors); the pass ends at the beat
  that carries ``pix_last`` or at beat 1,023, whichever is first;
- the same for ``map_last`` on the map stream;
- a pass whose first beat carries a tag other than the stream's expected
  tag, or a tag that changes within a pass;
- an unpaired pass.

A ``pix_last`` or ``map_last`` on the first beat of a pass ends a pass of one
beat. It counts as a framing error, moves the expected tag on by one and is
handed over, paired and matched like any other pass. A one-beat pixel pass
judges only the pairs ``p`` = 0 to 4 of its line, so it holds at most three
runs.

A synchronisation fault sets the sticky status flag ``SYNC_LOST`` and marks
every later result invalid, until a core reset. A stream cannot be
realigned from its tags alone, because a skipped tile moves the tags by two
and a dropped pass cannot show which stream is behind. Data keep flowing, so
the block never deadlocks on a faulty stream.

Matcher
-------

The matcher takes one record a cycle, back to back. For a record at
position ``P`` on line ``l`` it reads the 16-pixel map window that starts at
word ``l W + max(0, floor((floor(P/64) - 4) / 8))`` of the pass
(``W`` = 16 for a row pass, 8 for a column pass), captures the 128 bits at
the macros, and examines the nine candidate pixels ``q = floor(P/64) - 4`` to
``floor(P/64) + 4``. Candidate ``q`` counts when it lies in the line
(``0 <= q < L``), its map byte is valid, its polarity equals the record's and
its distance ``d = E - P`` satisfies ``|d| <= 256`` (four pixels). The
nearest counting candidate wins; on equal ``|d|`` the lower ``q`` wins.

A record with no counting candidate is counted as unmatched. A winner with
``|d|`` greater than the pass's outlier gate ``G`` (1/64 pixel) is counted as
an outlier and not used. Every other record is a matched edge, with
residual ``r = d`` (1/64 pixel, -256 to 256) and centred position
``u = P - 4096`` on a row pass or ``u = P - 2048`` on a column pass.

Accumulator
-----------

For each pass the accumulator adds every matched edge into five 36-bit
signed sums, one edge a cycle:

.. list-table::
   :header-rows: 1

   * - sum
     - term
     - bound for 1,024 edges
   * - n
     - 1
     - 1,024
   * - Su
     - u
     - 2^22
   * - Suu
     - u u
     - 2^34
   * - Sr
     - r
     - 2^18
   * - Sur
     - u r
     - 2^30

The products ``u u`` and ``u r`` are formed in earlier stages, so each sum
is one 36-bit gated add in one cycle. At the end of the pass the five sums
are copied into the solver's input set for rows (tag bit 0 = 0) or columns
and cleared in the same cycle. The copy waits while the solver holds that
set, and the matcher stalls meanwhile.

Solver
------

After a column pass the solver computes the tile's result from the row sums
(subscript x) and the column sums (subscript y), in exact integer arithmetic.
Divisions truncate toward zero; ``sat20`` clamps to -524,288 to 524,287.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - A
     - n_x n_y
   * - num
     - A (Sur_x + Sur_y) - n_y Sr_x Su_x - n_x Sr_y Su_y
   * - den
     - A (Suu_x + Suu_y) - n_y Su_x Su_x - n_x Su_y Su_y
   * - degenerate
     - n_x = 0, n_y = 0 or den <= 0 in release 1.0, to which release 1.1
       adds sparse passes (Release 1.1: minimum matched edges)
   * - m
     - sat20(num 2^24 / den), magnification error in 2^-24
   * - sx
     - sat20((Sr_x 2^24 - m Su_x) / (n_x 2^20)), in 1/1024 pixel
   * - sy
     - sat20((Sr_y 2^24 - m Su_y) / (n_y 2^20)), in 1/1024 pixel

This is the least-squares solution of ``r = s + m u`` with one shift for each
pass and a shared magnification. A degenerate tile returns zero for
``sx``, ``sy`` and ``m``. The solver has one multiplier and one divider,
used in sequence, and releases both input sets at most 1,000 cycles after the
column pass's sums were copied, so that the next tile's row sums (due no
earlier than 1,024 cycles later) never wait at the sustained rate.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - sx, signed, 1/1024 pixel
   * - 39:20
     - sy, signed, 1/1024 pixel
   * - 59:40
     - m, signed, 2^-24
   * - 60
     - degenerate
   * - 61
     - invalid: a synchronisation fault since the last core reset
   * - 63:62
     - tile number modulo 4, counted from 0 after a core reset

Results leave through a two-entry queue on the ``res_*`` port. A full queue
stalls the solver, and the stall reaches ``pix_ready`` through the
accumulator, the matcher and the edge writer.

Configuration and counters
--------------------------

The configuration (enable, threshold, outlier gate) lives in the ``pclk``
domain and is copied whole to the ``clk`` domain by a four-phase handshake.
The core snapshots it at the first beat of each pass, and the snapshot
travels with the pass: the threshold with each run, the gate with the edge
list to the matcher. A pass starts only while the enable is set; a pass in
progress always completes. This is the image of release 1.0. Release 1.1 adds
MIN_EDGES, which travels with the pass as the gate does (Release 1.1: minimum
matched edges).

Counters count in the ``clk`` domain and saturate at 65,535. A snapshot
request from the APB side copies all of them and the status flags in one
cycle, and the copy reaches the ``pclk`` domain by request and acknowledge.

Throughput envelope
-------------------

The block sustains one pass every 1,024 cycles with up to 1,024 matched
edges when no 16 consecutive beats of a pass hold more than 32 runs. A denser
pass is processed exactly, with ``pix_ready`` low for the cycles that the
writer and the lanes need. The bound for such a pass is derived under
Pipeline and latency.

Resets
------

``rst_n`` clears the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-stage synchroniser of
its own clock. Both must be held low for at least 40 ns (two ``pclk``
periods, more than four ``clk`` periods), which lets the other domain's side of each
handshake see the reset before it ends.

A core reset alone clears the pipelines, the buffer states, the sums, the
result queue, the counters, ``SYNC_LOST``, the tile number and the expected
tags, and marks the configuration as missing. After it ends, the core
requests the whole configuration image and keeps ``pix_ready`` and
``map_ready`` low until the image has arrived. The APB side keeps its
registers and its last counter snapshot.

An APB reset alone returns the registers to their reset values and clears the
counter snapshot, and ``apb_pready`` is low while it lasts. After it ends, the
APB side sends its reset image, which the core takes at the next pass. The
core keeps running the pass in progress.

Units
-----

Each unit is one module in one file. Memories, clock gates and
synchronisers are used only through their wrappers.

.. list-table::
   :header-rows: 1

   * - module
     - unit
   * - ``hekla_erc``
     - top level
   * - ``hekla_pixel_input``
     - skid register, beat, line and pass counters, framing and tag check
   * - ``hekla_crossing_detector``
     - 13-pixel window, 8 pair compares, credits, crossbar to the lanes
   * - ``hekla_fitter_lane``
     - sums, numerator and denominator, range check and integer part, record
   * - ``hekla_fitter_divider``
     - three-stage fraction divider, two bits a stage
   * - ``hekla_edge_writer``
     - record queue, packing, overflow drop, pass hand-over at ``H``
   * - ``hekla_edge_list``
     - two edge-list macros, port select and input registers
   * - ``hekla_map_input``
     - map port register, word counter, framing and tag check
   * - ``hekla_map_store``
     - four map macros, input registers and read capture
   * - ``hekla_sequencer``
     - pass queues, pairing, buffer states, ``SYNC_LOST``
   * - ``hekla_matcher``
     - record prefetch, window address, nine-candidate select, outlier gate
   * - ``hekla_accumulator``
     - products, five 36-bit sums a pass, solver input sets
   * - ``hekla_solver``
     - sequential multiplier and divider, tile result
   * - ``hekla_result_port``
     - two-entry result queue
   * - ``hekla_apb_regs``
     - APB3 slave, configuration registers, counter snapshot registers
   * - ``hekla_config_cdc``
     - configuration image handshake, both sides
   * - ``hekla_counters``
     - event counters and their snapshot handshake
   * - ``hekla_sram_512x64``
     - wrapper of one RM_IHPSG13_1P_512x64_c2_bm_bist
   * - ``hekla_clock_gate``
     - wrapper of one sg13g2_slgcp_1
   * - ``hekla_sync``
     - two-stage synchroniser
   * - ``hekla_reset_sync``
     - reset synchroniser with the test bypass

Sizing
------

The block has ``LANES`` fitter lanes, three to six, set by a parameter of the
top. The default is three, the value whose synthesized size comes nearest the
planned 32,000 cells (31,778 logic cells and 34,136 cells in all, against
35,327 and 37,923 at four lanes). Three lanes sustain the envelope, which
averages two runs a beat, and the credits absorb the short bursts within it. The counts for every value are kept in the run
record of the lane count sizing.

RTL freeze
----------

The RTL is frozen at commit 957d782, the last change to ``rtl/`` (the reset
bypass as a multiplexer, which the crossing check asked for). At that commit
every bench run passes, coverage and the mutant bars are met, and the placed
and routed netlists are proved equal to it. A later change to the RTL needs a
reason from a report, a review finding or a failing test. The outline given
under Floorplan is fixed from the frozen RTL's synthesis.

Pipeline and latency
--------------------

A beat is accepted in the cycle in which ``pix_valid`` and ``pix_ready`` are
both high. A record is presented in the cycle in which ``el_wr_valid`` is high
with the word that holds it. The edge list registers the word at the end of
that cycle and the macro stores it at the end of the next one. All cycle
counts below run from the cycle of acceptance (cycle 0).

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
     - result registered at the end of the cycle
   * - 0
     - pixel input
     - beat accepted, beat count, framing and tag check, threshold and gate
       taken at the first beat of a pass
     - input register (skid register when the input register is held)
   * - 1
     - crossing detector
     - eight new pixels compared with the threshold, window of 13 pixels,
       eight pair crossings, line-end drops
     - window register
   * - 2
     - crossing detector
     - up to ``LANES`` runs issued against credits, lowest ``p`` first, run
       ``k`` of the beat to lane ``k``
     - run register of the lane
   * - 3
     - fitter lane
     - ``b0``, ``b1``, column of run position 0
     - sums
   * - 4
     - fitter lane
     - ``N``, ``D``, ``3D`` and ``5D``
     - terms
   * - 5
     - fitter lane
     - ``Nn - k Dn`` for ``k`` = 0 to 6, range check, ``i``, ``R``, ``Dn``,
       ``p - 2 + i``
     - integer stage
   * - 6, 7, 8
     - fitter divider
     - two quotient bits a cycle
     - lane output (record and fit drop)
   * - 9
     - edge writer
     - records of the cycle enter the record queue in lane order
     - record queue
   * - 10
     - edge writer
     - word formed from the two oldest records, overflow drop
     - ``el_wr_*`` registers
   * - 11
     - edge list
     - record presented
     - edge-list input register

A single run is presented ``S`` = 11 cycles after its beat is accepted, which
is within 16 - ceil(8 / ``LANES``) (13 cycles at three lanes, 14 at four to
six). A beat with ``n`` runs issues them over ceil(``n`` / ``LANES``) cycles,
and the writer presents two records a cycle. When the writer holds no other
records, the last record of a last beat with ``n`` runs is presented
10 + ceil(``n`` / 2) cycles after the beat is accepted, 14 cycles for eight
runs at any lane count, which meets the limit of 15 cycles.

The writer writes a word only with both records known, except for a record
with an even number that is alone in the queue. It is written at once into
bits 31:0 and written again with its partner in bits 63:32 when that record
arrives. The last record of a pass therefore never waits for a partner.

Credits
~~~~~~~

Records in the lanes cannot be stopped, so the detector issues a run only
while the runs in the lanes plus the records queued in the writer stay within
the credit limit ``C`` = 42. A credit is taken when a run is issued and
returned when the writer presents its record or the lane drops it as a fit
drop. The return passes a register in the writer and one in the detector, so
a run that finds the writer idle holds its credit for 10 cycles. The record
queue holds ``C`` records, split into ``LANES`` banks.

In a stream in which no beat holds more than ``LANES`` runs and no 16
consecutive beats hold more than 32 runs, the credits needed in any window of
``w`` cycles are the runs issued in it less the 2 (``w`` - 10) records the
writer can present. The largest value is reached when a burst of 32 runs at
``LANES`` a cycle follows a burst that ended 16 beats earlier:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - 3
     - 4
     - 5
     - 6
   * - credits needed
     - 30
     - 36
     - 38
     - 40

One more record is allowed for the word lost where the two oldest records
belong to two passes, and ``C`` = 42 serves every lane count. Such a stream
is accepted at one beat a cycle without a stall. The window counts beats of
the stream, so it also covers the last beats of one pass and the first beats
of the next. The runs counted include those that the fitter drops. A beat
with more than ``LANES`` runs always takes ceil(``n`` / ``LANES``) detector
cycles.

Hand-over point
~~~~~~~~~~~~~~~

``pass_done`` pulses for one cycle exactly ``H`` = 34 cycles after the last
beat of the pass is accepted, with ``pass_tag``, ``pass_count``,
``pass_gate`` and ``pass_fault`` of that pass. Every record of the pass has
been presented by cycle ``H`` - 1.

When the last beat is accepted, at most ``C`` records are in flight and at
most three beats (in the window, input and skid registers) wait with up to
24 runs. The detector issues them as the writer returns credits, and the
writer presents two records a cycle, so the last record is presented by cycle
ceil((``C`` + 24) / 2) = 33. ``H`` is one cycle later. The bound is checked
by an assertion in the edge writer in every simulation, together with a
second one that no record of a pass reaches the writer after its hand-over.

The sequencer must drive ``el_free[b]`` low from the cycle after
``pass_done`` for buffer ``b`` until the matcher releases the buffer. The
writer keeps a pass end on buffer ``b`` outstanding until that cycle and
writes into ``b`` only records of the pass that owns it.

Busy buffer
~~~~~~~~~~~

A buffer is free for a pass end when ``el_free[b]`` = 1 and no earlier pass
end on ``b`` waits for its hand-over. Records of a pass whose buffer is not
free are held in the queue, and the credits then stop the detector. The beat
due as beat 1,023 of a pass is not accepted while its buffer is not free, so
a correctly framed pass always ends on a free buffer and ``H`` counts from
its last beat.

``pix_ready`` is registered, so a ``pix_last`` that arrives early cannot be
refused. If it finds its buffer not free, the pass ends there as usual, but
``pix_ready`` stays low and ``H`` counts from the cycle in which the buffer
becomes free. This happens only on a stream with a framing error.

For the first records of pass ``P`` + 2 not to be held at the sustained
rate, the matcher must release the buffer of pass ``P`` no more than 1,001
cycles after ``pass_done`` of ``P``. The first beat of ``P`` + 2 is accepted
no earlier than 1,025 cycles after the last beat of ``P``, and its first
record reaches the head of the queue 10 cycles later. A later release is
correct. The records wait in the queue until it comes, and ``pix_ready`` goes
low once the credits are used up.

Dense passes
~~~~~~~~~~~~

A pass of ``B`` beats, in which beat ``b`` holds ``n_b`` runs, is accepted
within

   ``B`` + ceil(``E`` / 2) + 8 cycles, with ``E`` = sum over ``b`` of
   max(0, ``n_b`` - 2),

counted from the cycle its first beat is accepted to the cycle its last beat
is accepted, when ``pix_valid`` stays high, its buffer is free and the
enable is set. Each run beyond two in a beat costs the writer half a cycle.
The extra detector cycles of a beat with more than ``LANES`` runs,
ceil(``n_b`` / ``LANES``) - 1, never exceed (``n_b`` - 2) / 2 for three lanes
or more, so they overlap with the writer's. The constant covers two beats of
the previous pass, 16 runs, that can still wait in the detector when the
first beat arrives. The last record follows within ``H`` - 1 cycles. For
example, a row pass with 16 lines of a grating of four runs a beat
(256 beats) and 48 quiet lines has ``E`` = 512 and takes at most 1,288
cycles. The ``clustered`` run of the testbench judges each pass of its case
against this bound, with ``n_b`` counted from the pixels and the pass's
threshold by the rule under Crossing detection.

Pixel input rules
~~~~~~~~~~~~~~~~~

``pix_ready`` is low in core reset, low while ``cfg_valid`` = 0, and low for
the first beat of a pass while ``cfg_enable`` = 0. Because it is registered,
it follows ``cfg_valid`` and ``cfg_enable`` one cycle late: a pass starts when
the enable was set in the cycle before its first beat. The threshold and the
gate are taken in the cycle the first beat is accepted.

A pass ends at the beat with ``pix_last`` or at beat 1,023. Each pass with a
framing error adds one to ``FRAMING_ERRORS``, and each pass with a tag error
(a first beat without the expected tag, or any later beat whose tag differs
from that of the first beat) adds one to ``TAG_ERRORS``, however many beats
are wrong. The pass takes its buffer and its line length from the tag of its
first beat. Line-end drops are counted when the beat enters the window
register (at most two a beat), fit drops when the run leaves its lane (at
most ``LANES`` a cycle) and overflow drops when the writer takes the record
(at most two a cycle).

Matcher, accumulator and solver timing
--------------------------------------

The back end runs on ``clk`` without multicycle paths. Every SRAM input is
driven from a register next to the macro, and every read is captured by a
plain register at the macro output, so a read issued in cycle ``t`` reaches
the macro in cycle ``t + 1`` and its data are available to logic in cycle
``t + 3``. Cycle numbers below count from the cycle in which a request is
presented to the edge list or the map store.

Map store and hand-over
~~~~~~~~~~~~~~~~~~~~~~~

An accepted map beat is held in the port register for one cycle and written
into the macro in the next, so the write of a word lands two cycles after the
cycle in which it was accepted. The map input fills the two buffers in turn,
one pass each, starting with buffer 0 after a core reset. The buffer is
chosen by this count because ``map_ready`` must be decided before the first
beat and its tag are seen. The tag of the first beat is kept for the pairing.
The choice affects only when ``map_ready`` is low, never a result.

``map_ready`` is a register. It is low in core reset and while ``cfg_valid``
is 0. Within a pass it stays high. For the first beat of a pass it is high
only while ``cfg_enable`` is 1 and the next buffer is marked free, both as
seen one cycle earlier. The matcher marks a buffer free while its last three
reads of the buffer are still to come. The first write of a new pass follows
that mark by three cycles and therefore lands in the cycle after the last
read. The matcher's first read of a pass comes in the cycle after the last
word of that map pass is written, provided its edge-list pass is ready. At
the sustained rate both hand-overs of a map buffer are therefore without an
idle cycle, and a pass enters the map port every 1,024 cycles.

A window that starts in the last word of a line also reads the next word,
which belongs to the next line, or for the last line of a row pass wraps to
address 0 of bank 0. Its bytes are masked before the candidates are formed.

Matcher pipeline
~~~~~~~~~~~~~~~~

The record reader reads one edge-list word a cycle into a prefetch queue of
34 records, as long as two entries are free. From the queue a record moves
into the issue register, which holds its position, polarity and both bank
addresses of its window. One record is issued a cycle, back to back, and a
pass once started is never stalled. The logic of each stage below works in
the cycle named and is registered at its end.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - issue: map read request for both banks of the buffer
   * - 1
     - macro access
   * - 3
     - window select from the captured words, second word masked when it
       lies outside the line, polarity compare and shift to the nine
       candidates
   * - 4
     - side compares of candidates 0, 4 and 8 against the fraction of ``P``,
       nearest counting candidate at or right of ``P`` and nearest left of it
   * - 5
     - distances of the two winners
   * - 6
     - winner (lower ``q`` on equal distance), outlier gate, ``u`` and ``r``,
       into the matcher output register with the counter increments
   * - 7
     - accumulator products
   * - 8
     - accumulator sums

Because ``E = 64 q + offset`` rises with ``q``, the nearest edge at or right
of ``P`` is the lowest counting candidate there and the nearest left of ``P``
is the highest, so no distance of more than two candidates is compared.

A pass starts when all of the following hold:

- it is the oldest edge-list pass taken by the record reader;
- the head map pass is complete (its last word is written in this cycle or
  earlier) and carries the same tag;
- its first record is in the issue register, unless the pass is empty;
- every pass end still on its way to the accumulator can be copied on
  arrival. This holds when no pass end is open, or one is open and the
  solver is idle.

An empty pass issues one pass-end item and no read.

Prefetch depth
~~~~~~~~~~~~~~

The first map read of a pass comes 8 cycles after its ``pass_done``. An
edge-list buffer is marked free ``D - 1`` cycles before the last map read of
its pass, where ``D`` is the prefetch depth. With ``pass_done`` at ``H``
cycles after the last beat of a pass and the first record of a pass reaching
the writer ``L`` cycles after its first beat, passes 1,024 cycles apart and
the matcher waiting on ``pass_done``, the buffer of pass ``P`` is free before
the first record of pass ``P + 2`` reaches the writer when

.. math::

   D \ge H - L + 7

``H`` and ``L`` are given under Pipeline and latency. For ``H = 34`` and
``L = 9`` the bound is 32, and ``D = 34`` is built, two cycles of margin. One
record of depth less costs one cycle a tile at the sustained rate, so a
smaller depth than the bound slows the block to ``2048 + (H - L + 7 - D)``
cycles a tile.

Accumulator
~~~~~~~~~~~

The product register holds ``u``, ``r``, ``u u`` and ``u r``, set to zero for
a record that is not a matched edge. The sum register then adds them in one
36-bit add a sum. At the end of a pass its end item sets a pending flag. The
sums are copied into the input set of the pass (row for tag bit 0 = 0) in the
next cycle in which the solver is idle. In the cycle of the copy each sum is
loaded with the term of the edge that arrives in that cycle, which clears it
for the next pass. Only the bits that 1,024 edges can reach are copied:

.. list-table::
   :header-rows: 1

   * - sum
     - bits in the input set
   * - n
     - 11, unsigned
   * - Su
     - 23, signed
   * - Suu
     - 35, unsigned
   * - Sr
     - 20, signed
   * - Sur
     - 32, signed

The row set keeps its sums until the next row pass is copied, so a column
pass without a row pass since the last result is solved with the last row
sums. After a core reset the row set holds ``n = 0``, which makes such a
tile degenerate. A column copy starts the solver.

Solver
~~~~~~

The solver is a sequence of steps on one 58-bit adder, shared by a radix-4
Booth multiplier and a restoring divider. Its datapath registers sit behind
one clock gate that is open while the solver is busy. A multiply-accumulate
step loads its base and operands in one cycle, adds twelve Booth digits in
twelve cycles and the last digit in one more. A division loads the remainder
and the quotient in one cycle, checks for a quotient of ``2^20`` or more in
one cycle and forms twenty quotient bits in twenty cycles. Divisions work on
magnitudes and truncate toward zero. ``sx`` divides ``floor(|X| / 2^20)`` by
``n_x``, which gives the same quotient as ``|X| / (n_x 2^20)``.

.. list-table::
   :header-rows: 1

   * - steps
     - operation
     - cycles
   * - 0
     - ``A = n_x n_y``
     - 14
   * - 1 to 6
     - ``den``
     - 84
   * - 7 to 12
     - ``num``
     - 84
   * - 13 to 15
     - ``|num|``, ``num 2^24 / den``, ``m = sat20``
     - 25
   * - 16 to 19
     - ``Sr_x 2^24 - m Su_x``, its magnitude, division by ``n_x``, ``sx``
     - 39
   * - 20 to 23
     - the same for ``sy``
     - 39
   * - 24
     - result offered to the result queue
     - 1

A result is offered 286 cycles after the column copy and taken in that cycle
unless the result queue is full. The solver releases both input sets when
the result is taken. A tile with ``n_x = 0`` or ``n_y = 0`` goes to step 24
at step 0, and one with ``den <= 0`` at step 7, with zero for ``sx``, ``sy``
and ``m``. In release 1.1 a tile with a sparse pass also goes to step 24 at
step 0 (Release 1.1: minimum matched edges).

Buffer states
~~~~~~~~~~~~~

Each edge-list buffer is in one of three states. ``el_free`` is high in FREE.

.. list-table::
   :header-rows: 1

   * - state
     - left on
     - to
   * - FREE
     - ``pass_done`` with tag bit 0 equal to the buffer
     - FULL
   * - FULL
     - taken by the record reader, oldest full buffer first
     - READING
   * - READING
     - one cycle after the reader's last read reaches the macro, at once
       for an empty pass
     - FREE

Each map buffer is in one of four states. The buffer is marked free to the
map input in FREE.

.. list-table::
   :header-rows: 1

   * - state
     - left on
     - to
   * - FREE
     - first word of a pass in the port register
     - FILLING, or FULL for a one-word pass
   * - FILLING
     - last word in the port register
     - FULL
   * - FULL
     - start of the paired edge-list pass
     - MATCHING
   * - FULL
     - head of the map queue with a tag other than that of the oldest
       edge-list pass not yet started (unpaired)
     - FREE
   * - MATCHING
     - issue of the third-last record, at once for a pass of three records
       or fewer
     - FREE

Faults and results
~~~~~~~~~~~~~~~~~~

A map pass counts at most one framing error and one tag error, both at its
last beat, and a fault is reported for ``SYNC_LOST`` in the same cycle.
``SYNC_LOST`` is also set by a pixel fault and by an unpaired map pass. The
invalid bit of a result follows the pass order instead of time. It is set
when a faulty edge-list pass or map pass was paired, or a map pass was
dropped, before or with the tile's column pass. A fault in a later pass never
marks an earlier result, however far the streams run ahead.

The result port is a two-entry queue whose head drives ``res_data``. The tile
number is the count of results entered into the queue since the core reset,
modulo 4.

Clock-domain crossings and resets
---------------------------------

The block has two asynchronous clocks, ``clk`` for the core and ``pclk`` for
the APB slave. Every signal that crosses between them is a control bit through
a two-stage synchroniser (``hekla_sync``) or a register that is held stable
while a synchronised request or acknowledge says that the other side may read
it. No other path crosses.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
     - why it is safe
   * - ``rst_n`` to ``core_rst_n``
     - pin to ``clk``
     - reset synchroniser
     - asserted asynchronously, released on the second ``clk`` edge
   * - ``presetn`` to ``apb_rst_n``
     - pin to ``pclk``
     - reset synchroniser
     - asserted asynchronously, released on the second ``pclk`` edge
   * - configuration request
     - ``pclk`` to ``clk``
     - two-stage synchroniser
     - a level, held until the acknowledge is seen
   * - configuration acknowledge
     - ``clk`` to ``pclk``
     - two-stage synchroniser
     - a level, held until the request is seen low
   * - ``cfg_valid``
     - ``clk`` to ``pclk``
     - two-stage synchroniser
     - a level, read only as a request for an image
   * - configuration image (18 bits in release 1.0, 29 in release 1.1)
     - ``pclk`` to ``clk``
     - held data, qualified by the request
     - loaded only while the handshake is idle, stable while the request is
       high and until the acknowledge has been seen low
   * - snapshot request
     - ``pclk`` to ``clk``
     - two-stage synchroniser
     - a level, held until the acknowledge is seen
   * - snapshot acknowledge
     - ``clk`` to ``pclk``
     - two-stage synchroniser
     - a level, held until the request is seen low
   * - counter snapshot (146 bits)
     - ``clk`` to ``pclk``
     - held data, qualified by the acknowledge
     - written only at the capture that raises the acknowledge, read one
       ``pclk`` period or more after that

The held data of the two handshakes are timed as a maximum delay of one
``clk`` period (8.695 ns) in each direction, with no hold check. The receiving
register samples them at least one period of its own clock after they last
changed, so a bound of one ``clk`` period leaves margin in both directions. The
synchronised bits pass through no logic between the two stages, and the first
stage drives only the second.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the configuration image is
``{ENABLE, THRESHOLD[7:0], GATE[8:0]}``. Release 1.1 adds MIN_EDGES in bits
28:18, and a write to it acts in the steps below as a write to CTRL,
THRESHOLD or GATE does (Release 1.1: minimum matched edges). The image is
copied whole by a four-phase handshake:

1. A write to CTRL, THRESHOLD or GATE marks a transfer as pending.
2. When the ``pclk`` side is idle (request low and acknowledge seen low) and a
   transfer is pending or the core has no image, it copies the three registers
   into its launch register, raises the request and clears the pending mark.
3. The ``clk`` side sees the request after its synchroniser. In the first
   cycle in which the request is seen and its acknowledge is low, it loads
   ``cfg_enable``, ``cfg_threshold`` and ``cfg_gate`` from the launch
   register, sets ``cfg_valid`` and raises the acknowledge.
4. The ``pclk`` side sees the acknowledge and drops the request.
5. The ``clk`` side sees the request low and drops the acknowledge.
6. The ``pclk`` side sees the acknowledge low and is idle again.

A write during steps 2 to 6 marks another transfer as pending. It starts at
the next idle cycle and carries the registers as they are at that cycle, so
back-to-back writes end with the last values in the core. STATUS.CONFIG_BUSY
is set while a transfer is pending, while the handshake is not idle, and while
the synchronised ``cfg_valid`` is low.

The core holds the new image one ``pclk`` period plus two to three ``clk``
periods after the ``pclk`` edge that ends the write, 37.4 to 46.1 ns at
115 MHz and 34.3 to 41.4 ns at 140 MHz. CONFIG_BUSY reads 0 from 120 to
160 ns after that edge at 115 MHz. These are the ``pclk`` edges at which the
flag changes, 120, 140 or 160 ns after the write. A read whose setup phase
starts at or after the edge of the change returns the new value. The core
takes the image into a pass only at the pass's first beat.

Counter snapshot
~~~~~~~~~~~~~~~~

A snapshot copies the nine counters, ``SYNC_LOST`` and ``cfg_valid`` in one
``clk`` cycle:

1. A write to SNAPSHOT while SNAPSHOT_BUSY is 0 raises the request. A write
   while it is 1 is ignored.
2. The ``clk`` side sees the request. In the first cycle in which the request
   is seen and its acknowledge is low, it copies the counters and the two flags
   into its held registers and raises the acknowledge.
3. The ``pclk`` side sees the acknowledge, loads the COUNTER registers and
   STATUS bits 0 and 3 from the held registers and drops the request.
4. The ``clk`` side sees the request low and drops the acknowledge.
5. The ``pclk`` side sees the acknowledge low. SNAPSHOT_BUSY is set from step 1
   to this step.

The held registers change only in step 2, which cannot recur until the
``pclk`` side has finished step 5 and raised a new request. The read registers
are loaded 60 to 80 ns after the ``pclk`` edge that ends the write, and at
115 MHz SNAPSHOT_BUSY reads 0 from 100 to 140 ns after it. These are the
``pclk`` edges at which the registers or the flag change: the registers at
60 or 80 ns, the flag at 100, 120 or 140 ns. A read whose setup phase starts
at or after the edge of the change returns the new value.

Reset behaviour
~~~~~~~~~~~~~~~

Each reset synchroniser drives its own domain only. In ``test_mode`` both
synchronisers are bypassed and each domain takes its reset pin directly.

.. list-table::
   :header-rows: 1

   * - port or handshake
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``pix_ready``, ``map_ready``
     - low during the reset and until ``cfg_valid`` is set
     - unchanged
   * - ``res_valid``
     - low during the reset
     - unchanged
   * - ``apb_pready``
     - unchanged (high)
     - low from the assertion of ``presetn`` to the second ``pclk`` edge
       after its release
   * - ``apb_prdata``, ``apb_pslverr``
     - unchanged, the APB side keeps its registers and its last snapshot
     - registers read their reset values and COUNTER reads 0
   * - configuration, ``clk`` side
     - ``cfg_valid`` cleared, acknowledge dropped, request synchroniser
       cleared
     - keeps its image and ``cfg_valid``, drops its acknowledge when it sees
       the request low
   * - configuration, ``pclk`` side
     - sees ``cfg_valid`` low and sends the current registers once idle, or
       keeps a request that is up until it is answered after the reset
     - request dropped, acknowledge synchroniser cleared, transfer marked
       pending, so the reset image is sent after the reset
   * - snapshot, ``clk`` side
     - counters cleared, acknowledge dropped, held registers kept
     - drops its acknowledge when it sees the request low
   * - snapshot, ``pclk`` side
     - a request that is up is answered after the reset with the counts of
       that time, copied no later than the cycle in which the image loads,
       so STATUS.CORE_CONFIGURED reads 0
     - request dropped, acknowledge synchroniser and read registers cleared

After ``presetn`` alone, the core keeps running the pass in progress with its
image and takes the reset image at the next pass. After ``rst_n`` alone, the
core receives the image that the APB side reads back. With a 40 ns reset and
no APB traffic, the ``pclk`` side raises the request within one ``pclk``
period after ``rst_n`` is released, and ``cfg_valid`` is set four ``clk``
periods to one ``pclk`` period plus three ``clk`` periods after the release,
34.8 to 46.1 ns at 115 MHz and 28.6 to 41.4 ns at 140 MHz. The launch
register of the configuration and the held registers of the snapshot
have no reset, so a reset of either domain never changes data that the other
domain may be sampling. The launch register is not loaded while ``apb_rst_n``
is asserted nor in the first cycle after it.

An APB access whose setup phase starts during the reset completes in the first
cycle in which ``apb_pready`` is high. The read data and ``apb_pslverr`` are
registered from the address of the previous cycle, which APB holds stable in
the access phase, and those registers have no reset, so such an access
returns the register that it addresses.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held for at least 40 ns, two ``pclk`` periods and 4.6
``clk`` periods. The length matters because a handshake restarted on one side
must not take a level left over from before the reset as an answer.

.. list-table::
   :header-rows: 1

   * - case
     - time needed
     - why 40 ns covers it
   * - ``presetn``: the ``clk`` side must see the request low and drop its
       acknowledge before the ``pclk`` side restarts
     - two ``clk`` edges for the synchroniser and one to drop the
       acknowledge, at most 26.1 ns
     - the request stays low for the 40 ns of the reset and two ``pclk``
       edges of release, so the restarted acknowledge synchroniser samples a
       low acknowledge
   * - ``rst_n``: the ``pclk`` side must act on an acknowledge raised just
       before the reset (a snapshot load or a dropped request) before the
       ``clk`` side can capture again
     - three ``pclk`` edges from the acknowledge to the load, at most 60 ns
       after the acknowledge rose
     - a new capture needs the reset, two ``clk`` edges of release and two
       of request synchroniser before the capturing edge, 74.8 ns or more
       after the reset started
   * - ``rst_n``: the ``pclk`` side must see the acknowledge low between an
       old and a new acknowledge
     - two ``pclk`` edges, at most 40 ns
     - the acknowledge stays low for the reset plus four ``clk`` periods,
       74.8 ns or more

Clocks and test
---------------

The block has two clocks, ``clk`` for the core and ``pclk`` for the APB
registers. They are asynchronous to each other. The block is specified with
``pclk`` at 50 MHz and ``clk`` at 115 MHz, or at up to 140 MHz in releases
2.0 to 3.0. The 40 ns minimum reset and the times in ns hold for these
clocks. Every flip-flop is a scan flip-flop, and the block has two timing
modes: functional (``func``) and scan shift (``shift``). The constraints of
each mode are written in its own file, and both files serve before and after
clock tree synthesis. The variable ``clock_tree_built`` selects ideal
clocks before the tree and propagated clocks after it.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - ``pclk`` period
     - ``scan_en``
     - ``test_mode``
   * - func
     - 8.695 ns (115 MHz)
     - 20 ns (50 MHz)
     - 0
     - 0
   * - shift
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - 1
     - 1

Both modes are timed at the slow corner (1.08 V, 125 C) with a setup
uncertainty of 0.25 ns, a hold uncertainty of 0.05 ns, and derates of 5%
early and late on cell and net delays. Hold is also timed at the fast corner.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, not from the
clock pin. Before the tree this is the ideal clock edge. After it, each budget
takes as its reference the register whose arrival lies nearest the mean of
its clock. Every input has a minimum delay of 0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (func)
     - load
   * - ``pix_*``
     - ``clk``
     - 3.5 ns
     - 10 fF
   * - ``map_*``
     - ``clk``
     - 3.1 ns
     - 10 fF
   * - ``res_*``
     - ``clk``
     - 4.8 ns
     - 20 fF
   * - ``apb_*``
     - ``pclk``
     - 9.0 ns
     - 10 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 4.0 ns (8.0 ns in shift)
     - 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 4.0 ns (8.0 ns in shift)
     - 10 fF

``clk`` and ``pclk`` are driven by sg13g2_buf_8 and every other input by
sg13g2_buf_4. In shift mode the functional ports keep a delay of 4.8 ns
(``apb_*`` 9.0 ns) against the 40 ns clocks, so that no endpoint is left
unconstrained.

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - paths
     - exception
     - reason
   * - ``clk`` to ``pclk`` and ``pclk`` to ``clk``
     - ``set_max_delay 8.695 -ignore_clock_latency`` and ``set_false_path -hold``
     - Data crosses only through two-stage synchronisers behind a handshake
       that holds it stable, so one ``clk`` period bounds the skew between
       its bits.
   * - from ``rst_n``
     - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``,
       bounded at 8.695 ns in func and at the shift period of 40 ns in shift
     - The reset is asserted asynchronously. In func it reaches only its
       synchroniser. In shift it reaches every ``clk`` flop and is held
       released while the chains shift.
   * - from ``presetn``
     - the same, bounded at 20 ns in func and 40 ns in shift
     - as for ``rst_n``, in the ``pclk`` domain
   * - ``scan_en``, ``test_mode``
     - ``set_case_analysis``
     - The mode is set by these inputs (table above).

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge below the inner corner of the L, and its
tree is rooted near the inner corner. From there it branches to the
northwest quadrant (map store), the southwest quadrant (pixel input,
detector and fitter lanes) and the southeast quadrant (edge list, matcher,
accumulator, solver and result port).

The clock pins of the six SRAM macros hang on an early branch of their own.
At the slow corner they must receive the clock 0.6 to 0.8 ns before the mean
arrival at the registers. The read path of the macro takes 6.4 to 6.6 ns from
the clock to ``A_DOUT``, which leaves about 1.3 ns of the 8.695 ns period for
the wire to the capture register and its setup once derates and uncertainty
are paid. The early clock raises that to about 2.0 ns. The macro inputs need
0.85 ns (``A_ADDR``) to 1.22 ns (``A_DIN``) of hold at the slow corner, which
the early clock covers, so that the 384 data inputs need few or no hold
buffers. The macros' setup times are negative, so the early clock costs no
setup on the paths into them. The early arrival is measured on the built
tree against the mean of the register clock pins.

``pclk`` has a small tree of its own in the APB region, south of the inner
corner. The clock gates are sg13g2_slgcp_1 cells (one for each fitter lane
and one for the solver datapath). Their ``SCE`` input is driven by
``scan_en``, so every gate is open while the chains shift.

Scan chains
~~~~~~~~~~~

Synthesis maps every register to a plain flip-flop. After the floorplan,
each flip-flop is replaced by its scan twin (``SCD`` and ``SCE`` added), and
``SCE`` is connected to ``scan_en``. After a first global placement the
flip-flops are stitched by location into eight chains, in serpentine order
over horizontal bands of 40 um.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - input
     - output
   * - 0 to 6
     - ``clk``, gated clocks included
     - ``scan_in[i]``
     - ``scan_out[i]``
   * - 7
     - ``pclk``
     - ``scan_in[7]``
     - ``scan_out[7]``

In release 1.0 the ``clk`` flip-flops are shared equally between chains 0
to 6, and release 1.1 adds flip-flops that leave them unequal (Release 1.1:
minimum matched edges). No chain crosses a clock domain, so no lockup latch
is needed. No chain ends on the first stage of a synchroniser, and none on a
flip-flop that drives an output port. The RTL ties ``scan_out`` low, and the
stitching replaces those ties. In ``test_mode`` the reset synchronisers are
bypassed, so ``rst_n`` and ``presetn`` reach the clear pins of their domains
directly.

Floorplan
---------

The die is an L: a square bounding box whose northeast quarter is left to
the rasterizer. The six SRAM macros stand in the two legs of the L, and the
logic fills the southwest quadrant, the corridor beside the notch and the
hub at the inner corner. Coordinates below are in micrometres from the
southwest corner of the die.

Outline
~~~~~~~

The outline is sized for a utilisation of 52%. Utilisation counts the area of
the standard cells after synthesis, with every flip-flop taken at the area of
its scan twin, plus the area of the macros, over the area of the L-shaped
core. Cells that placement, the clock tree and repair add later are not
counted.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells (34,131 cells, 6,385 scan flip-flops)
     - 662,002 um2
   * - macros (6 x 784.48 x 191.34 um)
     - 900,614 um2
   * - core needed at 52%
     - 3,005,032 um2
   * - die bounding box
     - 2030.40 x 2033.64 um
   * - notch (northeast quarter)
     - x above 1015.20, y above 1016.82
   * - core margin (west and east, south and north, and on the notch edges)
     - 10.08 um, 11.34 um
   * - core area
     - 3,010,237 um2
   * - utilisation at the floorplan
     - 51.9%

The core keeps the same margin from every die edge, the two inner edges of the
notch included. For a square die of side ``D`` with margins ``mx`` and ``my``
the core area is ``(D - 2 mx)(D - 2 my) - D^2/4``, and ``D`` is the smallest
side that gives the area needed, rounded up to two rows (7.56 um) in height
and two sites (0.96 um) in width. The margins are whole numbers of sites
(21 x 0.48 um) and rows (3 x 3.78 um), so the rows fill the core exactly.
The die has a lower bound set by the northwest quadrant, which must hold a
macro width plus a corridor of 180 um, and four macro heights plus two
channels. At this cell area that bound (1969.92 um) does not apply.

The notch is closed to cells and wires: it has no rows, and every layer from
Metal1 to TopMetal2 carries a routing obstruction over it. The power grid
ends at the notch edges.

Macros
~~~~~~

Every macro has its pins on the bottom edge in R0, so R0 faces its pins south
and MX faces them north. No macro is rotated, so its VDD!, VDDARRAY! and VSS!
pins stay upright on Metal4 and are crossed by the horizontal Metal5 straps.
The places are found by query (master and hierarchical name) and snapped to
the row grid.

.. list-table::
   :header-rows: 1

   * - instance (``u_sram.u_macro`` under)
     - lower left
     - orientation
     - pins face
   * - ``u_map_store.g_buffer[1].g_bank[1]``
     - (10.08, 1829.52)
     - R0
     - south
   * - ``u_map_store.g_buffer[1].g_bank[0]``
     - (10.08, 1576.26)
     - MX
     - north
   * - ``u_map_store.g_buffer[0].g_bank[1]``
     - (10.08, 1379.70)
     - R0
     - south
   * - ``u_map_store.g_buffer[0].g_bank[0]``
     - (10.08, 1126.44)
     - MX
     - north
   * - ``u_edge_list.g_buffer[1]``
     - (1235.52, 812.70)
     - R0
     - south
   * - ``u_edge_list.g_buffer[0]``
     - (1235.52, 559.44)
     - MX
     - north

The two banks of one map buffer are read together for every record, so each
buffer is one facing pair. Its channel holds the input registers and the
128-bit read capture of the pair, and opens east into the corridor between
the macros and the notch's west edge, where the map port enters. The two
pairs stand back to back, 1.8 um apart for the n-well spacing rule (NW.b1),
because no pins face that gap. The map macros are flush with the west and north core edges, so no
narrow strip of rows is left beside them.

The edge-list pair stands under the notch's south edge, flush with the east
core edge. Its channel opens west into the hub at the inner corner, where the
matcher and the sequencer are placed, between the edge list and the map
store. The accumulator, solver and result port take the area under the
edge-list pair toward the east edge. The pixel input, the detector and the
fitter lanes take the southwest quadrant, next to the pixel port.

.. list-table::
   :header-rows: 1

   * - space
     - size
   * - channel of each facing pair (macro edge to macro edge)
     - 61.92 um
   * - halo around every macro, free of rows
     - 10 um
   * - corridor between the map macros and the notch's west edge (core)
     - 210.56 um
   * - hub between the inner corner and the edge-list macros (core)
     - 230.40 um
   * - from the lowest map macro to the inner corner's row
     - 120.96 um

With the halos, each channel holds 40 um (ten rows) of cells.

Pins
~~~~

Pins stand on Metal3 on the west and east edges and on the notch's west edge,
and on Metal2 on the south edge and the notch's south edge, at a pitch of
4.8 um.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - place
   * - ``pix_*``
     - 69
     - west
     - centred on the southwest quadrant (y 335 to 671)
   * - ``map_*``
     - 69
     - notch, inner edges
     - 34 on the west edge going north and 35 on the south edge going east,
       each from 9.6 um off the inner corner
   * - ``res_*``
     - 66
     - east
     - centred under the edge-list pair (y 120 to 432)
   * - ``apb_*``
     - 81
     - south
     - ending 30 um west of the inner corner
   * - ``pclk``, ``presetn``, ``clk``, ``rst_n``
     - 4
     - south
     - below the inner corner, 10 um apart (``clk`` at x 1025.28)
   * - ``scan_*``, ``test_mode``
     - 18
     - south
     - starting 30 um east of the inner corner

Power grid
~~~~~~~~~~

The block's supply pins are its TopMetal2 straps, which the chip top joins
from above. Each strap width and pitch below counts one set of a VDD and a
VSS strap.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a set
     - use
   * - Metal1
     - horizontal
     - 0.44 um
     - 7.56 um (rows)
     - cell rails
   * - Metal5
     - horizontal
     - 2.0 um
     - 25 um
     - over each macro, across its Metal4 supply pins
   * - TopMetal1
     - vertical
     - 4.0 um
     - 60 um
     - core straps, over the macros too
   * - TopMetal2
     - horizontal
     - 5.0 um
     - 90 um
     - core straps and block supply pins

The rails join the TopMetal1 straps through via stacks, and the macro straps
join the macro pins (Metal4) and TopMetal1. VDD! and VDDARRAY! of each macro
are both joined to VDD. TopMetal2 straps are no wider than 5 um and stand
40 um apart, so the kit's rule of 5 um spacing between wide TopMetal2 lines
that run side by side for more than 50 um never applies to them.

Signals are routed on Metal1 to Metal5 only. Metal5 is free above the macros
but for their supply straps.

Reference model and accuracy
----------------------------

The reference model (``model/hekla_model.py``) computes, from the pixel
stream, the map stream and the configuration of each pixel pass, everything
the block returns: every result word, every counter, and the records and
matched edges of each pass. It follows the sections above step by step in
exact integer arithmetic. It has no notion of cycles, so it predicts what
appears at the ports but not when. It needs only the Python 3 standard
library.

The case generator (``model/make_cases.py``) draws synthetic tiles, renders
their edge maps, runs the model and writes the cases in ``tests/cases`` that
the testbench reads. It uses fixed seeds and writes the same bytes on every
run. The model's own tests (``python3 -m unittest tests/test_model.py``) hold
fitter, matcher and solver figures worked by hand from this specification,
and replay every case through the model.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model reads the points below as stated here, and the RTL must agree for
the cases to pass.

- A pass carries the tag of its first beat. The row or column geometry, the
  edge-list buffer of a pixel pass and the pairing use that tag, also when
  it differs from the expected tag. A map pass takes its buffer by the pass
  count (Map store and hand-over).
- The expected tag of a stream advances by one after every pass, whatever
  tag the pass carried. A stream that starts at tag 2 therefore gives a tag
  error on every pass.
- A pass counts at most one tag error, even when a wrong first tag is
  followed by a change within the pass.
- A pixel pass ended early by ``pix_last`` judges every line whose last beat
  has arrived, its line-end pairs included, and in its unfinished line only
  the pairs whose pixel ``p + 3`` has arrived.
- The row set of the solver keeps its sums until the next row pass replaces
  them, and holds zeros after a core reset.
- Because the residual is ``r = E - P``, the result is the correction from
  the image to the database. An image that is the database shifted by
  ``(sx, sy)`` and magnified by ``1 + m`` about the tile centre returns about
  ``-sx / (1 + m)``, ``-sy / (1 + m)`` and ``-m / (1 + m)``.

The fifth reading is not exercised by the cases. The third is exercised by
``late_tag`` (a pass with a wrong first tag and a change on its last beat),
and the fourth by ``one_beat``.

A result is invalid in the model when a synchronisation fault lies in a
pixel pass up to the tile's column pass, in a map pass up to the one paired
with that column pass, or is an unpaired map pass dropped before that column
pass was matched. Such a fault always comes before the result is formed. A
fault in a later pass can come before or after it, depending on the timing
of the streams and of the solver, so the model reports a valid result that is
followed by any later fault as timing-dependent, and the generator refuses
such a case. In the cases every fault lies in the first tile after a core
reset.

A candidate in a map word that its pass never wrote (after an early
``map_last``) has no defined value. The model stops with an error there, and
the cases are built so that no counting candidate needs such a word.

Test tiles
~~~~~~~~~~

A directed tile is drawn from a database of rectangles and stripes with
sub-pixel edges. A workload tile is a checkerboard formed as the product of
two stripe patterns with edges 4 to 7 pixels apart. The image is the
database shifted by ``(sx, sy)`` and magnified by ``1 + m`` about the tile
centre (pixel 64, 32 in pixel-centre coordinates), blurred by a box of 2 to 3
pixels, which gives a linear ramp. Dark levels are 20 to 40 and bright levels
200 to 230, with noise of up to 2. Noise is left out of any pixel that it
would move across a threshold the tile is sent with, because flat regions
close to the threshold would otherwise break into crossings that no database
edge explains. Directed tiles also contain sharp features (a 0.4-pixel ramp)
and lines painted pixel by pixel.

The map of each line holds the database edges along that line at
``E = round(64 X)``, with ``X`` measured from the centre of pixel 0, and the
polarity along the line. In the workload and in most directed tiles, each
database edge and its image lie in the same gap between two pixel centres, at
least 0.15 pixel from either, so every line sees the same side of each edge
in the image and in the map. This lets every workload record match. The image
positions are spread evenly about the middle of the gap, because the six-pixel
fit pulls toward that middle and an uneven spread would bias the solved shift
and magnification.

Case files
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - file
     - one line a
     - content
   * - ``pix.hex``
     - beat
     - 17 hex digits, ``{1'b0, pix_pass, pix_last}`` and then ``pix_data``
   * - ``map.hex``
     - map word
     - 17 hex digits, ``{1'b0, map_pass, map_last}`` and then ``map_data``
   * - ``cfg.hex``
     - pixel pass
     - 5 hex digits, ``{threshold, 3'b0, gate}``, programmed before the
       first beat of the pass
   * - ``res.hex``
     - result
     - 16 hex digits of ``res_data``
   * - ``cnt.hex``
     - counter
     - 4 hex digits, counters 0 to 8 at the end of the case (of its last
       segment)
   * - ``info.txt``
     - key
     - the key and its values, separated by spaces

.. list-table::
   :header-rows: 1

   * - key
     - values
   * - ``tiles``
     - number of results
   * - ``passes``
     - number of pixel passes
   * - ``pix_beats``, ``map_beats``
     - number of lines in ``pix.hex`` and ``map.hex``
   * - ``records``
     - records of each pixel pass, in pass order
   * - ``matched``
     - matched edges of each pixel pass, in pass order
   * - ``segments``
     - number of segments, each of which starts from a core reset
   * - ``reset``
     - ``P M R``: ``rst_n`` is asserted before pixel beat ``P`` and map word
       ``M`` (both counted from 0), once every earlier beat and word has been
       accepted and ``R`` results have arrived. There is one line for each
       segment after the first.
   * - ``counters.S``
     - the nine counters at the end of segment ``S``, in hex
   * - ``note``
     - a remark for the reader of the case

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 7 59 20

   * - case
     - tiles
     - content
     - design review
   * - ``workload``
     - 8
     - Checkerboard tiles, each with its own shift (up to 0.2 pixel),
       magnification (up to 1,500 ppm) and threshold at the middle of its
       contrast. Every pass has more than 1,024 records, is capped at 1,024,
       and matches all of them. No beat holds more than three crossings, and
       no 16 consecutive beats more than 32.
     - R3, R4
   * - ``dense_end``
     - 1
     - The row pass ends in a line of a 4-pixel grating with 62 runs in its
       last 16 beats, and has 256 records in all. The last beat of the column
       pass holds eight crossings (pairs 53 to 60 of line 127).
     - R1, R2
   * - ``clustered``
     - 1
     - Rows 24 to 39 hold a 4-pixel grating, 992 runs in 256 beats, and the
       row pass has 1,022 records.
     - R3
   * - ``config_change``
     - 2
     - Thresholds 150, 100, 170 and 120 and gates 96, 40, 160 and 64 in the
       four passes. The generator checks that each result changes when every
       pass uses the threshold, the gate or both of the pass before it.
     - R7
   * - ``drops``
     - 2
     - The first row pass has 1,410 records, 386 of them past 1,024. Both
       passes of the first tile have beats with two line-end drops, at the
       start and at the end of a line. The second tile holds the painted runs
       of the table below.
     - R8, R9, S1
   * - ``framing``
     - 5
     - Four segments, given below.
     - R5, S4
   * - ``sparse_stall``
     - 3
     - A column pass with 1,024 records, a row pass with three edges
       (threshold 215), a column pass with 1,024 records, a blank row pass
       (threshold 255) and a column pass with four edges. The last result is
       degenerate.
     - S2, S3
   * - ``one_beat``
     - 6
     - Twelve passes on each stream, of which pixel passes 1, 2, 3, 6 and 9
       and map passes 2, 3, 6, 9 and 10 hold one beat (one word on the map
       side). Tile 1 is made of one-beat passes only and is degenerate. Every
       result is invalid, because the first fault lies in tile 0.
     - S3, S4
   * - ``late_tag``
     - 3
     - Three segments. In the first, pixel tags change late in passes that
       are already faulty, and the fourth pass starts with a wrong tag on
       both streams. The second does the same on the map stream, and the
       third is a clean tile.
     - R5, S4

.. list-table:: Painted runs of the ``drops`` case
   :header-rows: 1

   * - line
     - run
     - threshold
     - outcome
   * - row 10, x 20 to 25
     - 0, 0, 0, 170, 255, 255
     - 150
     - kept, ``i = 3``, ``f = 5`` (``x = 3.08``)
   * - row 14, x 40 to 45
     - 3, 20, 75, 152, 220, 248
     - 150
     - kept, ``i = 3``, ``f = 3`` (``x = 3.06``)
   * - row 18, x 60 to 65
     - 120, 120, 180, 120, 140, 120
     - 150
     - fit drop, ``D = 0``; the rising crossing before it fits at 6.15 and is
       dropped too
   * - row 22, x 80
     - a single pixel of 200 on a background of 30
     - 150
     - both crossings dropped, with fits at 21.99 and -14.56
   * - column 100, y 30 to 35
     - 100, 110, 120, 130, 140, 150
     - 130
     - kept, ``i = 3``, ``f = 0`` (``x = 3`` exactly)

.. list-table:: Segments of the ``framing`` case
   :header-rows: 1

   * - segment
     - fault
     - results
     - fault counters
   * - 0
     - ``map_last`` on word 511 of the column map pass. Words 512 to 1,023
       follow as a second 512-word map pass with tag 1. The tile has
       features only in x below 56, so no column record needs the missing
       words.
     - 1, invalid
     - FRAMING_ERRORS 2, TAG_ERRORS 1, UNPAIRED 0
   * - 1
     - no ``pix_last`` on beat 1,023 of the first row pass
     - 2, both invalid
     - FRAMING_ERRORS 1
   * - 2
     - both streams start at tag 2
     - 1, invalid
     - TAG_ERRORS 4
   * - 3
     - none
     - 1, valid
     - none

The second map pass of segment 0 meets no pixel pass before the reset, so it
is neither paired nor dropped.

Accuracy
~~~~~~~~

The figures below are printed by ``python3 model/make_cases.py --accuracy
--tiles 64``, which runs in about 15 s. The fitter figures come from 200,000
random blurred edges in the crossing pair of their run (blur 1.5 to 3.5
pixels, threshold at 30 to 70% of the contrast, noise of up to 2), all of them
kept. The random-phase tiles are checkerboards whose edges are not aligned to
the pixel gaps, with shifts up to 1 pixel and magnifications up to 4,000 ppm.
Their records on lines between an edge and its image have the wrong polarity
and go unmatched.

.. list-table::
   :header-rows: 1

   * - quantity
     - sample
     - mean
     - rms
     - largest
   * - fitter position against ``N / D`` in floating point
     - 200,000 runs
     - -0.0078 px
     -
     - -0.0156 px
   * - ``N / D`` against the true threshold crossing
     - 200,000 runs
     -
     - 0.240 px
     - 0.679 px
   * - sx against truth
     - workload, 8 tiles
     - +0.0028 px
     - 0.0158 px
     - 0.0229 px
   * - sy against truth
     - workload, 8 tiles
     - +0.0042 px
     - 0.0117 px
     - 0.0228 px
   * - m against truth
     - workload, 8 tiles
     - -46 ppm
     - 287 ppm
     - 365 ppm
   * - sx against truth
     - 64 tiles, random phase
     - +0.0130 px
     - 0.0247 px
     - 0.0699 px
   * - sy against truth
     - 64 tiles, random phase
     - +0.0130 px
     - 0.0340 px
     - 0.0799 px
   * - m against truth
     - 64 tiles, random phase
     - +27 ppm
     - 654 ppm
     - 1,460 ppm

The fixed-point fitter differs from the floating-point fit only by the
truncation of the fraction, which lies between -1/64 pixel and 0. The fit
itself is limited by the straight line through six pixels of a ramp that
saturates, which pulls each position toward the middle of its crossing pair.
Every line that crosses one database edge sees it at the same phase, so the
35 or so distinct edges of a tile, not its 2,048 records, set the error of
the solved magnification. A single tile therefore measures magnification to
a few hundred ppm, about 0.02 pixel at the edge of the tile.

Verification plan
-----------------

The testbench ``hekla_erc_tb`` (``tb/hekla_erc_tb.sv``) drives ``hekla_erc``
through its ports only, with the default parameters. It reads the cases in
``tests/cases``, which the reference model writes, and checks every result
word against ``res.hex`` and the nine counters against ``cnt.hex``. The
counters are read over APB after a snapshot, and STATUS is checked with them:
SYNC_LOST must be set exactly when the case counts a framing error, a tag
error or an unpaired pass, and CORE_CONFIGURED must be set.

A run is selected with ``+test=NAME`` and ends with the line ``BENCH PASS`` or
``BENCH FAIL``. Every mismatch is reported with ``$error``. ``+period_ns``
sets the ``clk`` period (8.695 ns by default), ``pclk`` runs at 20 ns, and
``+seed`` changes the random gaps. Inputs change 1 ns after the clock edge
and outputs are sampled at the edge. Each pass's configuration from
``cfg.hex`` is written before the pass's first beat, and that beat waits
until CONFIG_BUSY reads 0. Every reset in the runs below lasts the minimum of
40 ns given under Resets.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 13 14 55 18

   * - run
     - case
     - what it checks
     - review finding
   * - ``workload``
     - workload
     - Eight tiles back to back, with both sources at full rate and
       ``res_ready`` high. Results, counters and the envelope stall rule.
       It prints ``FIGURE pass_cycles``, half the mean interval between
       results 2 to 8, and ``FIGURE matched_edges``, the least matched
       edges of any pass, which is printed only when every result matches.
     - R3, R4
   * - ``dense_end``
     - dense_end, sparse_stall
     - Results and counters. The stall rule holds up to the grating at the
       end of the row pass and in the column pass after its first 64 beats.
       Then sparse_stall at full rate, whose column passes hold beats of
       exactly three runs, under the stall rule with its results and counters.
     - R1, R2
   * - ``clustered``
     - clustered
     - Results and counters. In each pass the last beat is accepted within
       the bound under Dense passes, counted from the cycle of the first
       beat, and ``FIGURE dense_pass_cycles`` gives the longest pass.
     - R3
   * - ``config_change``
     - config_change
     - Each new configuration is written when the previous pass is 0, 6,
       24, 60, 150 or 700 beats from its end, so that most transfers
       overlap a pass. Results and counters.
     - R7
   * - ``drops``
     - drops
     - Results and counters, among them the overflow, line-end and fit
       drops.
     - R8, R9, S1
   * - ``framing``
     - framing, workload, made by the testbench, late_tag
     - The four segments, with a core reset after each of the first three
       once the results given in ``info.txt`` have arrived. Results and the
       counters of each segment. Then a core reset in pass 3 of the
       workload while the map source carries on with its words and tags:
       at least one result must follow, and every result up to the next
       core reset must be invalid. Then both sources restart, and the whole
       workload must give the model's results and counters. Last, after a
       core reset, a column pass and a row pass end at beat 7 behind a row
       pass of 960 records. The second early end finds buffer 0 busy, so
       the next pass must wait at least 500 cycles, and its seven records
       must match under its own gate although the next gate is written
       meanwhile (OUTLIERS 0). Last, the late tag changes below.
     - R5, S4
   * - ``one_beat``
     - one_beat
     - Passes of one beat on both streams, alone, back to back and between
       whole passes, as row and as column passes. A one-beat pixel pass
       meets a whole map pass, a whole pixel pass meets a one-word map
       pass, and one tile is made of one-beat passes only. Results and
       counters, first at full rate and then with gaps on 20% of the beats
       of both sources and ``res_ready`` high in 50% of the cycles.
     - S3, S4
   * - ``framing`` (late tag changes)
     - late_tag
     - Three segments, with a core reset after each of the first two. In
       segment 0 the pixel tag changes two beats before the end of a pass
       that ends early at beat 1,003, on the last beat of one that ends at
       beat 1,010, on beat 1,023 of a pass without ``pix_last``, and on the
       last beat of a pass whose first tag is wrong on both streams.
       Segment 1 does the same on the map stream, and segment 2 is a clean
       tile with a valid result. Results, counters and STATUS.SYNC_LOST of
       each segment, and the whole run again with the gaps and
       ``res_ready`` of ``one_beat``.
     - R5, S4
   * - ``core_reset``
     - workload
     - The first tile's configuration is written back during pass 5, and
       ``rst_n`` alone is asserted. Both sources offer their first beats
       from the reset on, and THRESHOLD is read and written in the first
       ``pclk`` cycle after it. Both ready signals must stay low for at
       least three cycles after the release. All eight tiles from tile 0
       must equal the model, which they do only with the image read back,
       and the registers must read as written.
     - R5, R6
   * - ``apb_reset``
     - workload
     - ``presetn`` alone in pass 3, with ``apb_pready`` low during it.
       Reads in the first ``pclk`` cycle after it return the reset values
       and a cleared snapshot. Pass 3 completes, and the first beat of pass
       4 is refused for 300 cycles because the reset image clears ENABLE.
       Once ENABLE is written again, results and counters must equal the
       model.
     - R6
   * - ``reset_cdc``
     - workload, tile 0
     - Both resets together from a random start (``+verilator+rand+reset+2
       +verilator+seed+7``), then a tile. Then for ``rst_n``, ``presetn``
       and both together, and for ``k`` = 0 to 10: THRESHOLD is written,
       the reset follows ``k`` ``pclk`` cycles later, the registers are
       read back, and a tile must give the model's result with the
       threshold read back. After ``presetn`` the tile's first beat must
       wait 250 cycles until ENABLE is written again.
     - R6
   * - ``apb``
     - made by the testbench
     - Reset values, bits 1:0 of the address ignored, read-back of four
       patterns, CONFIG_BUSY right after a write, ``apb_pslverr`` on nine
       unmapped addresses and on writes to STATUS and the counters with
       nothing changed, SNAPSHOT_BUSY and a second request while it is set.
       Then the saturating case below, with the counters unchanged until
       the next snapshot.
     - R8
   * - ``backpressure``
     - workload, sparse_stall
     - Gaps on 20% of the beats of both sources. ``res_ready`` is held low
       until ``pix_ready`` has been low for 300 cycles with a beat waiting,
       and is then high in 60% of the cycles. In sparse_stall the gaps are
       10%, ``res_ready`` is high in 70% of the cycles, and the map source
       stops for 3,000 cycles before the map pass of the blank pixel pass.
       Results and counters.
     - S2, S3

R10 is covered by the layout runs, not by the testbench. The 15-cycle
latency of R2 is not visible at the ports and is checked by an assertion in
the RTL.

Runs of release 1.1
~~~~~~~~~~~~~~~~~~~

Release 1.1 keeps the twelve runs of release 1.0 and every case of them. The
runs below gain the MIN_EDGES cases, and ``apb`` no longer counts 0x014 among
the unmapped addresses. The other runs are unchanged and play their cases at
MIN_EDGES = 1, where every result must equal release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 13 14 55 18

   * - run
     - case
     - what it checks
     - review finding
   * - ``config_change``
     - config_change, min_edges
     - After the cases of release 1.0, both segments of min_edges with each
       pass's MIN_EDGES from ``min.hex``, written 0, 150, 24, 60, 700 or 60
       beats before the pass by the pass's number. Results and counters of
       each segment. At least two column passes must take a MIN_EDGES other
       than their row pass's and still follow it without an idle cycle, and
       at least one MIN_EDGES write must come within 100 ns of a THRESHOLD or
       GATE write, while that write's transfer is in flight.
     - C1, C5
   * - ``core_reset``
     - workload, min_edges
     - The run of release 1.0, then segment 0 of min_edges, in which pass 0's
       MIN_EDGES (94) is written back during pass 5 and ``rst_n`` alone
       follows. MIN_EDGES is read in the first ``pclk`` cycle after the reset
       and must read 94, and no register is written. Tile 0 is degenerate at
       94 and not at 1, so the results equal the model only if the core takes
       the register's value with the image it fetches.
     - C5, R6
   * - ``apb_reset``
     - workload, min_edges
     - The run of release 1.0, then segment 0 of min_edges with ``presetn``
       alone 500 beats into pass 13, which runs at MIN_EDGES 1,025. MIN_EDGES
       reads 1 in the first ``pclk`` cycle after the reset. Pass 13 completes
       at 1,025 (its tile is degenerate), and pass 14 waits for ENABLE and
       runs at 1 from the reset image (its tile is not degenerate).
     - C5, R6
   * - ``apb``
     - made by the testbench
     - As in release 1.0, with MIN_EDGES among the registers: reset value 1,
       bits 1:0 of the address ignored, the four patterns, and writes of
       0x800, 1,025, 2,047, 1 and all ones, which read back 0, 1,025,
       2,047, 1 and 0x7FF. CONFIG_BUSY is set right after each of these
       writes. ``apb_pslverr`` is checked on eight unmapped addresses, 0x014
       no longer among them.
     - C3, C4, R8

Case min_edges
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 7 59 20

   * - case
     - tiles
     - content
     - design review
   * - ``min_edges``
     - 13
     - Segment 0 has ten tiles. Limits sit at a pass's matched count ``n``,
       at ``n + 1``, at 0, 1, 1,024, 1,025 and 2,047, on the row alone and on
       the column alone. In tiles 2 and 3 the row pass holds 1,024 records,
       of which a narrow gate leaves 745 and 923 matched, and the column
       limit lies on the other side of that count than the row limit (745
       and 746, 924 and 923). Tile 4 is blank in both passes, at 700 and 300.
       Segment 1 starts with a tile whose row pass lacks ``pix_last``, then
       two one-beat empty passes at 2,047 and 1,500, then a tile at its own
       counts. Its three results are invalid.
     - C1, C5

The generator refuses the case unless each of these readings changes at
least one result: the rule of release 1.0, ``n <= MIN_EDGES``,
``n + 1 < MIN_EDGES``, MIN_EDGES cut to 10 bits or taken as signed, ``n`` cut
to 10 bits, either sparse bit left out, the row pass judged by its column's
limit or the other way round, and each pass judged by the limit of the pass
before or after it.

The case file ``min.hex`` holds one line a pixel pass, three hex digits of
MIN_EDGES. A case without it runs every pass at 1.

The one-beat empty passes of min_edges follow a whole tile, clear of the
map-store fault of releases 1.0 to 2.0 (Release 2.1: the map-store fault
fixed on the 140 MHz grade).

Stall rule
~~~~~~~~~~

With the pixel source never idle, a pass whose 16-beat windows all hold at
most 32 runs may hold a beat back only for the extra detector cycles of the
beats before it, ``ceil(n / LANES) - 1`` for a beat with ``n`` runs, plus
two cycles in the pass. The testbench counts ``n`` from the pixels and the
pass's threshold by the rule under Crossing detection. The rule stops at the
first window with more than 32 runs, and leaves out the last beat of each
pass, which waits for its edge-list buffer, and the first 64 beats after a
denser pass, while the writer drains its backlog.

Saturating case
~~~~~~~~~~~~~~~

The ``apb`` run sends five tiles whose pixels alternate 255 and 0, at
threshold 150 and gate 128, against blank maps. Every pair is a crossing,
and both run shapes fit, so a line of ``L`` pixels gives four line-end drops
and ``L - 5`` records. Every tile is degenerate (result bit 60 set and the
values zero).

.. list-table::
   :header-rows: 1

   * - counter
     - per row pass
     - per column pass
     - five tiles
   * - TILES
     -
     -
     - 5
   * - LINE_DROPS
     - 256
     - 512
     - 3,840
   * - OVERFLOW_DROPS
     - 7,872 - 1,024 = 6,848
     - 7,552 - 1,024 = 6,528
     - 65,535 (66,880 saturated)
   * - UNMATCHED
     - 1,024
     - 1,024
     - 10,240

The other counters stay 0.

Port assertions
~~~~~~~~~~~~~~~

The assertions hold in every run, from the end of the first reset of both
domains.

.. list-table::
   :header-rows: 1

   * - assertion
     - rule
   * - ``pix_source_holds``, ``map_source_holds``
     - the testbench's sources keep valid and data while ready is low
   * - ``result_holds``
     - ``res_valid`` and ``res_data`` stay while ``res_ready`` is low
   * - ``core_outputs_known``, ``apb_outputs_known``
     - ``res_valid``, ``pix_ready``, ``map_ready``, ``apb_pready`` and
       ``apb_pslverr`` are never unknown
   * - ``result_known``
     - ``res_data`` is known while ``res_valid`` is set
   * - ``quiet_in_core_reset``
     - both ready signals and ``res_valid`` are low during ``rst_n``
   * - ``quiet_in_apb_reset``
     - ``apb_pready`` is low during ``presetn``
   * - ``apb_never_waits``
     - ``apb_pready`` is high from the third ``pclk`` edge after
       ``presetn`` is released

Two watchdogs end a run with ``BENCH FAIL``: one after 3 ms of simulated
time, and one after 40,000 ``clk`` cycles without a transfer on any port.

Limits
~~~~~~

The results are compared with the model's, which has no notion of cycles.
The envelope and the dense pass are judged at the pixel port only. A
simulator that does not take the random-start plusargs starts ``reset_cdc``
from unknown values instead. The clock gate is simulated by a model of the
kit cell, and the SRAM by the kit's functional model.

Project checks
--------------

The block is checked beyond sign-off for its scan chains, its reset, two
limits of the power grid and its utilisation. Each check is a make target
and reads the stage named by ``STAGE``, which is ``final`` by default
(``build/final/hekla_erc.v``, ``.def`` and ``.gds``). Any other stage is
read as ``build/STAGE.v`` and ``build/STAGE.def``, for example ``make
check_scan STAGE=4_place``. ``make own_checks`` runs all checks on the final
design, goes on past a failure and fails if any check failed. A check also
fails when its input is missing or cannot be read. The logs are written to
``build/checks/STAGE``.

``STAGE=eco`` reads the kit-update ECO instead (``build/eco/hekla_erc.v``,
``.def`` and ``.gds``) with the updated technology and cell LEF, and the
current of the ECO's own sign-off. ``make eco_checks`` runs scan shift,
the four-state reset of the netlist, TopMetal2 spacing, current density and
the clock report there. The RTL and the floorplan are those of the frozen
design, so the RTL reset run and utilisation are not repeated.

.. list-table::
   :header-rows: 1

   * - check
     - script
     - target
     - input
     - pass rule
   * - scan shift
     - ``scripts/scan_chains.py``, ``tb/hekla_scan_tb.sv``
     - ``check_scan``
     - netlist of the stage, with the cell models of the PDK
     - each scan flip-flop lies in one of the eight chains, and with
       ``test_mode`` and ``scan_en`` at 1 each chain returns a 128-bit
       pattern at ``scan_out[i]`` after exactly as many clocks as it has
       flip-flops
   * - four-state reset
     - ``tb/hekla_reset_xcheck_tb.sv``
     - ``check_reset`` (``check_reset_rtl``, ``check_reset_netlist``)
     - RTL file list, and netlist of the stage with the cell models
     - no control output (``pix_ready``, ``map_ready``, ``res_valid``,
       ``apb_pready``, ``apb_pslverr``) is unknown during
       reset or in the 450 cycles after it, and a read of STATUS returns
       known data
   * - TopMetal2 spacing (TM2.bR)
     - ``scripts/check_tm2_spacing.py``
     - ``check_tm2_spacing``
     - GDS of the final design, or DEF of an earlier stage
     - lines wider than 5 um keep 5 um from any TopMetal2 where the two run
       side by side for more than 50 um
   * - current density
     - ``scripts/check_current_density.py``
     - ``check_current_density``
     - DEF of the stage and ``NET.current.csv`` of the sign-off ir check
     - no wire above the DC limit of its layer in the technology LEF (mA per
       um of width) and no via above the limit of its cut layer (mA per cut)
   * - utilisation
     - ``scripts/check_utilisation.tcl``
     - ``check_utilisation``
     - ``build/2_scan.def``, whatever the stage
     - standard cells and macros fill 51% to 53% of the L-shaped core

The scan testbench drives ``clk`` and ``pclk`` from one 25 MHz clock, so all
eight chains shift together. The chain lengths and any inversion along a
chain are traced in the netlist from ``scan_in[i]`` through the buffers and
inverters that repair may add, and are passed to the testbench. Before the
pattern the chains are flushed with zeros, so a chain that is shorter or
longer than its trace shows up as a mismatch.

The netlist runs of both testbenches use the cell and SRAM models of the PDK
without their timing. Utilisation is measured on the floorplan after the
flip-flops have been replaced by their scan twins, with fill and decap cells
left out. Cells that placement, the clock tree and repair add are not
counted. The share of hold buffers (under 8% of the cell area) is checked by
the clock report of the flow, which ``make final`` writes.

The current density check needs the ir check of sign-off to have run on the
same layout, so ``make signoff`` runs the project checks after sign-off.
A straight wire segment is taken at the width of the supply shape that holds
it, and a via at the number of cuts where its two metals overlap. The solver also joins
rail nodes to the supply pins of the cells with slanted segments, which are taken at the rail width.

``scan_out`` is left out of the reset check because the last flip-flop of a
chain carries data and may have no reset.

No clock-slew check is made, because neither the functional nor the shift
constraints limit the transition on clock paths.

Kit update
----------

The kit update withdraws ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and ``sg13g2_inv_1``, and raises
the capacitance per unit length of Metal1 to Metal5 by 12%. ``make
kit_update`` writes the updated views from the installed ones by removing
cells and raising capacitance only. It also writes a library that holds the
withdrawn cells alone, which is read only where the frozen database must be
read.

The update is taken as an ECO on the frozen database (``make kit_eco``).
Every instance of a withdrawn cell is swapped: ``sg13g2_buf_1`` for
``sg13g2_buf_2``, ``sg13g2_inv_1`` for ``sg13g2_inv_2``, and each delay cell
for a chain of ``sg13g2_buf_2`` of 3, 4 or 8 stages, the shortest chain that
is no faster than the cell at either corner. A wider cell keeps its origin
where the sites to its right are free, or widens to the left. Otherwise
legalisation moves it, with every other cell locked. Repair then sizes and
buffers at the raised capacitance, with sign-off's parasitics for each
corner (12% more capacitance at slow and 12% less at fast), and only nets
whose pins changed or moved are routed again.

The ECO must leave no withdrawn cell in any mode, meet every target at the
raised capacitance, move no macro or pin, and change at most 6% of the
frozen database's instances beyond the swaps. The changed instances are
counted against the frozen database without fill (40,730 instances) as
follows.

.. list-table::
   :header-rows: 1

   * - instance
     - counted as
   * - withdrawn cell swapped on its own footprint, or widened to the left
       so that it covers the old one
     - swap
   * - buffer added behind a swapped delay cell to form its chain
     - swap
   * - swapped cell that legalisation moved off its footprint
     - swap, and counted apart in the strict count
   * - cell added by repair (buffer, hold buffer, antenna diode)
     - change
   * - cell resized by repair
     - change
   * - cell that is not swapped and has moved
     - change
   * - cell removed
     - change

A swap replaces one withdrawn instance by the cell that the table above
names, wherever legalisation must put it, so a swap moved by legalisation
stays a swap. The strict count adds those moved swaps to the changes and is
reported beside the share. ``build/eco/reports/changes.rpt`` gives both, and
``build/eco/reports/moves.rpt`` the distribution of the moves and the ten
longest with the slack through each.

Release 1.1: minimum matched edges
----------------------------------

A tile fitted from a handful of edges gives a shift and a magnification that
the inspector must not use. Release 1.1 therefore lets software set the
least number of matched edges that a pass must have, and a tile with a pass
below it is reported degenerate. Everything not stated here is as in
release 1.0.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - access
     - reset
     - function
   * - 0x014
     - MIN_EDGES
     - 10:0
     - rw
     - 1
     - least matched edges of a pass for a valid result

Bits 31:11 of a write are ignored, as for every register, so a write of
0x800 stores 0. A value of 0 leaves only the rule of release 1.0, and 1,025
to 2,047 make every tile degenerate, because a pass has at most 1,024
matched edges. In release 1.0 the address lies outside the register map and
answers with ``apb_pslverr``.

MIN_EDGES takes bits 28:18 of the configuration image,
``{MIN_EDGES[10:0], ENABLE, THRESHOLD[7:0], GATE[8:0]}`` (29 bits), so the
18 bits of release 1.0 keep their places in the launch register. A write to
MIN_EDGES starts a transfer or marks one pending, as a write to CTRL,
THRESHOLD or GATE does, and the crossing entry of the image covers the new
bits.

Each pixel pass takes MIN_EDGES from the image at its first beat, with the
gate, and the value follows the gate's path with the pass. It is held in the
pixel input, in the edge writer (one copy for each edge-list buffer and the
hand-over copy sent with ``pass_done``), in the sequencer (one copy for each
buffer) and in the matcher. The matcher overwrites its copy when the next
pass starts, one cycle after the end item of the pass issues, but the end
item reaches the sums about eight cycles later (Matcher pipeline). The value
therefore rides with the items of the pass through the matcher stages, as
the column flag does, and into the accumulator's product register. When the
end item arrives, the accumulator compares the final count ``n`` of the pass
with that value and keeps one bit, sparse (``n < MIN_EDGES``), beside the
pending flag. The bit is copied with the sums into the solver's input set,
as ``sparse_x`` with the row set and ``sparse_y`` with the column set, and
is kept as long as the sums are.

A tile is degenerate when ``n_x = 0``, ``n_y = 0``, ``sparse_x``,
``sparse_y`` or ``den <= 0``. A sparse tile goes to step 24 at step 0, as a
tile with ``n = 0`` does. The row pass's value judges ``n_x`` and the column
pass's value judges ``n_y``, so a value that reaches the core between the
two passes of a tile applies to the column pass only. At the reset value 1 a
pass is sparse only when ``n = 0``, which is degenerate already, so every
result equals that of release 1.0.

Release 1.1 is a functional ECO on the release 1.0 database with the updated
kit. The frozen design's RTL, scripts and database stay as they are, and
release 1.0 is still built by make. The changes to the RTL and the
testbench are patches that make applies to a copy. The reference model
takes MIN_EDGES for each pass and serves both releases, since at the reset
value it gives the results of release 1.0. The new
logic is about 160 to 250 flip-flops, at 11 bits a copy, and 400 to 500
cells (about 11,000 um2). Its cells are placed in free sites next to their
cones, and every unchanged cell stays where it is. The patch of the APB read
mux, the APB decode and the solver's step control is made by hand, with
gates added beside the existing ones, because synthesising those cones again
would replace several hundred unchanged cells. The new flip-flops are scan
flip-flops, stitched into the chains of their own clock. The chains are then
no longer equal, and the longest sets the number of shift cycles. The scan
check traces the length of each chain from the netlist and shifts through
every chain of the release 1.1 layout.

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flip-flops
     - 882
     - 915
     - 896
     - 882
     - 937
     - 992
     - 882
     - 233

A full shift therefore takes 992 cycles, against 882 in release 1.0.

The sign-off configuration ``hekla_erc-min-edges`` takes the same locked
limits. Its frozen check starts from release 1.0 and keeps the pins, the pin
order, the outline and the placement of every release 1.0 cell, but not the
logic, which the change must alter. The clock tree is kept too, except for
the new flip-flops and the new leaf buffers that drive them.

.. list-table::
   :header-rows: 1

   * - target
     - bound
   * - locked limits
     - every one, at the raised capacitance with the updated kit
   * - withdrawn cells
     - none
   * - macros, pins, pin order, outline
     - unchanged against release 1.0
   * - instances changed against release 1.0
     - at most 3% of its 41,861 (1,255), reported by class
   * - equivalence
     - the ECO netlist equal to the patched RTL
   * - results at MIN_EDGES = 1
     - equal to those of release 1.0 on every case of the testbench, with
       0x014 taken out of the unmapped addresses of the ``apb`` run

The changed instances are counted in the way given under Kit update, against
the instances of release 1.0 without fill. These are the 40,730 of the
frozen database, the 518 buffers of the delay-cell chains and the 613 cells
added by repair. Each changed instance counts in one class: added, removed,
resized or moved. Release 1.0 holds no withdrawn cell, so there is no swap,
and every cell of the patch, the new flip-flops included, counts as added. A
cell that keeps its master and its place and only has a pin connected anew,
as in the scan stitching, is not counted. The ECO's change report gives each
class, their sum and its share, is read beside the figures of sign-off's
frozen check, and shows that no bit of the launch register of release 1.0
changes.

Release 2.0: 140 MHz speed grade
--------------------------------

Release 2.0 is a faster grade of release 1.1. Its core clock runs at 140 MHz
and is timed at 7.142 ns, the period of 140 MHz rounded down to the
picosecond. The function is that of release 1.1, MIN_EDGES included, and
every port behaves cycle for cycle as in release 1.1. At one pass per 1,024
cycles the grade delivers 140,000,000 / 1,024 = 136,719 passes a second
(7.314 us a pass, 68,359 tiles a second), against 112,305 passes a second
(8.904 us a pass) at 115 MHz. The grade is specified by its clock, not by the
rate of an image source. A source that delivers a pass in less than 1,024
cycles of this clock outruns the block, and one that delivers a pass in
exactly 1,024 cycles leaves no cycle for the stalls that the specification
allows (Throughput envelope, Dense passes).

The grade is a drop-in for release 1.1 in the chip. It keeps the outline,
the six SRAM macros, and every signal pin at release 1.1's place and in its
order. The macros may stand elsewhere within the legs of the L. All other
targets are those given for release 1.0: ``pclk`` at 20 ns, shift at 40 ns,
0.25 ns setup and 0.05 ns hold uncertainty, 5% derates, the port budgets in
ns, signals on Metal1 to Metal5, 3% static drop a rail and hold buffers under
8% of the cell area. The chip's neighbours run on the same faster clock and
keep their delays in ns, so the port budgets stay as they are and less of
the period is left inside the block.

The grade is a new layout, synthesized from release 1.1's RTL on the updated
kit (Kit update), so it holds no withdrawn cell and is timed with Metal1 to
Metal5 at the raised capacitance. It is not an ECO. ``make grade`` builds it
in ``build/grade140``, ``make grade_signoff`` signs it off, and ``make
grade_checks`` runs the project checks on it. ``make signoff`` runs all
three. The flow takes the grade's settings as values over its defaults,
which are those of release 1.0. Releases 1.0 and 1.1 stay as they are and
are rebuilt equal in DEF, which shows that the defaults hold. The testbench
of release 1.1, with its patch and its cases, must pass unchanged on the
grade, and the grade's netlist must be equal to its RTL, which is release
1.1's unless the change below is taken.

The sign-off configuration ``hekla_erc-140`` includes the locked limits file
``hekla_erc-140.limits.toml``, which takes the locked limits of the block
and adds a goal of at most 7.142 ns on the period of ``clk``.

Constraints at 7.142 ns
~~~~~~~~~~~~~~~~~~~~~~~

The functional constraints take the period of ``clk`` from the environment
variable ``CLK_PERIOD``, which is 8.695 ns by default and 7.142 ns for the
grade. The bounds of one ``clk`` period follow it, on the crossings from
``clk`` to ``pclk`` and back in both modes and on ``rst_n`` in func. No path
inside ``clk`` is multicycle. The exceptions keep their reasons at the
shorter period. A receiving register of a handshake still samples the held
data at least one period of its own clock after they last changed, so one
``clk`` period still bounds the skew between their bits. ``rst_n`` still
reaches only its synchroniser in func.

The minimum reset length of 40 ns holds at 140 MHz, where it spans 5.6
``clk`` periods. The cases under Minimum reset length become shorter on the
``clk`` side only. The ``clk`` side drops its acknowledge within three edges,
at most 21.4 ns. A new capture after ``rst_n`` needs at least
40 + 4 x 7.142 = 68.6 ns, more than the 60 ns that the ``pclk`` side needs
to act on the last acknowledge, and the acknowledge stays low for those
68.6 ns against the 40 ns that the ``pclk`` side needs to see it low.

Configuration transfer gives the time at which the core holds a new image
at both frequencies. The other times in ns there and under Counter snapshot
are ``pclk`` edges at 115 MHz. The ``clk`` side's share of them, two to
three ``clk`` periods at each crossing, is shorter in the grade, so at
140 MHz the read registers are still loaded 60 or 80 ns after the write, but
CONFIG_BUSY reads 0 from 120 or 140 ns and SNAPSHOT_BUSY from 100 or 120 ns
after it. Software that waits for CONFIG_BUSY and SNAPSHOT_BUSY is not
affected.

Budgets at 7.142 ns
~~~~~~~~~~~~~~~~~~~

The budgets hold at the slow corner with the updated kit. The setup of a scan
flip-flop there is 0.34 ns at a sharp data slew and 0.55 to 0.64 ns at data
slews of 1.0 to 1.4 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - path
     - how the budget is formed
     - budget
   * - register to register
     - 7.142 ns less 0.25 ns uncertainty and the setup of the capturing
       scan flip-flop
     - 6.55 ns at a sharp data slew, 6.25 to 6.34 ns at 1.0 to 1.4 ns,
       for clock to output, logic and wire with derates
   * - SRAM read
     - 6.42 to 6.56 ns from the macro clock to ``A_DOUT``, 6.74 to 6.89 ns
       with the 5% derate, plus 0.34 ns setup at the capture register,
       0.25 ns uncertainty and wire, about 7.55 ns
     - 0.41 ns over the period, so with about 0.1 ns of derate on the clock
       paths that the macro and the capture register do not share, the SRAM
       clock must lead the capture registers by at least 0.51 ns
   * - SRAM inputs
     - 7.142 ns less the lead, the pin's setup and 0.25 ns uncertainty
     - about 4.9 ns from the input register at the macro at a lead of
       1.0 ns, 4.7 ns at 1.2 ns

``A_ADDR`` and ``A_DIN`` have negative setup, but ``A_MEN`` and ``A_WEN``
reach 0.97 ns at a data slew of 0.6 ns, which sets the SRAM input row. The
input paths therefore pay for the lead, and about 4.7 ns remains at the
largest lead that the clock report accepts. A larger lead adds to the hold
margin of the inputs at the fast corner.

The port budgets count from the registers' mean clock arrival, as under Port
budgets, and leave the following inside the block before derates. An
input's figure runs from the pin to its register, less 0.34 ns of setup, and
an output's from the clock at its register to the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - outside
     - inside at 8.695 ns
     - inside at 7.142 ns
   * - ``pix_*`` in
     - 3.5 ns
     - 4.6 ns
     - 3.05 ns
   * - ``pix_ready``
     - 3.5 ns
     - 4.95 ns
     - 3.4 ns
   * - ``map_*`` in
     - 3.1 ns
     - 5.0 ns
     - 3.45 ns
   * - ``map_ready``
     - 3.1 ns
     - 5.35 ns
     - 3.8 ns
   * - ``res_data``, ``res_valid``
     - 4.8 ns
     - 3.65 ns
     - 2.1 ns
   * - ``res_ready``
     - 4.8 ns
     - 3.3 ns
     - 1.75 ns
   * - ``scan_in[7:0]`` in func
     - 4.0 ns
     - 4.1 ns
     - 2.55 ns
   * - ``scan_out[7:0]`` in func
     - 4.0 ns
     - 4.45 ns
     - 2.9 ns

The result port sets the tightest of them. The 64 data registers and the
valid register of the result queue must stand within about 300 um of the
east pins. ``res_ready`` has 1.75 ns to reach the enables of its 66
registers (``res_data``, ``res_valid`` and ``tail_valid``), through a buffer
tree next to the pins. Every scan chain must end at a flip-flop next to its
``scan_out`` pin. In the frozen layout chain 6 ends in the map store and
takes 3.2 ns to its pin, which would fail at 7.142 ns.

Release 1.1's worst register path on the updated kit runs in the matcher
from the prefetch queue's read index ``fifo_read`` to the issue register's
bank address ``head_addr_even``. It has a slack of +1.02 ns at 8.695 ns, and
the period is 1.553 ns shorter, so it misses by about 0.53 ns at 7.142 ns.
The path decodes the binary index in front of the 34-entry read multiplexer
and adds the low bit of the word number to form the even bank's address.
Three gates of drive strength 1 at data slews of 1.0 to 1.4 ns take 3.5 ns
of it. Sizing them with a target on the data slew shortens the gates and
brings the capture setup back toward 0.34 ns, which is expected to recover
the 0.53 ns.

If placed timing at the slow corner shows that sizing cannot close the path,
the prefetch queue takes a registered one-hot read pointer in place of the
decoded index. This RTL change is made only then, at placement and not after
routing, as a further patch applied after release 1.1's. It changes no cycle
at any port, keeps the 15-cycle bound of the fitter path and the
accumulator's add of one edge a cycle, and leaves the testbench unchanged.
The netlist is then proved equal to the RTL with both patches, and the
grade's run record names the patch with the timing report that called for
it. No other RTL change is made unless a placed timing report shows a path
that the implementation cannot close.

Clock tree and SRAM lead
~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps the plan of release 1.0 (Clock tree), and only the SRAM
branch changes. The SRAM lead is the registers' mean insertion less that of
the SRAM clock pins. In release 1.1 the registers' mean is 2.1 ns at the slow
corner, and the SRAMs receive the clock at 1.34 to 1.45 ns through four
sg13g2_buf_8 and about 2.4 mm of wire from the ``clk`` pin to the upper map
pair. A shallower register tree would shorten the lead and break the read,
while it saves only about 50 ps of derate for each 0.5 ns of insertion that
two registers do not share. A tree 0.4 ns shallower, for example, leaves a
lead of 0.25 to 0.36 ns, and all 384 ``A_DOUT`` captures fail by 0.15 to
0.26 ns.

The register tree therefore keeps about its depth, and the extra lead comes
from the SRAM branch. The branch already leaves the tree at its root (Clock
tree): a splitter in the map corridor and a relay at the edge-list channel
feed one buffer for each macro pair, and buffers ahead of each pair's buffer
set its lead. In release 1.1 three to five of them stood ahead of each pair
to hold the lead near 0.7 ns. The tree step measures the branch with none of
them, once the register tree is built and before any buffer is put ahead of
a pair, and prints the lead that it gives. On the grade's placement that is
1.05 ns for the map pairs and 1.27 ns for the edge-list pair, so the larger
lead needs fewer buffers ahead of the pairs and no deeper register tree. The
branch aims at 0.95 ns on the placement estimate, which comes out 0.8 to
1.0 ns once extracted. Only if the branch alone could not reach the lead
would the register tree be made deeper.

The lead must be at least 0.6 ns at every macro at the slow corner on the
built tree, and 0.8 to 1.0 ns is planned, which leaves 0.3 to 0.5 ns on the
read. The clock report of the grade accepts a lead of 0.6 to 1.2 ns. The
upper end keeps 4.7 ns for the SRAM input paths.

Faster paths tighten hold at the fast corner. The delay cells are withdrawn,
so hold is mended with buffers only, and the hold buffers stay within the
bound of 8% of the cell area.

Area, power and routing
~~~~~~~~~~~~~~~~~~~~~~~

Faster cells and more buffers raise the cell area by about 5 to 10%. In the
fixed core of 3,010,237 um2 that moves the utilisation of the frozen
floorplan (662,002 um2 of cells and 900,614 um2 of macros) from 51.9% to
between 53.0% and 54.1%, outside the frozen design's band of 52 +/- 1%.
The grade's utilisation check therefore has a band of its own, 52% to 56%.
It measures as the frozen design's check does, the standard cells and the
macros over the L-shaped core on the floorplan after scan replacement. The
frozen design's check keeps its band.

The power on the workload rises to about 80 mW, release 1.1's 63.7 mW at
115 MHz scaled by 140 / 115 to 77.5 mW, plus the larger cells. Release
1.1's static drop of 0.07% scaled alike is about 0.09% of each rail, far
inside the 3%.

The eight chains are stitched anew from the grade's placement, with the
``clk`` flip-flops divided equally between chains 0 to 6, each chain ending
beside its ``scan_out`` pin. The scan check traces their lengths.

Every full detailed route of the block leaves the router's markers where
the map pins meet the notch. They lie between the pins on the notch's edges
and the notch itself, which the router takes as an obstruction, so they stay
while the pins stay and no wire can remove them. They are counted and listed
in the grade's run record, and sign-off's routing check judges the routing.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - bound
   * - core clock
     - 7.142 ns in func, every locked limit met at every corner with the
       updated kit (``hekla_erc-140``)
   * - withdrawn cells
     - none
   * - outline, pins, pin order
     - equal to release 1.1's
   * - macros
     - the six of release 1.1, in the legs of the L, not rotated
   * - function
     - release 1.1's testbench passes unchanged, and the netlist is equal to
       the grade's RTL
   * - throughput
     - one pass per 1,024 cycles on the workload
   * - SRAM clock lead
     - at least 0.6 ns at every macro at the slow corner on the built tree,
       0.8 to 1.0 ns planned, 0.6 to 1.2 ns in the clock report
   * - hold buffers
     - under 8% of the cell area, no delay cell
   * - utilisation at the floorplan
     - 52% to 56%
   * - project checks (``make grade_checks``)
     - scan shift through every chain, four-state reset, TopMetal2 spacing,
       current density, utilisation against the grade's band, and the clock
       report's hold-buffer share and SRAM lead

The comparison of the flow's timing with sign-off's is kept in its own run
record.

Release 2.1: the map-store fault fixed on the 140 MHz grade
-----------------------------------------------------------

Release 2.1 is release 2.0 with a fault in the ready decision of the map
input fixed, and with spare cells placed so that a later fix of the same
size can be made in the metal layers alone. The fault has been present since
release 1.0. Both changes are made by one functional ECO on release 2.0's
routed database. Everything not stated here is as in release 2.0: the clock
of 7.142 ns, the locked limits, the outline, the macros, the pins and their
order, and the register map. No register tells release 2.1 from release
2.0. The reference model does not change, because it has no notion of cycles
and already gives the results that this specification requires. The RTL
change is a patch applied after release 1.1's, and releases 1.0, 1.1 and 2.0
are still built as before.

The fault
~~~~~~~~~

``map_ready`` is a register (Map store and hand-over). For the first word of
a pass it is decided from ``map_free``, which the sequencer drives from its
map buffer states (Buffer states). A pass opened at the port in cycle ``t``
reaches the sequencer as ``map_begin`` in cycle ``t + 1``, after the port
register, and its buffer leaves FREE at the end of that cycle. ``map_free``
therefore shows the buffer taken only from cycle ``t + 2``, and a decision
made in cycle ``t + 1`` reads a state that is two cycles old.

The buffers are filled in turn, so the next pass into the same buffer is the
pass after next. Its decision falls in cycle ``t + 1`` only when the pass
opened in cycle ``t`` ends in that cycle and the next pass opens and ends in
cycle ``t + 1``. Only one-word passes on consecutive cycles, with both
buffers free, do that. With two words or more the buffer has left FREE
before the decision. A one-word pass always carries a framing error, so the
fault lies in the recovery from a faulty map stream, for example right after
a core reset.

The table follows three map passes A, B and C, offered back to back from
cycle 0 with both buffers free and ``map_ready`` high in cycle 0. A and B
are one word long. A word is accepted at the clock edge that ends its cycle,
and the state named for the sequencer is the one it holds during the cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 30 31 31

   * - cycle
     - both releases
     - release 2.0
     - release 2.1
   * - 0
     - A (tag 0) is accepted and opens and ends in buffer 0. Both buffers
       are FREE.
     - The next pass opens in buffer 1, and ``map_free[1]`` is 1, so
       ``map_ready`` is high in cycle 1.
     - The same decision. ``claimed[0]`` is set at the end of the cycle.
   * - 1
     - B (tag 1) is accepted into buffer 1. ``map_begin`` of A reaches the
       sequencer. Buffer 0 is still FREE and becomes FULL at the end of the
       cycle.
     - The next pass opens in buffer 0, and ``map_free[0]`` is still 1, so
       ``map_ready`` is high in cycle 2. This is the fault.
     - ``claimed[0]`` is 1, so ``map_ready`` is low in cycle 2.
       ``claimed[1]`` is set at the end of the cycle.
   * - 2
     - ``map_begin`` of B. Buffer 0 is FULL (``map_free[0]`` is 0), and
       buffer 1 becomes FULL at the end of the cycle.
     - C (tag 2) is accepted into buffer 0, which still holds A.
     - C waits. Both claim bits are 1 and ``map_free[0]`` is 0, so
       ``map_ready`` stays low. ``claimed[0]`` clears at the end of the
       cycle.
   * - 3
     - Both buffers are FULL.
     - ``map_begin`` of C into buffer 0, which is FULL. The sequencer's
       assertion that a map pass begins only in a free buffer
       (``map_into_free_buffer``) fires. C's tag replaces A's, and C's
       first word is written over A's only word.
     - ``map_ready`` stays low. ``claimed[1]`` clears at the end of the
       cycle.
   * - 4 on
     - The pairing compares the tag of the head buffer with that of the
       oldest edge-list pass (tag 0).
     - Buffer 0 (tag 2) and buffer 1 (tag 1) are both dropped as unpaired,
       and no result is given where this specification gives two invalid
       ones (one a tile).
     - A and B pair as usual. ``map_ready`` stays low until the sequencer
       shows buffer 0 FREE, after A is matched or dropped, and is high in
       the cycle after, cycle 4 at the earliest. C then opens in buffer 0.

If C is itself one word long, the decision that release 2.0 makes in cycle 2
reads the state of buffer 1 in the same way, and the pass after C can be
written over B.

Claim bits
~~~~~~~~~~

The map input holds a claim bit for each buffer. The bit is set when the
first word of a pass is accepted into its buffer and cleared once the
sequencer shows that buffer as not free. The ready decision takes a claimed
buffer as not free::

   claimed[b] <= (accept & opening & (buffer == b)) | (claimed[b] & map_free[b])
   map_ready  <= cfg_valid & (~opening_next | (cfg_enable & map_free[buffer_next] & ~claimed[buffer_next]))

``opening_next`` is set when the next word opens a pass, and
``buffer_next`` is the buffer that it opens. A core reset clears both claim
bits. The state of a buffer always leaves FREE at the end of the cycle after
its opening word, so a claim bit is 1 in exactly two cycles, ``t + 1`` and
``t + 2``, which are the cycles in which ``map_free`` can still show the
buffer free.

The fix therefore changes only a decision made in cycle ``t + 1`` for the
buffer opened in cycle ``t``, which arises only after one-word passes in
cycles ``t`` and ``t + 1``. From cycle ``t + 2`` on, ``map_free`` already
shows the buffer taken. No cycle at any port changes for passes of two words
or more. After one-word passes on consecutive cycles, the third pass is held
until the buffer states show its buffer free, as Map store and hand-over
requires. The matcher's early free while its last three reads remain, the
unpaired drop and the release at the start of a short pass all act on a
buffer whose claim has cleared, and they are unchanged.

The claim bits take ``map_valid`` through the accept term, as ``map_ready``
does already, so their inputs lie on the map port's input paths, which have
3.45 ns inside the block (Budgets at 7.142 ns).

Testbench of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

The locked testbench and release 1.1's patch stay as they are, so releases
1.1 and 2.0 still run their own bench. Release 2.1's bench is a further
patch, applied after release 1.1's, which adds one case to an existing run.
Release 1.1's runs and cases must pass unchanged on release 2.1's RTL and
netlist.

.. list-table::
   :header-rows: 1
   :widths: 13 17 70

   * - run
     - case
     - what it checks
   * - ``one_beat``
     - one_beat, map_one_word
     - The run of release 1.0, then a core reset (``rst_n`` alone) with
       both map buffers free, after which one-beat pixel passes and
       one-word map passes are played with the map source never idle, so
       that the map words are accepted on consecutive cycles. Whole tiles
       follow. The number of results, their values and invalid bits, and
       the counters must equal the model's.

On release 2.0's RTL the case fails with the sequencer's assertion
``map_into_free_buffer`` and with missing results. ``make
map_fix_case_on_2_0`` runs release 2.1's bench on release 2.0's RTL and
passes only when the run fails in that way, and ``make map_fix_case`` runs
it on release 2.1's RTL.

A unit testbench of the map input alone (``tests/unit/hekla_map_input_tb.sv``)
drives ``map_free`` as the sequencer does, with a buffer leaving FREE two
cycles after its opening word is accepted. It checks that ``map_ready`` is
never high for an opening word into a buffer that still holds a pass, and
that for passes of two words or more ``map_ready`` equals release 2.0's
decision. ``make map_fix_unit`` runs it on release 2.1's map input, and
``make map_fix_unit_on_2_0`` passes only when it fails on release 2.0's.

The ECO
~~~~~~~

The patched RTL is synthesized at 7.142 ns on the updated kit. Three
registers change: the new claim bits ``u_map_input.claimed[0]`` and
``claimed[1]``, and ``u_map_input.map_ready``, whose next-state logic
changes. Their fan-in cones are copied from that synthesis into release
2.0's routed database, and the gates of the old cone that drive nothing any
more are removed. The new cells are placed in free sites beside their cones
with every release 2.0 cell locked.

Both new flip-flops are scan flip-flops, and each is spliced into a
different chain. The two chains hold 912 flip-flops and pass near the new
ones, so chains 0 to 6 stay at 912 or 913 flip-flops and a full shift at 913
cycles. No new flip-flop is spliced behind one of the 328 registers that
drive the SRAM inputs, because that would reroute nets that carry the
grade's binding hold (``u_map_store.din[100]`` to ``A_DIN[36]``, +0.036 ns
at the fast corner). The new flip-flops hang on a new clock leaf buffer, and
the tree is otherwise kept.

The changed nets are routed incrementally, and repair works at sign-off's
corner RC, with the flow's timing that agrees with sign-off's (the run
record "The flow's timing against sign-off's"). Hold is mended with buffers,
since the updated kit has no delay cells.

Changed instances are counted by class as under Release 1.1, against
release 2.0's 42,035 instances without fill. The fix and its repair must
stay under 0.5% of them (at most 210), and no other release 2.0 cell may be
moved or resized. The spare cells are counted apart.

The sign-off configuration ``hekla_erc-map-fix`` includes
``hekla_erc-map-fix.limits.toml``, which takes the grade's locked limits
unchanged. Its frozen check starts from release 2.0's routed DEF and keeps
the pins, the pin order, the outline and the placement. The removed cells of
the old cone and the new cells are listed as exceptions, each with its
reason.

Spare cells
~~~~~~~~~~~

The same ECO places spare cells after the fix, in sites freed by removing
the fill. Each cluster holds one cell of each kind below, seven in all,
with the buffer's drive alternating from one cluster to the next, and three
tie cells for their 17 inputs. The clusters are placed by
``eco/map_fix/plan_spares.py`` from release 2.0's layout: the macro
channels get theirs first, and the rest follow a triangular lattice whose
nodes lie at most 140 um from every standard cell, each moved to the nearest
place whose rows are at most 70% full. A lattice node that no cell needs is
dropped, and one that another covers entirely is removed.

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
     - inputs tied low
   * - sg13g2_inv_2
     - 1
     - 1
   * - sg13g2_nand2_1
     - 1
     - 2
   * - sg13g2_nor2_1
     - 1
     - 2
   * - sg13g2_a21oi_1
     - 1
     - 3
   * - sg13g2_mux2_1
     - 1
     - 3
   * - sg13g2_buf_2 (even clusters) or sg13g2_buf_4 (odd clusters)
     - 1
     - 1
   * - sg13g2_sdfrbpq_1
     - 1
     - 5 (``D``, ``SCD``, ``SCE``, ``CLK``, ``RESET_B``)
   * - sg13g2_tielo
     - 3
     - none, each drives at most six of the 17 inputs

The outputs are left open, and every spare cell and tie cell is kept from
repair (``dont_touch``). A spare flip-flop is a scan flip-flop outside every
chain. Its clock is tied low, so the clock tree does not change, and its
reset is tied low, so ``Q`` stays 0. A later metal-only change that uses a
spare flip-flop joins its clock pin to a clock leaf, its scan pins to a
chain and its reset to the core reset, all in metal.

Every standard cell must lie within 150 um of a cluster, measured from the
cell's centre to the bounding box of the cluster's placed cells. The macro
channels are included. Their rows are only 45 to 57% full and their
registers are those that a later map-store or edge-list fix would touch, so
each channel gets clusters of its own about every 300 um along it. No
cluster is placed in the rows next to the pins. ``scripts/spare_spacing.py``
measures the distance of every standard cell to the nearest cluster (``make
check_spare_spacing``), and is seen to fail with one cluster removed from
its list (``make check_spare_spacing_probe``).

The ECO writes the list of spare instances with each cluster's cells and
their places, and the hand-off delivers it beside the views. Spares are
accepted by sign-off's own proofs. Three checks of the project would refuse
them, and each takes the listed spare instances as an exception with its
reason. Each is seen to fail with a spare flip-flop left off the list.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - what a spare flip-flop does to it
     - exception, and its probe
   * - scan-chain count (``scripts/scan_chains.py``)
     - a scan flip-flop in no chain is a fault ("n of m scan flops are in
       no chain")
     - a listed spare in no chain is accepted and counted apart, and a
       listed flip-flop in a chain is a fault (``check_scan_spare_probe``)
   * - chain section of the floorplan check
       (``scripts/check_floorplan.tcl``)
     - the same count
     - the same list (``check_floorplan_spare_probe``)
   * - the project's equivalence proof
     - a spare flip-flop has no partner in the synthesized netlist, so the
       proof with paired registers fails
     - the listed spares are taken out of the layout netlist before the
       proof (``equiv_spare_probe``)

Targets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - bound
   * - core clock
     - 7.142 ns in func, every locked limit met at every corner with the
       updated kit (``hekla_erc-map-fix``)
   * - withdrawn cells
     - none
   * - outline, macros, pins, pin order
     - equal to release 2.0's
   * - fault
     - the map_one_word case fails on release 2.0's RTL and passes on
       release 2.1's RTL and netlist
   * - function otherwise
     - release 1.1's runs and cases pass unchanged on release 2.1's RTL and
       netlist, and the netlist is equal to the patched RTL
   * - instances changed against release 2.0
     - under 0.5% of its 42,035 (at most 210) for the fix and its repair,
       no other cell moved or resized, spares counted apart
   * - spare cells
     - about 1% of the logic cells, every standard cell within 150 um of a
       cluster, inputs tied low, outside every chain and the clock tree
   * - scan chains
     - new flip-flops one to a chain, none behind the SRAM input
       registers, chains 0 to 6 within two flip-flops of each other
   * - SRAM clock lead
     - at least 0.6 ns at every macro at the slow corner, 0.6 to 1.2 ns in
       the clock report
   * - hold buffers
     - under 8% of the cell area, no delay cell
   * - utilisation
     - in the grade's band of 52% to 56%
   * - project checks
     - scan shift through every chain, four-state reset, TopMetal2
       spacing, current density, utilisation, the clock report, spare
       spacing, and the spare exceptions with their probes

Release 2.2: power recovery on the 140 MHz grade
------------------------------------------------

Release 2.2 is release 2.1 with clock gates that synthesis infers from the
registers' enables, so that registers which hold their value no longer take
the clock. It is a new layout of release 2.1's RTL, both patches included,
on the updated kit, with release 2.1's outline, macro places, pins and pin
order, and it replaces release 2.1 in the chip. The function, the clock of
7.142 ns, the locked limits and the register map are those of release 2.1,
and no register tells the two apart. The layout holds spare cells of the
same kind and at the same places as release 2.1's.

The layout is made by the grade's flow stages with the gating added. ``make
low_power`` builds it in ``build/low_power``, ``make low_power_signoff``
signs it off, and ``make low_power_checks`` runs the project checks on it.
``make signoff`` runs all three after those of the earlier releases, which
are still built and signed off as before, equal in DEF. The locked
testbench with both patches and every case, the one-word map case included,
must pass unchanged on release 2.2's RTL and netlist.

The sign-off configuration ``hekla_erc-low-power`` includes the locked
limits file ``hekla_erc-low-power.limits.toml``, which takes the grade's
locked limits and adds a goal of at most 69.0 mW on the workload, 11% below
release 2.1. Its frozen check starts from release 2.1's routed DEF and keeps
the pins, the pin order and the outline.

Power of release 2.1
~~~~~~~~~~~~~~~~~~~~

Sign-off's power analysis of release 2.1 (``hekla_erc-map-fix``) on the
workload at the typical corner gives 77.590 mW. ``scripts/power_by_unit.py``
divides its instance table by cell class and by unit. The clock tree and the
logic shared between units are counted in the units whose registers and
macros they serve, and every total is checked against sign-off's figure.

.. list-table::
   :header-rows: 1

   * - class
     - power (mW)
     - share
   * - flip-flops
     - 34.906
     - 45.0%
   * - clock gates and tree
     - 13.634
     - 17.6%
   * - SRAMs
     - 21.028
     - 27.1%
   * - other logic
     - 8.022
     - 10.3%
   * - total
     - 77.590
     - 100%

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - unit
     - flip-flops (mW)
     - clock (mW)
     - SRAMs (mW)
     - other (mW)
     - total (mW)
     - share
   * - ``u_map_store``
     - 2.875
     - 1.407
     - 15.550
     - 0.748
     - 20.579
     - 26.5%
   * - ``u_matcher``
     - 8.079
     - 3.176
     - 0
     - 1.698
     - 12.953
     - 16.7%
   * - ``u_edge_writer``
     - 6.272
     - 2.663
     - 0
     - 1.178
     - 10.114
     - 13.0%
   * - ``u_edge_list``
     - 1.543
     - 0.642
     - 5.478
     - 0.097
     - 7.760
     - 10.0%
   * - ``u_fitter_lane[0]``
     - 2.779
     - 0.960
     - 0
     - 1.522
     - 5.261
     - 6.8%
   * - ``u_fitter_lane[1]``
     - 2.719
     - 0.949
     - 0
     - 1.425
     - 5.094
     - 6.6%
   * - ``u_accumulator``
     - 2.774
     - 0.961
     - 0
     - 0.745
     - 4.480
     - 5.8%
   * - ``u_pixel_input``
     - 1.707
     - 0.554
     - 0
     - 0.183
     - 2.444
     - 3.2%
   * - ``u_counters``
     - 1.742
     - 0.637
     - 0
     - 0.003
     - 2.382
     - 3.1%
   * - ``u_crossing_detector``
     - 1.349
     - 0.358
     - 0
     - 0.222
     - 1.929
     - 2.5%
   * - ``u_map_input``
     - 0.771
     - 0.246
     - 0
     - 0.063
     - 1.080
     - 1.4%
   * - the other units and the ports, each under 1 mW
     - 2.296
     - 1.079
     - 0
     - 0.138
     - 3.514
     - 4.5%
   * - total
     - 34.906
     - 13.634
     - 21.028
     - 8.022
     - 77.590
     - 100%

The other units are the result port, the sequencer, the APB registers, the
solver, the configuration crossing, the third fitter lane and the two reset
synchronisers. The map store's four SRAMs take 15.6 mW, a fifth of the
block, and the edge list's two take 5.5 mW. Among the registers the matcher
and the edge writer hold the most, 14.4 mW in their flip-flops and 5.8 mW in
their clock.

Of the 6,621 flip-flops, 3,798 hold their value through an enable
multiplexer and take the clock on every edge. Only the three fitter lanes
and the solver have clock gates in the RTL. At the typical corner the clock
pin of a scan flip-flop takes about 22 fJ a cycle inside the cell and 2.9 fF
on its net, about 3.7 uW at 140 MHz and 1.3 uW on the 50 MHz ``pclk``, so a
flip-flop that holds costs about 70% of one that loads. Most of that cost
lies in storage that is written rarely. The matcher's prefetch queue (34
entries of 25 bits, 850 flip-flops) writes at most two entries a cycle, and
the edge writer's three lane banks (14 entries of 23 bits each, 966
flip-flops) one entry a lane, so each entry is enabled in about 3% of
cycles.

Gating the enabled registers is expected to save about 12 mW in the
flip-flops and in their leaf nets and buffers. A gated flip-flop's data pin
then follows its shared write bus instead of its own output, which costs
about 1.7 mW at the workload's activity, and the gates' own clock pins take
about 0.3 mW. The expected power is therefore about 68 mW, 1 mW inside the
goal (Power reserve and RTL changes).

Clock gates
~~~~~~~~~~~

Synthesis infers the gates from the registers' enables in the flat design,
one gate for each group of flip-flops that share an enable. The gate cell is
sg13g2_slgcp_1, which passes the clock while ``GATE`` or ``SCE`` is high. It
has drive strength 1 and the library's fanout limit is 8, so synthesis
splits a larger group into gates of three to five flip-flops, and the tree
builder puts a buffer under each gate (Clock tree of release 2.2). The gate
cell stays barred from every other step, placement and repair included, so
repair cannot add a gate.

The smallest gated group is four flip-flops that share an enable. A gate's
clock pin and the buffer below it cost about as much as one or two
flip-flops that hold, so a group of four pays for its gate, and smaller
groups stay on their multiplexers. The figure was chosen from the group
sizes of the synthesis. Of its 604 gates, 466 clock five flip-flops, 135
four and 3 three, each of the three being the remainder of a larger group
after the split.

.. list-table::
   :header-rows: 1

   * - synthesis
     - release 2.1
     - release 2.2
   * - inferred clock gates
     - none
     - 604, clocking 2,879 flip-flops
   * - cells
     - 35,571
     - 30,275
   * - cell area
     - 603,800 um2
     - 567,471 um2

The figures are those of release 2.2's synthesis in the run record "Release
2.2: power recovery by clock gating", which names its commit.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - flip-flops behind them
   * - ``u_edge_writer``
     - 246
     - 1,123
   * - ``u_matcher``
     - 206
     - 1,020
   * - ``u_accumulator``
     - 50
     - 245
   * - ``u_counters``
     - 30
     - 146
   * - ``u_crossing_detector``
     - 28
     - 138
   * - ``u_result_port``
     - 14
     - 66, the tail entry's 64 data bits and 2 tile bits
   * - ``u_sequencer``
     - 12
     - 60
   * - ``u_config_cdc``
     - 6
     - 30
   * - ``u_apb_regs``
     - 7
     - 28
   * - ``u_pixel_input``
     - 4
     - 18
   * - ``u_solver``
     - 1
     - 5
   * - total
     - 604
     - 2,879

The gate list (``build/low_power/reports/clock_gates.csv``) counts a gate in
the unit of the first register behind it in name order. Two gates each clock
one bit of the edge writer and four of the sequencer, and they are counted
with the edge writer.

Of release 2.1's 3,798 flip-flops with an enable, 2,876 are gated and 922
stay on their multiplexers.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - flip-flops with an enable left on multiplexers
     - count
     - reason
   * - behind the four gates of the RTL
     - 420
     - No second gate is inferred behind a gate.
   * - in the kept sets
     - 287
     - They keep the ungated tree (Registers on the ungated tree).
   * - the APB side's counter snapshot ``u_apb_regs.counts``
     - 144
     - Synthesis does not gate a register where the two clocks meet.
       ``counts`` loads its data from the ``clk`` domain.
   * - the configuration image ``u_config_cdc.image_held``
     - 29
     - The same. The ``clk`` domain samples ``image_held``.
   * - groups under four flip-flops
     - 42
     - The edge writer's timer (12), the sequencer's map state and tags, and
       single control bits.

Registers on the ungated tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers whose clock arrival the grade's budgets rest on keep the ungated
tree. ``scripts/gating_sets.py`` finds them by their connections in release
2.1's synthesized netlist and writes their names, which synthesis takes as
exceptions to the gating. The four gates of the RTL stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - kept set
     - registers
     - found as, and why
   * - SRAM inputs
     - 328
     - Registers whose outputs reach an SRAM input through logic alone. Their
       nets carry the grade's binding hold (``u_map_store.din[100]`` to
       ``A_DIN[36]``).
   * - stream ports
     - 318
     - Registers that the ``pix_*`` and ``map_*`` inputs reach through logic
       alone, and registers that reach ``pix_ready`` or ``map_ready``. The
       port budgets count from the registers' mean clock arrival.
   * - result port
     - 66
     - ``res_ready``'s registers, ``res_data``, ``res_valid`` and
       ``tail_valid``, which hold the tightest port budget.
   * - synchronisers
     - 14
     - Every stage of the synchronisers and reset synchronisers.
   * - total
     - 726
     -

With ``--check`` the same script fails when a register of a kept set is
clocked through an inferred gate, through any clock buffers and inverters,
or when the netlist holds no inferred gate. ``make low_power_gating`` runs
it on release 2.2's synthesized and layout netlists. On a synthesis without
the exceptions it fails with 151 port registers and 64 bits of ``res_data``
behind gates (``make low_power_gating_probe``).

Constraints of the gating synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2's synthesis reads ``constraints/hekla_erc_gating.sdc`` after the
functional constraints. No other step reads it. Synthesis keeps an enable on
its multiplexer wherever the register's asynchronous clear lies behind a
timing exception or an untimed input. The bounds on ``rst_n`` and
``presetn`` and the reset's test bypass through ``test_mode`` make that
true of every ``clk`` register, which would then stay ungated. The functional
constraints therefore leave out the reset bounds when the variable
``gating_synthesis`` is set, and the gating file gives ``test_mode`` and
``scan_en`` an input delay. Both inputs are still held by case analysis.
The layout and sign-off read the functional constraints with the reset
bounds. The gating file also asks 0.6 ns of setup on every gating check
(Gating checks).

Gating checks
~~~~~~~~~~~~~

A gate's enable must settle before the clock reaches the gate. After the
tree the gate's clock pin is earlier than its flip-flops' by the gate's own
delay of 0.29 to 0.47 ns and the leaf buffer's 0.25 ns, 0.48 to 0.67 ns at
the slow corner with the early derate. Placed timing runs on ideal clocks
and would time the gate at its flip-flops' edge, so at placement every
gate's clock pin gets an ideal latency of -0.6 ns. The gating checks are
judged again with propagated clocks right after the tree and after its
repair.

An enable that misses cannot be mended in the layout, because its
multiplexer is gone from the netlist and repair cannot add a gate. Its group
is added to the synthesis's exceptions, so that it stays on its multiplexer,
and the block is synthesized again. The first run had no such group (run
record "Release 2.2: power recovery by clock gating").

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - clocks
     - worst gating slack
     - failing
   * - placement
     - ideal, gates at -0.6 ns
     - +1.518 ns
     - 0 of 608
   * - clock tree, before repair
     - propagated
     - +0.559 ns
     - 0 of 608
   * - clock tree, after repair
     - propagated
     - +0.860 ns
     - 0 of 608

The 608 checks are those of the 604 inferred gates and the four gates of
the RTL.

Clock tree of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps the grade's plan (Clock tree and SRAM lead). Every gate
drives its flip-flops through at least one buffer. The flow puts an
sg13g2_buf_2 under any gate that the tree builder leaves driving its
flip-flops itself. In the first run the builder buffered 603 of the 604
gated nets and the flow inserted one.

The clock report checks every net below an inferred gate against sign-off's
limits, a fanout of 8 and a clock-pin slew of 0.150 ns. It measures the slew
at the slow corner, which is stricter than sign-off's typical corner.
Gating moves 2,879 of the 6,621 flip-flops behind gates, and the tree builder
balances gated and free branches only coarsely. The SRAM lead is therefore
measured as for the grade, on the built tree against the mean of all
register clock pins, and must lie within 0.6 to 1.2 ns. The report also
states the mean arrival of the gated registers against that of the others.
Hold at the fast corner is mended with buffers, which stay under 8% of the
cell area.

.. list-table::
   :header-rows: 1

   * - clock report after the tree
     - bound
     - first run
   * - fanout of a gated net
     - at most 8
     - at most 5
   * - clock-pin slew below a gate, slow corner
     - at most 0.150 ns
     - at most 0.098 ns
   * - mean arrival, gated registers less the others
     - stated
     - -0.007 ns
   * - SRAM lead
     - 0.6 to 1.2 ns
     - 0.971 to 0.978 ns
   * - hold buffers
     - under 8% of the cell area
     - given in the run record

Scan chains and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan step joins the ``SCE`` pin of every inferred gate to ``scan_en``,
as it does for the gates of the RTL, so every gate is open while the chains
shift and follows its enable in capture. In the first run it joined all 604.
The chains are stitched anew from release 2.2's placement and balanced.
Chains 0 to 6 hold 912 or 913 flip-flops and chain 7 holds the 233 ``pclk``
flip-flops.

The project's scan check shifts every chain, and ``make
check_scan_gate_probe`` ties the ``SCE`` of one inferred gate low and passes
only when the shift then fails. A probe that holds every functional enable
low would not do, because enables such as the prefetch queue's
``fetch_valid`` and ``fifo_write`` are in the chains and follow the shifted
data.

The spare cells are placed again at release 2.1's planned cluster places,
61 clusters of 610 cells, after the repair of the tree. Their cells, ties
and exceptions are release 2.1's (Spare cells). Release 2.1's spacing check
(``make check_spare_spacing``) and its probes apply unchanged.

Utilisation
~~~~~~~~~~~

Removing the enable multiplexers, less the gates, lowers the synthesized
cell area by 36,329 um2 (603,800 to 567,471 um2), where the plan allowed
about 50,000. In the fixed core of 3,010,237 um2 that moves the utilisation
from release 2.1's 53.17% to 51.96% (the run record "Release 2.2: power
recovery by clock gating"). Release 2.2's check takes the band 50% to 54% and
measures as the grade's check does, the standard cells and the macros over
the L-shaped core on the floorplan after scan replacement (``make
check_utilisation STAGE=low_power``).

Power reserve and RTL changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The expected margin of 1 mW below the goal is thin, so the gated netlist's
power is estimated in synthesis with the workload's activity before layout.
The SRAM data inputs are the reserve. The map store and the edge list load
``din`` on every cycle, so ``A_DIN`` toggles on macros that are not being
written, at 0.10 to 0.23 pJ a transition. Holding ``din`` in cycles without
a write is the one RTL change planned. It is made only if the estimate
leaves less than 1 mW below the goal of 69.0 mW, that is if it exceeds
68.0 mW. The estimate and the decision are in the run record "Release 2.2:
power recovery by clock gating".

Any RTL change of release 2.2 is a patch applied after release 2.1's,
changes no cycle at any port, and is named with its report in the run
record. The register-by-register proof cannot compare a changed macro pin
or a register whose idle value changes. Such a change is proved at the
top's ports against release 2.1 with the SRAMs' models in both, or, for
held ``din``, by showing that ``A_DIN`` differs only in cycles where its
macro is not written.

Equivalence
~~~~~~~~~~~

Synthesis writes gating hints beside its netlist, which name the enable that
each inferred gate stands for. The project's proof compares release 2.2's
layout netlist with its synthesized netlist, and that with release 2.1's
RTL, reading every clock gate of the hints as the enable of the flip-flops
behind it. The listed spares are taken out as in release 2.1 (``make
low_power_equiv``). Sign-off's own equivalence and crossing checks take
clock gates as enables and gated clocks as their master clock, so they
compare the netlist with release 2.1's RTL directly.

Targets of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - bound
   * - core clock
     - 7.142 ns in func, every locked limit met at every corner with the
       updated kit (``hekla_erc-low-power``)
   * - power
     - at most 69.0 mW on the workload, stated by class and by unit against
       release 2.1's
   * - withdrawn cells
     - none
   * - outline, macros, pins, pin order
     - equal to release 2.1's
   * - function
     - release 2.1's testbench passes unchanged on the RTL and the netlist,
       the netlist is equal to release 2.1's RTL, and any RTL change is
       proved at the top's ports
   * - clock gates
     - inferred on every enable shared by at least four flip-flops, outside
       the kept sets and the registers where the clocks meet, every ``SCE``
       on ``scan_en``, a buffer under every gate, and every gating check
       met with propagated clocks
   * - scan chains
     - chains 0 to 6 within two flip-flops of each other, and the shift
       fails with one inferred gate's ``SCE`` tied low
   * - SRAM clock lead
     - at least 0.6 ns at every macro at the slow corner, 0.6 to 1.2 ns in
       the clock report
   * - hold buffers
     - under 8% of the cell area, no delay cell
   * - spare cells
     - as in release 2.1, about 1% of the logic cells, every standard cell
       within 150 um of a cluster, the macro channels included
   * - utilisation
     - 50% to 54%
   * - project checks (``make low_power_checks``)
     - scan shift through every chain and its gate probe, four-state reset,
       TopMetal2 spacing, current density, utilisation against release
       2.2's band, the clock report, spare spacing and the spare probes,
       the kept sets with their probe, and the equivalence proof

Release 2.3: dropped snapshot requests answered with an error
-------------------------------------------------------------

Release 2.2 ignores a write to SNAPSHOT while SNAPSHOT_BUSY is set, without
an error ("Hekla-ERC interface", section "Contention and ordering"). The
chip's software reads the counters from two tasks, and a task whose request
was ignored cannot tell, because reading SNAPSHOT_BUSY before the write
races with the other task's write. Release 2.3 answers an ignored SNAPSHOT
write with ``apb_pslverr``, as the block answers a write to a read-only
register.

Release 2.3 is a metal-only change of release 2.2's routed database, made
with the spare cells placed there. Every cell of release 2.2, fill included,
keeps its master and its place, and the clock, the locked limits, the power
goal, the outline, the macros, the pins, the pin order, the scan chains and
the clock gates are release 2.2's. ``make snapshot_error`` builds it in
``build/snapshot_error``, ``make snapshot_error_signoff`` signs it off and
``make snapshot_error_checks`` runs the project checks. The configuration
``hekla_erc-snapshot-error`` takes release 2.2's locked limits through
``hekla_erc-snapshot-error.limits.toml``. Its frozen check starts from
release 2.2's routed DEF and keeps the base layers, pins, pin order and
outline.

The rule
~~~~~~~~

A SNAPSHOT write gets ``apb_pslverr`` exactly when it is ignored. Both are
decided from SNAPSHOT_BUSY in the cycle before the access cycle in which the
transfer completes, which outside the APB reset is the setup phase. The
error register ``u_apb_regs.pslverr`` has no reset and loads on every
``pclk`` edge from the bus of the cycle that the edge ends, which APB holds
stable into the access phase (Reset behaviour). The request flip-flop
``u_counters.request`` takes the write at the edge that ends the completing
access cycle. SNAPSHOT_BUSY is ``request`` or the synchronised acknowledge
(``u_counters.u_acknowledge_sync.q``)::

   pslverr          <= psel & (error | (pwrite & (word == SNAPSHOT) & snapshot_busy))
   snapshot_request  = write_access & (word == SNAPSHOT) & ~pslverr

``error`` is release 2.2's decode error (an address outside the map, or a
write to a read-only register), and ``write_access`` is ``psel & penable &
pwrite & ~error``. SNAPSHOT_BUSY can clear between the two edges, when the
handshake ends, but it never rises without a completed write. The request
therefore takes the registered error and not the live flag. A write that
saw the flag set must be dropped even if the flag has cleared by its access
cycle, or the block would report an error for a snapshot that it starts.

In the table, cycle 1 is the completing access cycle and cycle 0 the one
before it. ``apb_pslverr`` in cycle 1 is loaded at the end of cycle 0, and
the request is set at the end of cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 32 11 11 24 22

   * - case
     - busy in cycle 0
     - busy in cycle 1
     - release 2.3
     - release 2.2
   * - write, flag set in both cycles
     - 1
     - 1
     - error, ignored
     - ignored, no error
   * - write, flag set in setup and cleared before the access
     - 1
     - 0
     - error, ignored
     - snapshot started, no error
   * - write, flag clear in setup
     - 0
     - 0
     - snapshot started, no error
     - the same
   * - write held over ``presetn`` with ``apb_pready`` low while busy
     - 0
     - 0
     - snapshot started, no error
     - the same
   * - read of SNAPSHOT while busy
     - 1
     - 1
     - reads 0, no error
     - the same
   * - second of two back-to-back SNAPSHOT writes
     - 1
     - 1
     - error, ignored
     - ignored, no error

In the held case the setup phase sees the flag set, and ``presetn`` is
asserted before the access completes. The reset clears ``request`` and the
acknowledge synchroniser, so the flag reads 0 while it lasts, and the error
register keeps loading from the held bus with the flag clear. The access
completes in the first cycle with ``apb_pready`` high, without an error, and
the request, out of reset by then, is set at its end. A rule judged in the
setup phase alone would predict an error here. Of two back-to-back writes,
the first sets the request at the end of its access cycle, so the flag is
already set in the second write's setup phase.

Changed logic
~~~~~~~~~~~~~

Two terms of ``hekla_apb_regs`` change. The error register's data also
takes a SNAPSHOT write with SNAPSHOT_BUSY set, and the request's set term
also needs the registered error low (``eco/snapshot_error/rtl.patch``,
applied after release 2.1's patches). Neither flip-flop is behind an
inferred clock gate, because the error register has no enable and the
request is a single bit, below the smallest gated group. No gate enable
changes, and the reference model, which has no APB side, does not change.

The testbench patch is applied after release 2.1's. It expects the error
on the locked ``apb`` run's second SNAPSHOT write while busy, and waits for
SNAPSHOT_BUSY to read 0 before the request that follows, which the locked
run writes at exactly the latest time at which the flag may clear. The
``apb``, ``core_reset`` and ``apb_reset`` runs gain the cases of the table
and a SNAPSHOT write in the first cycle after each reset. ``make
snapshot_error_bench`` runs it on release 2.3's RTL, sign-off on the
netlist, and ``make snapshot_error_bench_on_2_2`` on release 2.2's RTL,
where it must fail. Every other case passes unchanged.

Spare cells of the change
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 holds 61 spare clusters. Each holds an sg13g2_inv_2, nand2_1,
nor2_1, a21oi_1, mux2_1, buf_2 or buf_4 and sdfrbpq_1, with three tie cells
(Spare cells). The change is planned on six spares of clusters c11, near the
APB logic by the south edge, and c12. Every input is a net that release 2.2
already has, and ``psel`` and ``pwrite`` are tapped behind their input
buffers::

   busy_n     = nor2(u_counters.u_acknowledge_sync.q, u_counters.request)    c11
   write_n    = nand2(psel, pwrite)                                          c12
   busy_write = nor2(write_n, busy_n)                                        c12
   error_n    = a21oi(A1 busy_write, A2 snapshot_decode, B1 psel_error)      c11
   error      = inv(error_n)                                                 c11
   set        = mux2(A0 set_term, A1 tie-low, S u_apb_regs.pslverr.Q)       c11

``busy_write`` is ``psel & pwrite & snapshot_busy``. ``snapshot_decode``,
``psel_error`` (``psel & error``) and ``set_term`` (``write_access``
without the address decode) stand for existing nets. ``error`` drives ``D``
of ``u_apb_regs.pslverr``, and ``set`` drives the set input of the a21oi
that forms the request's next state. The instance and net names and the
measured figures are given in the run record "Release 2.3: the snapshot
error as a metal-only ECO".

The ECO
~~~~~~~

No cell is added, removed, moved, resized or swapped, and the fill stays as
it is. The tie wires of the used spares are cut, their inputs are joined to
the tapped nets, and their outputs to the two changed load pins, whose old
connections are removed. These are the only connections that change, and
each is listed in ``build/snapshot_error/eco/reports/connections.rpt``.
Repair may use only spare cells and wiring. A diode is a base layer, so antenna
violations are mended by the router's layer changes. The changed nets are
routed incrementally, every other wire of release 2.2 is kept, and the power
grid does not change. The GDS layers that differ from release 2.2's are
listed as the masks of the respin.

Timing is judged at sign-off's corners with the grade's sign-off-matched
extraction and port timing (``timing_reference`` set to ``signoff``), as in
release 2.1's ECO, because the router's own extraction reads hold
optimistically (run record "The flow's timing against sign-off's"). The
``pclk`` paths have about 20 ns less the APB budgets, so the risk lies in
hold at the fast corner and in the shift mode on the rewired nets, mended by
routing or a spare buffer. The chains and the clock tree stay as they are.

The hand-off's spare list drops the used cells and marks c11 and c12 as
partly used. The spacing check measures every standard cell's distance to
the nearest complete cluster. Clusters lie about 235 um apart on their
lattice, so the 150 um bound would fail around a partly used cluster by
construction. The bound is therefore excepted, with that reason, only for
cells whose nearest cluster is c11 or c12, and their distances are
reported. The check's other faults (an untied spare input, a complete
cluster that lacks a kind) stay. The scan-chain count, the floorplan check
and the equivalence proof take the shortened list, and each still fails
with a spare left off it.

Targets of release 2.3
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - bound
   * - function
     - a SNAPSHOT write gets ``apb_pslverr`` exactly when it is ignored,
       decided from SNAPSHOT_BUSY in the cycle before its completing access
       cycle, the changed testbench fails on release 2.2's RTL and passes
       on release 2.3's RTL and netlist, and the netlist is equal to the
       patched RTL's synthesis with release 2.2's settings
   * - metal only
     - every cell of release 2.2 unchanged in master and place, fill
       included, with only the connections of the used spares, their tie
       cells and the two load pins changed and listed, and the changed GDS
       layers listed
   * - core clock, power
     - 7.142 ns in func and every locked limit met at every corner
       (``hekla_erc-snapshot-error``), at most 69.0 mW on the workload
   * - outline, macros, pins, pin order, chains, clock gates
     - equal to release 2.2's
   * - spare cells
     - the used cells named with their clusters, the remaining list in the
       hand-off, and every standard cell within 150 um of a complete
       cluster except those nearest c11 or c12, whose distances are
       reported

Release 3.0: the compact derivative
-----------------------------------

The next alignment ASIC places the rasterizer north of the block instead of
in a notch and carries more logic on a die of the same size, so it takes
Hekla-ERC as a rectangle at a higher utilisation. Release 3.0 is that
derivative. Its function, clocks, locked limits, power goal, register map,
ports and port budgets are release 2.3's ("Hekla-ERC interface", section
"Release 3.0: the compact derivative"). The outline, the macro places and the
pins are new. Releases 1.0 to 2.3 stay as they are, and their layouts must
still be rebuilt equal in DEF.

The netlist is release 2.3's RTL with its patches through release 2.2's
gated synthesis, the netlist that ``make snapshot_error_synth`` writes.
Release 3.0 makes no RTL change. A change would be made only where a placed
timing report shows a path that neither the floorplan nor the layout can
close. It would be a patch applied after release 2.3's that changes no cycle
at any port and keeps the 15-cycle bound of the fitter path and the
accumulator's add of one edge a cycle. It would be named with its report in
the run record and proved equal to release 2.3 register by register, or at
the top's ports where it moves a register. Release 2.3's locked testbench,
with its three patches and every case, must pass unchanged on the RTL and on
the final netlist.

``make compact`` builds the layout in ``build/compact`` with the grade's
stages and release 2.2's gating, and ``make compact_checks`` runs the
project checks on it. The sign-off configuration ``hekla_erc-compact``
includes the locked limits file ``hekla_erc-compact.limits.toml``, which
takes release 2.3's locked limits and adds a goal of at most 2,540,000 um2
on ``die_area_um2``. It has no frozen check, because the outline, the pins
and the placement are new.

Outline of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

The outline is a rectangle sized for a utilisation of 64%. Utilisation is
counted as before, the standard cells after synthesis with every flip-flop
at the area of its scan twin, plus the macros, over the core. The core's
width is set by the floorplan: two macro widths, a halo of 10 um beside each
and a corridor of 180 um between them, snapped down to the 0.48 um site. Its
height follows from the core needed at 64%, rounded up to whole rows of
3.78 um. The margins are those of the L, 21 sites (10.08 um) west and east
and three rows (11.34 um) south and north.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, flip-flops at the area of their scan twins
     - 665,642 um2
   * - macros (6 x 784.48 x 191.34 um)
     - 900,614 um2
   * - core needed at 64%
     - 2,447,275 um2
   * - core width, 2 x (784.48 + 10) + 180 um snapped down to the site
     - 1768.80 um
   * - core height, 2,447,275 um2 over the width rounded up to rows
     - 1387.26 um (367 rows)
   * - core area
     - 2,453,785 um2
   * - utilisation at the floorplan
     - 63.83%
   * - die
     - 1788.96 x 1409.94 um, 2,522,326 um2

The figures are those of the floorplan stage of ``make compact``. The
margins take about 68,500 um2. The locked bound of 2,540,000 um2 lies 18%
below the L's die of 3,096,827 um2 and holds the utilisation at 63.4% or
more, so the project's utilisation check takes the band 63.4% to 66%. It
measures the rectangular core on the floorplan after scan replacement, as
release 2.2's check does.

Floorplan of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~

The two map buffers stand side by side along the north edge, one facing
pair each, and the edge-list pair stands below the east map pair. No macro
is rotated. R0 faces a macro's pins south and MX north, so bank 1 of each
map pair stands above bank 0, and the edge list's buffer 1 stands above its
buffer 0. Coordinates are in micrometres from the southwest corner of the
die, as the floorplan stage of ``make compact`` places the macros.

.. list-table::
   :header-rows: 1

   * - instance (``u_sram.u_macro`` under)
     - lower left
     - orientation
     - pins face
   * - ``u_map_store.g_buffer[0].g_bank[1]``
     - (10.08, 1205.82)
     - R0
     - south
   * - ``u_map_store.g_buffer[0].g_bank[0]``
     - (10.08, 952.56)
     - MX
     - north
   * - ``u_map_store.g_buffer[1].g_bank[1]``
     - (994.08, 1205.82)
     - R0
     - south
   * - ``u_map_store.g_buffer[1].g_bank[0]``
     - (994.08, 952.56)
     - MX
     - north
   * - ``u_edge_list.g_buffer[1]``
     - (994.08, 756.00)
     - R0
     - south
   * - ``u_edge_list.g_buffer[0]``
     - (994.08, 502.74)
     - MX
     - north

The places are snapped down to the row grid, so a channel asked at 60 um
comes out at 61.92 um from macro edge to macro edge and holds ten rows of
cells inside the halos, as in the L. The east map pair and the edge-list
pair stand back to back, where no pins face. The n-well spacing rule
(NW.b1) asks 1.8 um between them, which the row grid makes 5.22 um. The two
map channels lie at the same height and open into the corridor from the
west and the east. The edge list's channel opens west into the hub.

.. list-table::
   :header-rows: 1

   * - space
     - size
   * - channel of each facing pair (macro edge to macro edge)
     - 61.92 um
   * - east map pair to edge-list pair, back to back
     - 5.22 um
   * - halo around every macro, free of rows
     - 10 um
   * - corridor between the map pairs' halos (x 804.56 to 984.08)
     - 179.52 um

The map port's registers and the write buses sit in the corridor by the map
pins, and the matcher in the hub below it. The read
capture registers stay in the channels at the macros' pins. The ``A_DOUT``
delay table ends at 64 fF, and a capture in the corridor would hang up to
about 780 um of wire on each output. The pixel input, the detector, the
fitter lanes and the edge writer run from the west edge toward the hub in
the order of the data flow. The accumulator, the solver and the result port
take the area below the edge-list pair, and the result port's 66 registers
must stand within about 300 um of the east pins.

Every macro blocks Metal1 to Metal4, and only the margin lies between a map
macro and the north edge, so every map pin must stand over the corridor.

Arrangements and routing
~~~~~~~~~~~~~~~~~~~~~~~~

Two arrangements of the macros were placed, given their clock trees and
routed globally on this outline. One is the pairs described above. In the
other (stack), the four map macros stand one above the other in the
northwest with the corridor east of them, and the edge-list pair stands in
the northeast. Neither puts a macro near the south edge, whose 103 pins and
``clk`` entry must stay clear of every macro.

The pairs were kept. At global route the stack needs 11.6% more wire and
misses setup on nine paths from the map store into the matcher, by up to
1.19 ns, while the pairs meet setup by +0.54 ns (``make compact_groute`` and
``make compact_stack_groute``). The comparison is given in the run record
"Release 3.0: the compact derivative in a rectangle". The stack is a run
record only. It is never routed in detail, and ``make signoff`` builds only
the pairs.

Detailed routing starts only when the global route's overflow is no worse
than that of the signed-off L layouts (15 tracks in release 2.0, 3 gcell
edges in release 2.2), none of it lies at a channel's mouth or in the
corridor, and placed timing is nearly met. The detailed route must end
clean, and the router's own markers are counted. In ``make compact`` the
global route ends with no overflow and the detailed route with no marker of
the router and no antenna violation. The L's 138 markers lay between the
map pins and the notch's obstruction, so they do not arise without the
notch.

Pins of release 3.0
~~~~~~~~~~~~~~~~~~~

The ports, their names and widths are release 2.3's. Places are those of
the pin centres in the final DEF of ``make compact``.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 9 22 28

   * - ports
     - pins
     - edge
     - layer
     - pitch
     - span
   * - ``map_*``
     - 69
     - north
     - Metal2
     - 2.4 um (five Metal2 tracks)
     - x 813.12 to 976.32
   * - ``pix_*``
     - 69
     - west
     - Metal3
     - 4.8 um on the Metal3 tracks
     - y 312.06 to 638.40
   * - ``res_*``
     - 66
     - east
     - Metal3
     - 4.8 um on the Metal3 tracks
     - y 96.18 to 407.82
   * - ``apb_*``
     - 81
     - south
     - Metal2
     - 4.8 um
     - x 479.04 to 863.04
   * - ``pclk``, ``presetn``, ``clk``, ``rst_n``
     - 4
     - south
     - Metal2
     - about 10 um
     - x 882.72 to 912.48 (``clk`` at 902.40)
   * - ``scan_*``, ``test_mode``
     - 18
     - south
     - Metal2
     - 4.8 um
     - x 927.84 to 1009.44

At the project's pitch of 4.8 um the 69 map pins would need 331 um of edge,
more than the corridor holds. They stand on every fifth Metal2 track
instead, centred on the corridor, 8.56 um and 7.76 um inside its ends. The
north edge carries no other pins. The Metal3 pins of the west and east
edges are snapped to the 0.42 um Metal3 tracks, so neighbours stand 4.62 or
5.04 um apart. The pixel pins are centred on the west edge below the west
map pair's halo, and the result pins on the east edge below the edge-list
pair's. On the south edge the APB pins end west of the die's centre (x
894.48), the clocks and resets stand at it, and the test pins begin east of
it.

The grid keeps release 2.2's scheme (Power grid), laid out again on the
rectangle, with the block's supply pins on TopMetal2 ("Hekla-ERC
interface", section "Release 3.0: the compact derivative").

Clock tree of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters on the south edge. A trunk buffer stands above the pin,
halfway to the root, and the root buffer stands at the die's centre
(894.48, 704.97) in the hub below the corridor. The tree builder takes the
registers from the root. Once that tree is built, the clock pins of the six
SRAMs leave it for a branch of their own. The two map pairs hang on a
splitter in the corridor between their channels, and the edge-list pair on
a relay at its channel's west mouth. Each pair has its own buffer in its
channel, between its two clock pins. Delay buffers ahead of a pair's buffer,
and that buffer's size, aim the pair 0.95 ns ahead of the registers' mean
at the placement estimate. The lead must lie within 0.6 to 1.2 ns at every
macro, measured on the built tree at the slow corner as for release 2.2.
Every later step leaves the branch as it is.

The clock gates keep release 2.2's plan (Gating checks, Clock tree of
release 2.2). Every gate's clock pin takes an ideal latency of -0.6 ns at
placement, every gate drives its flip-flops through a buffer, every
``SCE`` is joined to ``scan_en``, the gating checks are judged with
propagated clocks after the tree and after its repair, and the kept sets
stay off the gates.

In ``make compact`` the branch took one delay buffer ahead of each map pair
and two ahead of the edge-list pair, with an sg13g2_buf_4 as each pair's
buffer. The flow put a buffer under one gate that the tree builder had left
bare. The 608 gating checks passed with a worst slack of +1.398 ns at
placement, +0.533 ns on the tree before repair and +1.031 ns after it.
The table gives the clock reports of ``make compact`` after the tree and on
the final layout.

.. list-table::
   :header-rows: 1

   * - clock report, slow corner
     - bound
     - after the tree
     - final layout
   * - SRAM lead
     - 0.6 to 1.2 ns
     - 0.941 to 0.981 ns
     - 0.928 to 0.989 ns
   * - mean insertion of the ``clk`` registers
     - stated
     - 1.973 ns
     - 1.884 ns
   * - fanout of a gated net
     - at most 8
     - at most 5
     - at most 5
   * - clock-pin slew below a gate
     - at most 0.150 ns
     - at most 0.097 ns
     - at most 0.105 ns
   * - mean arrival, gated registers less the others
     - stated
     - -0.002 ns
     - -0.008 ns
   * - hold buffers
     - under 8% of the cell area
     - 116, 0.15%
     - 128, 0.16%

Scan chains and spare cells of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight chains are stitched from release 3.0's placement in the grade's
radial order, so each ends at the flip-flop nearest its ``scan_out`` pin.
Chains 0 to 6 take the ``clk`` flip-flops in sectors around the scan pins
and must stay within two flip-flops of each other. Chain 7 holds the 233
``pclk`` flip-flops. In ``make compact`` chains 0, 2 and 4 hold 912
flip-flops and chains 1, 3, 5 and 6 hold 913.

The spare cells follow release 2.1's plan (Spare cells) on release 3.0's own
placement. ``make compact_plan`` runs ``eco/map_fix/plan_spares.py`` on
``build/compact/4_place.def``, and the clusters are placed at the clock-tree
stage after repair. The plan gives 50 clusters, 9 of them in the three
macro channels, with 350 spare cells and 150 tie cells, and puts every
standard cell within 138.6 um of a cluster's centre
(``build/logs/compact_plan.log``). The spacing check must find every
standard cell within 150 um of a cluster, the macro channels and the
corridor included. The hand-off's spare list has release 2.3's columns, with
every cluster complete.

Targets of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - bound
   * - function
     - release 2.3's locked testbench passes unchanged on the RTL and the
       final netlist, the netlist is equal to release 2.3's RTL, and any
       RTL change is proved as above
   * - core clock
     - 7.142 ns in func, 20 ns on ``pclk`` and 40 ns in shift, every locked
       limit of release 2.3 met at every corner with the updated kit
       (``hekla_erc-compact``)
   * - port budgets
     - release 2.3's: ``pix_*`` 3.5 ns, ``map_*`` 3.1 ns, ``res_*`` 4.8 ns,
       ``apb_*`` 9 ns
   * - power
     - at most 69.0 mW on the workload, stated by class against release
       2.3's
   * - outline
     - a rectangle, die at most 2,540,000 um2, utilisation 63.4% to 66%
   * - macros
     - the six 512 x 64 macros in R0 or MX facing their channels, the read
       captures in the channels at the macros' pins
   * - pins
     - every map pin on the north edge over the corridor, pixel pins west,
       result pins east, APB, clocks, resets and test pins south, the
       result port's 66 registers within about 300 um of the east pins
   * - routing
     - signals on Metal1 to Metal5, global-route overflow no worse than the
       L's and none at a channel's mouth or in the corridor before detailed
       routing, a clean detailed route with the router's markers counted
   * - power grid
     - Metal5, TopMetal1 and TopMetal2 within the DC current limits, static
       drop at most 3%
   * - clock gates
     - release 2.2's plan, every ``SCE`` on ``scan_en``, a buffer under
       every gate, every gating check met with propagated clocks
   * - scan chains
     - chains 0 to 6 within two flip-flops of each other, and the shift
       fails with one inferred gate's ``SCE`` tied low
   * - SRAM clock lead
     - 0.6 to 1.2 ns at every macro at the slow corner on the built tree
   * - hold buffers
     - under 8% of the cell area, no delay cell
   * - spare cells
     - release 2.1's plan on release 3.0's placement, about 1% of the logic
       cells, every standard cell within 150 um of a cluster
   * - project checks (``make compact_checks``)
     - scan shift through every chain and its gate probe, four-state reset,
       TopMetal2 spacing, current density, utilisation against the band,
       the clock report, spare spacing and the spare probes, the kept sets,
       the floorplan check with its probe, the port distances with their
       probe, the equivalence proof, and release 2.3's testbench on the
       final netlist

Release 4.0: the long-tile derivative
-------------------------------------

The next inspector carries a sensor whose taps give tiles of 128 x 128
pixels, twice as long in the scan direction, at the pixel rate of the
115 MHz block, eight pixels a cycle. A longer tile holds twice the edges a
fit, which steadies the shift and the magnification on sparse patterns. The
alignment ASIC is release 3.0's, with the rasterizer north of the block.
Release 4.0 is release 2.3's function with the tile's line count doubled, on
six 1024 x 64 macros (RM_IHPSG13_1P_1024x64_c2_bm_bist) in place of the
512 x 64, laid out by release 3.0's plan in a taller rectangle with the map
port on the north edge. The core clock returns to release 1.0's 8.695 ns
(115 MHz).

The ports, the register addresses, the result word, the counters, the stream
tags, the framing rules, release 2.1's claim bits and release 2.3's answer to
an ignored SNAPSHOT write are release 2.3's ("Hekla-ERC interface", section
"Release 4.0: the long-tile derivative"). The edge record keeps its fields,
because the column pass already had 128 lines and the row pass 128 pixels a
line. Every unit keeps its function except where this section states
otherwise. Releases 1.0 to 3.0 stay as they are, and their layouts must
still be rebuilt equal in DEF.

The frozen RTL under ``rtl/``, the locked testbench under ``tb/`` and the
locked cases under ``tests/cases`` do not change. Release 1.1's to 2.3's
patches apply to them by context, and sign-off's testbench cannot override a
parameter, so a tile length set by a parameter of the RTL would break the
earlier releases and still leave the derivative's testbench on 64-line
tiles. The derivative's RTL and testbench are therefore patches applied
after release 2.3's (``derivative/tile128/rtl.patch`` and
``derivative/tile128/tb.patch``). ``make tile128_src`` applies all of them
to a copy in ``build/tile128/src``. The RTL patch adds the wrapper
``hekla_sram_1024x64``, whose address has ten bits, and the file list names
it in place of ``hekla_sram_512x64``. The derivative has its own design
description (``derivative/tile128/design.json``). The reference model takes
the tile's line count as a parameter. Its default of 64 lines must write
every case in ``tests/cases`` byte for byte, and at 128 lines it writes the
derivative's cases into ``tests/cases_tile128``.

``make tile128_synth`` synthesizes the patched RTL with release 2.2's gated
synthesis, its settings, gate cell and smallest group included. The kept
sets are found as for release 2.2 (Registers on the ungated tree), in the
derivative's own ungated synthesis. ``make tile128`` builds the layout in
``build/tile128`` with release 3.0's stages and the derivative's settings
(``flow/tile128.tcl``). The sign-off configuration ``hekla_erc-tile128``
includes the locked limits file ``hekla_erc-tile128.limits.toml``. It stands
alone rather than including release 2.3's limits, which carry the goals of
1,024 cycles a pass and 1,024 matched edges. It holds the clocks of 8.695,
20 and 40 ns with their uncertainties, the port budgets, drivers and loads,
3% static drop, signals on Metal1 to Metal5, the supply on TopMetal2, a
ceiling of 64,000 cells, and goals of at most 2,048 cycles a pass, at least
2,048 matched edges, at most 69.0 mW on the workload and a die of at most
3,650,000 um2. It has no frozen check, because the outline, the pins and the
placement are new.

Tiles and buffers of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both passes of a tile carry 128 lines of 128 pixels in 16 beats a line, so
every line has the geometry of the row pass of releases 1.0 to 3.0
(``L`` = 128 and ``W`` = 16).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - releases 1.0 to 3.0
     - release 4.0
   * - tile
     - 128 x 64 pixels
     - 128 x 128 pixels
   * - row pass
     - 64 lines (y = 0 to 63) of 128 pixels, 16 beats a line
     - 128 lines (y = 0 to 127) of 128 pixels, 16 beats a line
   * - column pass
     - 128 lines (x = 0 to 127) of 64 pixels, 8 beats a line
     - 128 lines (x = 0 to 127) of 128 pixels, 16 beats a line
   * - beats and map words a pass
     - 1,024, the last flag on beat 1,023
     - 2,048, the last flag on beat 2,047
   * - records and matched edges a pass
     - at most 1,024
     - at most 2,048
   * - edge list
     - 2 buffers of 512 words, 2 records a word
     - 2 buffers of 1,024 words, 2 records a word
   * - map store
     - 2 buffers x 2 banks of 512 words
     - 2 buffers x 2 banks of 1,024 words
   * - centred position ``u``
     - ``P - 4096`` (row), ``P - 2048`` (column)
     - ``P - 4096`` on both passes

Beat ``j`` of line ``l`` is beat ``16 l + j`` of its pass. A framing error
is a ``pix_last`` or ``map_last`` on a beat other than beat 2,047, or a beat
2,047 without it, and the pass ends at the flagged beat or at beat 2,047.
The edge writer packs records ``2k`` and ``2k + 1`` into word ``k`` as
before. A pass holds at most 2,048 records in 1,024 words, and later records
are overflow drops. Bank ``k`` of a map buffer holds the words ``w`` of the
pass with ``w mod 2 = k`` at address ``w / 2``, so each bank holds 1,024
words on ten address bits.

The detector judges every line at ``L`` = 128, so on both passes a crossing
whose run leaves its line (``p < 2`` or ``p > 124``) is a line-end drop. The
line of a beat is bits 10:4 of its beat count on both passes, and beat 15 is
the last of every line. The matcher reads the window that starts at word
``16 l + max(0, floor((floor(P/64) - 4) / 8))`` on both passes, and a
candidate ``q`` counts only within its line (``0 <= q < 128``). The second
word of a window is masked whenever the window starts in beat 15 of its
line. A window that starts in word 2,047 (bank 1, address 1,023) reads word
2,048 as address 0 of bank 0, which is masked by the same rule. A matched
edge takes ``u = P - 4096`` on both passes, so the matcher and the record
reader no longer tell the passes apart.

The counts and addresses that follow the pass length widen by one bit:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - field
     - release 2.3
     - release 4.0
   * - beat count of the pixel input, word count of the map input
     - 10 bits
     - 11 bits
   * - map bank address (``map_wr_word[10:1]``), map read address, macro
       address
     - 9 bits
     - 10 bits
   * - edge-list word address
     - 9 bits
     - 10 bits
   * - records written in a pass (overflow once bit 11 is set)
     - 11 bits
     - 12 bits
   * - matcher word numbers (``start_word``, ``out_word``)
     - 10 bits
     - 11 bits
   * - prefetch entry of the matcher
     - 25 bits
     - 26 bits
   * - MIN_EDGES and every copy of it
     - 11 bits
     - 12 bits

The edge list, the map store, the sequencer, the map input and the edge
writer change only in these widths. The counters, the result port, the
fitter lanes and their divider do not change.

The block sustains one pass every 2,048 cycles with up to 2,048 matched
edges, within the envelope of release 1.0 (no 16 consecutive beats with
more than 32 runs). The credit limit ``C`` = 42, the hand-over point
``H`` = 34 (ceil((``C`` + 24) / 2) + 1), the prefetch depth of 34 records
against the bound ``D >= H - L + 7`` = 32, the 15-cycle bound from a pass's
last pixel to its last record and the accumulator's add of one edge a cycle
do not depend on the pass length and are unchanged. The bound under Dense
passes holds with ``B`` up to 2,048.

Two deadlines move with the pass. The first beat of pass ``P`` + 2 is
accepted no earlier than 2,049 cycles after the last beat of ``P``, and its
first record reaches the head of the queue 10 cycles later, so the matcher
must release the edge-list buffer of ``P`` no more than 2,025 cycles after
``pass_done`` of ``P`` (Busy buffer). A pass of 2,048 records is read from 8
to 2,055 cycles after its ``pass_done``, and its buffer is marked free 33
cycles before the last read, at cycle 2,022, three cycles inside the bound
as in release 1.0. A map buffer is still marked free three reads before the
end of its pass. The solver must release both input sets before the next
tile's row sums can arrive, no earlier than 2,048 cycles after the column
pass's copy (Sums and widths of release 4.0).

Sums and widths of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator keeps its five 36-bit signed sums and adds one edge a
cycle. The line-end rule keeps the crossing pair of every record inside its
line (``2 <= p <= 124``), but the fit of a record may land anywhere in its
six-pixel run (Fitter), so the record of pair ``p`` lies within
``64 (p - 2) <= P <= 64 (p + 4) - 1``. A single edge can therefore reach
``u`` = -4,096 (pair 2 fitted at ``P`` = 0) or ``u`` = +4,095 (pair 124
fitted at ``P`` = 8,191).

The sums are bounded by the count of records that a line can give at each
distance from its centre. A line gives at most one record for each pair, so
the ``k``-th record from either end of a line (``k`` from 0) has ``|u|`` at
most ``4096 - 64 k`` at the start of the line and ``4095 - 64 k`` at its
end. The largest ``Suu`` of a pass of 2,048 edges takes the eight outermost
pairs at each end of all 128 lines:

.. math::

   Suu \le 128 \left( \sum_{k=0}^{7} (4096 - 64 k)^2
   + \sum_{k=0}^{7} (4095 - 64 k)^2 \right)
   = 30{,}740{,}513{,}792 \approx 0.895 \cdot 2^{35}

This lies inside the signed 36-bit range of the sums, which the bound of
each term alone (2,048 x 4,096^2 = 2^35) would not. The other four sums
stay far inside 36 bits on the bound of each term. The fields copied into
the solver's input sets hold the bound of each term, so the solver does not
depend on the argument above.

.. list-table::
   :header-rows: 1
   :widths: 8 8 48 18 18

   * - sum
     - term
     - bound for 2,048 edges
     - bits copied, release 2.3
     - bits copied, release 4.0
   * - n
     - 1
     - 2,048
     - 11, unsigned
     - 12, unsigned
   * - Su
     - u
     - ``|Su|`` <= 2,048 x 4,096 = 2^23, at most 7,405,568 from the ports
     - 23, signed
     - 24, signed
   * - Suu
     - u u
     - 2,048 x 4,096^2 = 2^35, at most 30,740,513,792 from the ports
     - 35, unsigned
     - 36, unsigned
   * - Sr
     - r
     - ``|Sr|`` <= 2,048 x 256 = 2^19, and +2^19 needs the 21st bit
     - 20, signed
     - 21, signed
   * - Sur
     - u r
     - ``|Sur|`` <= 2,048 x 4,096 x 256 = 2^31
     - 32, signed
     - 33, signed

The largest ``Su`` from the ports takes the 16 records nearest one end of
every line. The products ``u u`` and ``u r`` keep their widths, and a pass
is sparse when ``n`` is below the pass's 12-bit MIN_EDGES.

The solver takes these widths. With ``n_x`` and ``n_y`` up to 2,048,
``A = n_x n_y`` reaches 2^22 and is held in 23 bits. Each term of ``den``
lies within 2^57, so its partial sums stay within 2^58 and need 60 bits.
``|num|`` stays within 2^55, and the quotient's range check compares
``16 |num|`` with ``den``, which needs 61 bits. The shared adder and the
accumulator, addend, multiplicand, divisor and partial-result registers
therefore widen from 58 to 61 bits. By the Cauchy-Schwarz inequality the input sets that the
ports can produce would fit in 59 bits, and 58 bits are too few for them,
but 61 bits let the width rest on the bound of each term alone. The Booth
multiplier keeps its 24-bit operand, so each multiply-accumulate still
takes 14 cycles. The divisor of ``sx`` and ``sy`` is ``n`` in 12 bits, and
the quotient keeps 20 bits with its check for ``2^20`` or more.

The steps and their times are those under Solver. A result is offered 286
cycles after the column copy (14 + 84 + 84 + 25 + 39 + 39 + 1), and both
input sets are released when it is taken, far inside the 2,048 cycles
before the next row copy. The solver's release assertion allows 2,000
cycles on an 11-bit counter, in place of 1,000.

Registers of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~

A pass can now hold 2,048 matched edges, so MIN_EDGES widens to 12 bits to
let software ask for all of them.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - access
     - reset
     - function
   * - 0x014
     - MIN_EDGES
     - 11:0
     - rw
     - 1
     - least matched edges of a pass for a valid result

Bits 31:12 of a write are ignored, so a write of 0x800 stores 2,048, where
releases 1.1 to 3.0 store 0. At 2,048 a pass with exactly 2,048 matched
edges is valid and one with 2,047 is sparse. Values from 2,049 to 4,095 make
every tile degenerate, and 0 and the reset value 1 act as in release 1.1.
The configuration image becomes
``{MIN_EDGES[11:0], ENABLE, THRESHOLD[7:0], GATE[8:0]}`` (30 bits), with
MIN_EDGES in bits 29:18, so the other fields keep their places in the
launch register and the crossing entry of the image covers 30 bits. Every
copy of the value that travels with a pass, in the pixel input, the edge
writer, the sequencer, the matcher and the accumulator's product register,
grows by one bit. The register and the launch register each gain a
``pclk`` flip-flop, so chain 7 holds 235 flip-flops against release 3.0's
233. ``apb_pwdata[11]`` is now read, and sign-off's list of unread inputs
starts at ``apb_pwdata[12]``.

Clock and SRAM read of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1024 x 64 macro has the pins of the 512 x 64 with a tenth address bit
(``A_ADDR[9:0]`` and ``A_BIST_ADDR[9:0]``), the same input setup and hold
times and the same width of 784.48 um, and it stands 336.46 um tall against
191.34 um. Its read is slower. From ``A_CLK`` to ``A_DOUT`` it takes 7.27 to
7.41 ns at the slow corner, 0.86 ns more than the 512 x 64. The budgets
below are formed as at release 2.0 (Budgets at 7.142 ns).

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - path
     - how the budget is formed
     - budget
   * - SRAM read
     - 7.27 to 7.41 ns from the macro clock to ``A_DOUT``, 7.63 to 7.78 ns
       with the 5% derate, plus 0.34 ns setup at the capture register,
       0.25 ns uncertainty and wire, about 8.4 ns
     - about 0.2 ns inside 8.695 ns at no lead, once the derate on the
       clock paths that the macro and the capture register do not share is
       paid, so about 1 ns at the planned lead of 0.95 ns
   * - SRAM inputs
     - 8.695 ns less the lead, the pin's setup and 0.25 ns uncertainty
     - about 6.3 ns from the input register at the macro at a lead of
       1.2 ns

At release 2.0's 7.142 ns the read would need a lead of about 1.35 ns,
beyond the 0.6 to 1.2 ns that the clock reports of the 140 MHz releases
accept, and would then close with no margin. Release 4.0 therefore runs
``clk`` at 8.695 ns, where a lead of 0.6 to 1.2 ns at every macro leaves
about 0.8 to 1.4 ns on the read. No 140 MHz grade of the derivative is
planned. The macro inputs need the same hold as the 512 x 64's, which the
lead covers as before.

Outline of release 4.0
~~~~~~~~~~~~~~~~~~~~~~

The outline is sized as release 3.0's (Outline of release 3.0). The new
macro is as wide as the old one, so the core keeps release 3.0's width of
1768.80 um. Its height follows from the core needed at 64%, rounded up to
whole rows of 3.78 um, with margins of 10.08 um west and east and 11.34 um
south and north. The numerator is the cell area of the derivative's first
gated synthesis (``make tile128_synth``) with every flip-flop at the area
of its scan twin, plus the six macros. That synthesis has 31,421 cells
(31,427 with the macros), 6,728 flip-flops and 648 inferred clock gates.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, flip-flops at the area of their scan twins
     - 679,803 um2
   * - macros (6 x 784.48 x 336.46 um)
     - 1,583,677 um2
   * - core needed at 64%
     - 3,536,687 um2
   * - core width, 2 x (784.48 + 10) + 180 um snapped down to the site
     - 1768.80 um
   * - core height, 3,536,687 um2 over the width rounded up to rows
     - 1999.62 um (529 rows)
   * - core area
     - 3,536,928 um2
   * - utilisation
     - 64.00% at the floorplan, 63.99% after scan replacement
   * - die
     - 1788.96 x 2022.30 um, 3,617,814 um2

The figures are those of the floorplan stage of ``make tile128``. The
estimate made before synthesis, release 3.0's 665,642 um2 of cells with
about 1% added for the wider sums, solver and counters, gave about
672,000 um2, 528 rows and a die of about 1788.96 x 2018.52 um. The
synthesized cells are 1.2% larger and take one row more. The margins take
80,886 um2.

The project's utilisation check keeps release 3.0's band of 63.4% to 66%,
measured on the rectangular core after scan replacement. With this
numerator the locked bound of 3,650,000 um2 admits at most 533 rows, a
utilisation of 63.52% or more, so at the low end of the band sign-off's
goal on ``die_area_um2`` is the tighter limit. The rows outside the macros
and their halos, the channels included, cover 1.85 mm2 and hold about
0.75 mm2 of cells after layout, a local density of about 40% against about
50% in release 3.0.

Floorplan of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is release 3.0's with taller macros (Floorplan of release
3.0). The two map buffers stand side by side along the north edge, one
facing pair each, and the edge-list pair stands below the east map pair,
back to back with it. No macro is rotated, so R0 faces a macro's pins south
and MX north. Coordinates are in micrometres from the southwest corner of
the die, as the floorplan stage of ``make tile128`` places the macros.

.. list-table::
   :header-rows: 1

   * - instance (``u_sram.u_macro`` under)
     - lower left
     - orientation
     - pins face
   * - ``u_map_store.g_buffer[0].g_bank[1]``
     - (10.08, 1670.76)
     - R0
     - south
   * - ``u_map_store.g_buffer[0].g_bank[0]``
     - (10.08, 1273.86)
     - MX
     - north
   * - ``u_map_store.g_buffer[1].g_bank[1]``
     - (994.08, 1670.76)
     - R0
     - south
   * - ``u_map_store.g_buffer[1].g_bank[0]``
     - (994.08, 1273.86)
     - MX
     - north
   * - ``u_edge_list.g_buffer[1]``
     - (994.08, 933.66)
     - R0
     - south
   * - ``u_edge_list.g_buffer[0]``
     - (994.08, 536.76)
     - MX
     - north

The places are snapped down to the row grid, so a channel asked at 60 um
comes out at 60.44 um from macro edge to macro edge and holds ten rows of
cells inside the halos. The east map pair and the edge-list pair stand back
to back 3.74 um apart, where the n-well spacing rule (NW.b1) asks 1.8 um.
The corridor between the map pairs' halos runs from x 804.56 to 984.08 um
(179.52 um). Each pair stands 753.36 um tall with its halos, against about
465 um in release 3.0, so the edge-list pair's halo reaches down to
526.76 um above the south edge. No macro stands near the south edge, whose
103 pins and ``clk`` entry must stay clear of every macro.

The map port's registers and the write buses sit in the corridor by the
map pins, and the matcher and the sequencer in the hub below it. The read
capture registers stay in the channels at the macros' pins, because the
``A_DOUT`` delay table ends at 64 fF. The edge list's channel opens west
into the hub. The pixel input, the detector, the fitter lanes and the edge
writer run from the west edge toward the hub, and the accumulator, the
solver and the result port take the area below the edge-list pair, with
the result port's 66 registers within about 300 um of the east pins.

Arrangements and routing of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two arrangements were placed, given their clock trees and routed globally
on this outline with the derivative's netlist (``make tile128_groute`` and
``make tile128_alt_groute``, set by ``macro_arrangement`` in
``flow/tile128.tcl`` and ``flow/tile128_alt.tcl``). One is the pairs
described above. In the other (alt) the edge-list pair stands below the
west map pair, beside the edge writer, with its channel opening east into
the hub, and the accumulator and the solver stand below the east map pair.
Both end the global route with no overflow. The tightest gcell of each lies
at the west mouth of the northeast map channel (104% for the pairs and 102%
for alt), and the congestion maps of both are hottest where the map
channels open into the corridor.

.. list-table::
   :header-rows: 1

   * - at global route
     - pairs
     - alt
   * - wire length
     - 2,848,143 um
     - 2,933,307 um (+3.0%)
   * - overflow of the first routes
     - 2,663 tracks on 1,766 gcell edges
     - 2,338 tracks on 1,346 gcell edges
   * - worst setup, and its class
     - +1.111 ns (fitter lanes)
     - +0.851 ns (fitter lanes)
   * - matcher paths
     - +1.263 ns
     - +1.428 ns
   * - hold misses at ``map_data``, fast corner
     - 18 endpoints
     - 43 endpoints
   * - worst chain end from its ``scan_out`` pin
     - 278.3 um
     - 313.9 um

The pairs were kept. They need 2.9% less wire, meet setup with 0.2 to
0.26 ns more on the fitter lanes and the accumulator and solver paths, miss
hold at the map port on fewer endpoints before routing, and end every chain
within 300 um of its pin. Alt has fewer overflowing edges in its first
routes and a better matcher, but its chain 4 ends 313.9 um from its pin and
cannot be brought within 300 um by reordering inside the chain. The
comparison is given in full in the run record "Release 4.0: the long-tile
derivative on 1024 x 64 macros". Alt is a run record only. It is never
routed in detail, and ``make signoff`` builds only the pairs.

Detailed routing starts only when the global route's overflow is no worse
than that of the signed-off layouts (none at the end of release 3.0's
global route, 15 tracks in release 2.0 and 3 gcell edges in release 2.2),
none of it lies at a channel's mouth or in the corridor, and placed timing
is nearly met. The detailed route must end clean, with the router's own
markers counted. In ``make tile128`` the global route ends with no
overflow, and the detailed route ends with no marker of the router and no
antenna violation after repair.

Pins of release 4.0
~~~~~~~~~~~~~~~~~~~

The pin map is release 3.0's (Pins of release 3.0). Every group keeps its
edge, layer, pitch and rule of placement. Places are those of the pin
centres in the final DEF of ``make tile128``.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 9 22 28

   * - ports
     - pins
     - edge
     - layer
     - pitch
     - span
   * - ``map_*``
     - 69
     - north
     - Metal2
     - 2.4 um (five Metal2 tracks)
     - x 813.12 to 976.32
   * - ``pix_*``
     - 69
     - west
     - Metal3
     - 4.8 um on the Metal3 tracks
     - y 475.02 to 801.78
   * - ``res_*``
     - 66
     - east
     - Metal3
     - 4.8 um on the Metal3 tracks
     - y 115.08 to 427.14
   * - ``apb_*``
     - 81
     - south
     - Metal2
     - 4.8 um
     - x 479.04 to 863.04
   * - ``pclk``, ``presetn``, ``clk``, ``rst_n``
     - 4
     - south
     - Metal2
     - about 10 um
     - x 882.72 to 912.48 (``clk`` at 902.40)
   * - ``scan_*``, ``test_mode``
     - 18
     - south
     - Metal2
     - 4.8 um
     - x 927.84 to 1009.44

The die keeps release 3.0's width and the corridor its place, so the pins of
the north and south edges take release 3.0's places. The pixel pins are
centred on the west edge below the west map pair's halo, and the result pins
on the east edge below the edge-list pair's, so both stand higher than in
release 3.0. The grid is release 3.0's, laid out on the taller rectangle,
with 22 TopMetal2 straps of each supply net as the block's supply pins.

Clock tree, scan chains and spare cells of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree follows release 3.0's plan (Clock tree of release 3.0).
``clk`` enters on the south edge, a trunk buffer stands above the pin
halfway to the root, and the root stands at the die's centre
(894.48, 1011.15) in the hub below the corridor. Once the register tree is
built, the clock pins of the six SRAMs leave it for a branch of their own.
The map pairs hang on a splitter in the corridor between their channels,
and the edge-list pair on a relay at the mouth of its channel that faces the
hub. Each pair has its own buffer in its channel, and the delay buffers
ahead of it aim the pair 0.95 ns ahead of the registers' mean at the
placement estimate. In ``make tile128`` each map pair stands behind one
delay buffer and the edge-list pair behind two, with an sg13g2_buf_4 as
each pair's buffer. The lead must lie within 0.6 to 1.2 ns at every macro,
measured on the built tree at the slow corner.

The clock gates keep release 2.2's plan (Gating checks, Clock tree of
release 2.2). The netlist holds 652 gates, the 648 that synthesis infers
and the four of the RTL. Every gate's clock pin takes an ideal latency of
-0.6 ns at placement, every gate drives its flip-flops through a buffer,
every ``SCE`` is joined to ``scan_en``, the gating checks are met with
propagated clocks after the tree and after its repair, and the kept sets
stay off the gates.

The eight chains are stitched at the scan stage in release 3.0's order,
which ends each chain at the flip-flop nearest its ``scan_out`` pin on the
placement of that stage. Chains 0, 2 and 4 hold 927 ``clk`` flip-flops,
chains 1, 3, 5 and 6 hold 928, and chain 7 holds the 235 ``pclk``
flip-flops (Registers of release 4.0). That placement is untimed, and on the
taller die the timed placement can carry a chain's last flip-flop more than
300 um from its pin. Before the tree is built, the clock-tree stage of
release 4.0 (``flow/tile128_cts.tcl``) therefore moves each chain's member
nearest its ``scan_out`` pin to the end of the chain. Members on the first
stage of a synchroniser and members that drive an output port stay where
they are, because no chain may end on them (Scan chains). The links are
followed through the buffers and inverter pairs that placement repair put
into them, and a repeater left driving nothing is removed. The chains keep
their lengths, and hold repair, which follows the tree, sees the new links.

The spare cells follow release 2.1's plan (Spare cells) on release 4.0's own
placement. ``make tile128_plan`` runs ``eco/map_fix/plan_spares.py`` on
``build/tile128/4_place.def``, and the clusters are placed at the clock-tree
stage after repair. The plan gives 57 clusters, 9 of them in the three
macro channels, with 399 spare cells and 171 tie cells, and puts every
standard cell within 138.6 um of a cluster's centre
(``build/logs/tile128_plan.log``). The spacing check must find every
standard cell within 150 um of a complete cluster, the macro channels and
the corridor included. The hand-off's spare list has release 2.3's columns,
with every cluster complete.

Power of release 4.0
~~~~~~~~~~~~~~~~~~~~

Power on the workload was estimated near 62 mW before layout. Release 2.3's
65.9 mW at 140 MHz scales to about 54 mW at 115 MHz. At the typical corner,
where sign-off measures power, the 1024 x 64 macro takes 33% more energy a
read and 39% more a write than the 512 x 64, about 6 mW more, and the
taller die adds about 2 mW of clock wire. The goal of 69.0 mW carries over.
The measured power is stated by class (flip-flops, clock, SRAMs, other
logic) against release 3.0's in the run record "Release 4.0: the long-tile
derivative on 1024 x 64 macros".

Testbench and cases of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's testbench keeps sign-off's twelve runs with release 2.3's
plusargs and reads its cases from ``tests/cases_tile128``. Every case of
release 2.3 has a counterpart of the same name at 128 lines in the run that
plays it in release 2.3. The workload's counterpart has four tiles, the
16,384 beats of release 2.3's eight, and matches 2,048 edges on every pass
at one pass per 2,048 cycles. Its run prints ``FIGURE pass_cycles``, half
the mean interval between results 2 to 4, and ``FIGURE matched_edges`` as
before. The cases below cover the limits that the longer tile moves, and
the model checks each of them (``python3 -m unittest
tests/test_model.py``).

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - case
     - tiles
     - content
   * - ``edges_2048``
     - 3
     - exactly 2,048 runs, records and matched edges in every pass, so that
       ``n`` is 2,048 in both sets of the solver and ``A`` is 2^22
   * - ``suu_max``
     - 1
     - eight matched edges at each end of every line of both passes, one of
       them at ``u`` = -4,096, with ``Suu`` = 29,314,503,680
       (0.853 x 2^35) in each pass
   * - ``last_line``
     - 1
     - 31 matched edges on line 127 of the row pass against map words
       2,032 to 2,047, and a record whose window reads word 2,047 and the
       wrapped word 0, where a decoy edge lies
   * - ``column_far``
     - 1
     - column-pass records only beyond pixel 63, where ``u`` > 0
   * - ``min_edges_2048``
     - 2
     - MIN_EDGES at 2,048 on every pass, a tile of two passes of 2,048
       matched edges (valid) and one whose row pass has 2,047 (degenerate)

The new cases go into the existing runs other than ``workload``, whose
activity gives the power. Each is played from a power-on reset after the
run's cases of release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - run
     - cases
     - change from release 2.3
   * - ``workload``
     - workload
     - four tiles
   * - ``dense_end``
     - dense_end, sparse_stall, last_line
     - last_line must give the model's result and counters, which a
       matcher that takes the decoy across the wrap does not
   * - ``clustered``
     - clustered, suu_max, column_far
     - suu_max must have runs at both ends of every line and a valid,
       not degenerate result, and its result and counters must equal the
       model's
   * - ``config_change``
     - config_change, min_edges, min_edges_2048
     - min_edges_2048 with each configuration written 512 beats before the
       end of the pass ahead of it, and the degenerate bit of every tile
       must follow ``n`` < MIN_EDGES
   * - ``drops``
     - drops, edges_2048
     - edges_2048 under the stall rule
   * - ``framing``
     - framing, workload, made by the testbench, late_tag
     - after the core reset the pixel source restarts with two tiles while
       the map source plays the workload's stream twice over, so that it
       cannot run dry, and at least one result must follow. The early end
       follows a row pass of 1,920 records.
   * - ``one_beat``
     - one_beat, map_one_word
     - the counterparts
   * - ``core_reset``
     - workload, min_edges
     - the counterparts
   * - ``apb_reset``
     - workload, min_edges
     - ``presetn`` alone during a column pass at a MIN_EDGES above 2,048
   * - ``reset_cdc``
     - workload, tile 0
     - the counterpart
   * - ``apb``
     - made by the testbench
     - MIN_EDGES at 12 bits, and the saturating case at 128 lines
   * - ``backpressure``
     - workload played twice, sparse_stall
     - the full result queue first holds ``pix_ready`` low in the ninth
       pass, so the workload is played twice in a row with its counters
       doubled, and the map source stops for 6,000 cycles in sparse_stall

The ``apb`` run writes 0x800, 0xFFFFF800, 0x1FFF, 0x1000, 2,047, 2,049, 1
and all ones to MIN_EDGES, which must read back 2,048, 2,048, 0xFFF, 0,
2,047, 2,049, 1 and 0xFFF. The read-back pattern 0x5A5A5A5A shows that
``apb_pwdata[11]`` is stored. The saturating case sends five tiles of
128 lines of 128 pixels on both passes, each line giving four line-end
drops and 123 records.

.. list-table::
   :header-rows: 1

   * - counter
     - per pass
     - five tiles
   * - TILES
     -
     - 5
   * - LINE_DROPS
     - 512
     - 5,120
   * - OVERFLOW_DROPS
     - 15,744 - 2,048 = 13,696
     - 65,535 (136,960 saturated)
   * - UNMATCHED
     - 2,048
     - 20,480

The waits of the testbench double with the pass. The watchdogs end a run
after 6 ms of simulated time or 80,000 ``clk`` cycles without a transfer on
any port. A run waits up to 40,000 cycles without progress for its results,
``backpressure`` holds ``res_ready`` low for up to 60,000 cycles, and
``map_one_word`` waits 10,000 cycles for its streams to settle.

``make tile128_bench`` runs the twelve runs on the derivative's RTL, one
simulator thread a run, and ``make tile128_bench_netlist`` on its final
netlist. The twelve runs must take under 40 s together on the RTL, as
sign-off's testbench check measures them. That check measures about 11 to
13 s, and ``make tile128_bench`` takes about 33 s on an idle machine and
longer under load.

Targets of release 4.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - bound
   * - function
     - 128 x 128 tiles as above, the derivative's testbench passes on its
       RTL and final netlist in twelve runs under 40 s together as
       sign-off's testbench check measures them, every case of release 2.3
       has its counterpart and the limit cases pass, coverage and
       sign-off's mutants as for release 2.3, the netlist is equal to the
       derivative's RTL, and ``rtl/``, ``tb/``, the locked cases and the
       earlier layouts are unchanged
   * - throughput
     - at most 2,048 cycles a pass and at least 2,048 matched edges on the
       workload (locked goals)
   * - clocks
     - 8.695 ns in func, 20 ns on ``pclk`` and 40 ns in shift, every locked
       limit met at every corner with the updated kit
       (``hekla_erc-tile128``)
   * - power
     - at most 69.0 mW on the workload, stated by class against release
       3.0's
   * - outline
     - a rectangle sized from 64% utilisation, die at most 3,650,000 um2
       (locked goal), utilisation 63.4% to 66%
   * - macros
     - six 1024 x 64 macros in R0 or MX facing their channels, the read
       captures in the channels at the macros' pins
   * - pins
     - release 3.0's pin map, every map pin on the north edge over the
       corridor, the result port's 66 registers within about 300 um of the
       east pins
   * - floorplan and routing
     - two arrangements judged at global route with the choice recorded,
       global-route overflow no worse than the signed-off layouts' and none
       at a channel's mouth or in the corridor before detailed routing, a
       clean detailed route with the router's markers counted, signals on
       Metal1 to Metal5
   * - power grid
     - Metal5, TopMetal1 and TopMetal2 within the DC current limits, static
       drop at most 3%
   * - SRAM clock lead
     - 0.6 to 1.2 ns at every macro at the slow corner on the built tree
   * - hold buffers
     - under 8% of the cell area, no delay cell
   * - clock gates
     - release 2.2's plan, every ``SCE`` on ``scan_en``, a buffer under
       every gate, every gating check met with propagated clocks
   * - scan chains
     - chains 0 to 6 within two flip-flops of each other, every chain
       ending within 300 um of its ``scan_out`` pin, and the shift fails
       with one inferred gate's ``SCE`` tied low
   * - spare cells
     - release 2.1's plan on release 4.0's placement, about 1% of the
       logic cells, every standard cell within 150 um of a complete cluster
   * - project checks (``make tile128_checks``)
     - scan shift through every chain and its gate probe, four-state reset,
       TopMetal2 spacing, current density, utilisation against the band,
       the clock report, spare spacing and the spare probes, the kept sets
       and the layout's gates against the synthesis's with their probe,
       the floorplan check with its probe, the port distances with their
       probe, the equivalence proof, and the derivative's testbench on the
       RTL and the final netlist
   * - hand-off
     - release 3.0's views for the derivative with its LEF and pin order,
       the timing models compared port by port with release 3.0's, and the
       interface and integration notes of the changed counts and widths
