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
the physical plan.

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
``ceil(n / LANES)`` detector cycles; ``pix_ready`` is low for the extra
cycles. The threshold used to select a run travels with it to the fitter.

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

The map input registers each map word and writes it into buffer ``b`` (map
tag bit 0). Buffer ``b`` has two banks; bank ``k`` holds the words ``w`` of
the pass with ``w mod 2 = k`` at address ``w / 2``. Any two consecutive words
``w`` and ``w + 1`` are read in one cycle as a 16-pixel window.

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
     - n_x = 0, n_y = 0 or den <= 0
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
progress always completes.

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

Pipeline and latency
--------------------

(Written with the pixel path RTL: stages, ``C``, ``H``, prefetch depth and the
dense-pass bound.)

Clocks and test
---------------

(Written with the constraints: clock plan, early SRAM clock, scan chains.)

Floorplan
---------

(Written with the floorplan script: outline, macro places, channels, pins,
power grid.)
