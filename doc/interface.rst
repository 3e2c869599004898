Hekla-ERC interface
===================

The block ``hekla_erc`` takes image tiles on the pixel stream and the
rendered database edge map on the map stream, and returns one result word a
tile on the result stream. The three streams are valid/ready interfaces on
the core clock ``clk`` (115 MHz, 8.695 ns). Configuration, status and event
counters are reached through an APB3 slave on ``pclk`` (50 MHz, 20 ns), which
is asynchronous to ``clk``. Each clock has its own active-low reset. The
function, the arithmetic and the internal formats are given in the
specification. Release 2.0, the faster grade of release 1.1, has the same
interface with ``clk`` at 140 MHz (Release 2.0: 140 MHz speed grade, below).
Release 2.1 fixes the map port's ready signal after one-word passes
(Release 2.1: the map-store fix, below). Release 2.3 answers a SNAPSHOT
write that it ignores with ``apb_pslverr`` (APB3 slave, below). Release 3.0
has release 2.3's interface in a rectangular outline with new pin places
(Release 3.0: the compact derivative, below). Release 4.0 takes tiles of
128 x 128 pixels in passes of 2,048 beats, with a twelve-bit MIN_EDGES and
``clk`` at 115 MHz (Release 4.0: the long-tile derivative, below).

The parameter ``LANES`` (fitter lanes, default 3, legal 3 to 6) changes no
port. It changes only how long ``pix_ready`` stays low after a beat with
many crossings.

Ports
-----

The module header lists the ports in the order of the tables. The reset
value is the value while the port's own domain is in reset. A dash marks an
input or an output without a defined reset value.

Pixel stream:

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 7 8 56

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - \-
     - the source offers a beat
   * - ``pix_data``
     - in
     - 64
     - ``clk``
     - \-
     - eight pixels, pixel ``k`` of the beat in bits ``8k+7:8k``
   * - ``pix_pass``
     - in
     - 2
     - ``clk``
     - \-
     - pass tag
   * - ``pix_last``
     - in
     - 1
     - ``clk``
     - \-
     - last beat of the pass (beat 1,023)
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - 0
     - the block takes the beat, driven from a register

Map write:

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 7 8 56

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``map_valid``
     - in
     - 1
     - ``clk``
     - \-
     - the source offers a map word
   * - ``map_data``
     - in
     - 64
     - ``clk``
     - \-
     - eight map bytes, byte ``k`` for pixel ``k`` of the matching beat
   * - ``map_pass``
     - in
     - 2
     - ``clk``
     - \-
     - pass tag
   * - ``map_last``
     - in
     - 1
     - ``clk``
     - \-
     - last word of the pass (word 1,023)
   * - ``map_ready``
     - out
     - 1
     - ``clk``
     - 0
     - the block takes the word, driven from a register

Result:

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 7 8 56

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - 0
     - a result word is offered
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - \-
     - result word
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - \-
     - the sink takes the result word

APB3:

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 7 8 56

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - \-
     - slave select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - \-
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - \-
     - 1 for a write, 0 for a read
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - \-
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - \-
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - \-
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 0
     - high whenever the APB side is out of reset
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - \-
     - error response

Clocks and resets:

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 7 8 56

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``clk``
     - in
     - 1
     - \-
     - \-
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - \-
     - core reset, active low, released in ``clk``
   * - ``pclk``
     - in
     - 1
     - \-
     - \-
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - \-
     - APB reset, active low, released in ``pclk``

Test:

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 7 8 56

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``scan_en``
     - in
     - 1
     - \-
     - \-
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - \-
     - \-
     - bypasses the reset synchronisers
   * - ``scan_in``
     - in
     - 8
     - both
     - \-
     - chain inputs, bits 6:0 on ``clk`` and bit 7 on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - both
     - \-
     - chain outputs, bits 6:0 on ``clk`` and bit 7 on ``pclk``

Streams
-------

Handshake
~~~~~~~~~

A beat is transferred at each rising edge of ``clk`` at which valid and
ready are both high. A source may leave gaps (valid low) anywhere in a pass.
``pix_ready`` and ``map_ready`` come from registers and do not depend on the
same cycle's valid. A source may change or withdraw an offered beat while
ready is low.

Passes and beats
~~~~~~~~~~~~~~~~

Each 128 x 64-pixel tile is sent twice on the pixel stream, as a row pass
followed by a column pass, and every pass is exactly 1,024 beats. A row pass
carries the 64 lines ``y = 0`` to 63, each in 16 beats with ``x``
ascending. A column pass carries the 128 lines ``x = 0`` to 127, each in 8
beats with ``y`` ascending. Beat ``j`` of a line carries pixels ``8j`` to
``8j+7`` of that line as 8-bit unsigned values, pixel ``8j+k`` in bits
``8k+7:8k`` of ``pix_data``.

The map stream carries the rendered edge map of the same pass in the same
order. Map word ``w`` of a pass covers the pixels of pixel beat ``w``, and
byte ``k`` of ``map_data`` belongs to pixel ``8j+k``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 7
     - valid, a database edge lies in this pixel
   * - 6
     - polarity, 1 for rising (dark to bright along the line) and 0 for
       falling
   * - 5:0
     - offset of the edge within the pixel, in 1/64 pixel

Both streams mark beat 1,023 of a pass with ``pix_last`` or ``map_last`` and
hold the pass tag on ``pix_pass`` or ``map_pass`` for the whole pass. The tag
is the pass number modulo 4, counted from 0 after a core reset. Bit 0 is
therefore set on a column pass, and a tile is a row pass with an even tag
followed by the column pass with the next tag. The core pairs each pixel
pass with the map pass of the same tag. The two streams are not otherwise
tied to each other, and either can run ahead of the other until the buffer
that its next pass needs is still in use.

Flow control
~~~~~~~~~~~~

The two ready signals are low in these cases:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - case
     - ``pix_ready``
     - ``map_ready``
   * - core reset, until its synchroniser releases the core
     - low
     - low
   * - after a core reset, until the configuration image has arrived in the
       core
     - low
     - low
   * - first beat of a pass while ENABLE is clear in the core's image (a
       pass in progress always completes)
     - low
     - low
   * - a beat with ``n`` runs costs ``ceil(n / LANES) - 1`` cycles.
       ``pix_ready`` is low for them once the input and skid registers are
       both full, which at one beat a cycle is after the second beat that
       follows. Gaps in the stream absorb them.
     - low
     -
   * - the records queued in the edge writer and the runs in the fitter
       lanes have reached the credit limit ``C``
     - low
     -
   * - last beat of a pass, until the matcher has released that pass's
       edge-list buffer. The matcher releases an edge-list buffer one cycle
       after its record reader's last read of the pass reaches the macro, on
       the way into its prefetch queue of 34 records, which can be before the
       pass's map pass arrives. The reader holds at most two passes that the
       matcher has not started.
     - low
     -
   * - the map buffer of the pass (the buffers are filled in turn, one pass
       each, from buffer 0 after a core reset, which is the tag's bit 0 while
       the tags follow the pass count) still holds an earlier pass that the
       matcher has not released
     -
     - low
   * - result queue full, or a solver input set still in use, once the
       stall has reached the edge writer or the map buffers
     - low
     - low

Runs, credits and ``C`` are defined in the specification (Crossing
detection, Edge records and the edge list, Pipeline and latency). Within the
limit given under Throughput envelope, the block sustains one pass every
1,024 cycles.

Result stream
~~~~~~~~~~~~~

``res_valid`` is high while the two-entry result queue holds a result, and
the oldest result stays on ``res_data`` until it is taken. ``res_ready`` can
be held low for any time. The queue then fills, the solver stalls and both
ready signals fall as above, so no result is lost.

When the matcher and the solver are idle, a tile's result is offered
``S + n + 294`` cycles after ``S = max(a + 42, w + 3)``, where ``a`` and
``w`` are the cycles in which the column pass's last beat and last map word
are accepted and ``n`` is its records. A degenerate tile comes sooner.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 19:0
     - ``sx``, x shift, signed, 1/1024 pixel
   * - 39:20
     - ``sy``, y shift, signed, 1/1024 pixel
   * - 59:40
     - ``m``, magnification error, signed, 2^-24
   * - 60
     - degenerate tile, ``sx``, ``sy`` and ``m`` are zero
   * - 61
     - invalid, a synchronisation fault has occurred since the last core
       reset
   * - 63:62
     - tile number modulo 4, counted from 0 after a core reset

The values and their saturation are defined in the specification (Solver).

APB3 slave
----------

The slave inserts no wait states. Every transfer completes in the first
cycle of its access phase with ``apb_pready`` high, except while the APB
reset lasts, when ``apb_pready`` is low and no transfer completes. ``apb_paddr`` is a byte
address, and bits 1:0 are ignored. ``apb_pslverr`` is high in the access
phase of an access to an address outside the register map, and of a write to
a read-only register (STATUS or a COUNTER), which changes nothing. A read of
SNAPSHOT returns 0 without an error. Bits outside the fields read 0 and are
ignored on a write.

In release 2.3 ``apb_pslverr`` is also high for a write to SNAPSHOT while
SNAPSHOT_BUSY is set, and the write is refused. The flag is judged in the
cycle before the completing access cycle, which is the setup phase for every
transfer that the APB reset does not hold. A write held over the reset is
judged in the last cycle before ``apb_pready`` rises, when the reset has
cleared the flag, so it completes without an error and starts a snapshot.
Releases 2.2 and earlier answer every SNAPSHOT write without an error
(Contention and ordering).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 7 17 6 9 37

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - function
   * - 0x000
     - CTRL
     - 0
     - ENABLE
     - rw
     - 0
     - passes start only while set in the core's image
   * - 0x004
     - THRESHOLD
     - 7:0
     - THRESHOLD
     - rw
     - 150 (0x96)
     - crossing threshold, 8-bit intensity
   * - 0x008
     - GATE
     - 8:0
     - GATE
     - rw
     - 128 (0x080)
     - outlier gate, 1/64 pixel
   * - 0x00C
     - STATUS
     - 0
     - SYNC_LOST
     - ro
     - 0
     - a synchronisation fault since the last core reset, from the last
       snapshot
   * -
     -
     - 1
     - CONFIG_BUSY
     - ro
     - 0
     - live, an image transfer is in flight or pending
   * -
     -
     - 2
     - SNAPSHOT_BUSY
     - ro
     - 0
     - live, a counter snapshot has been requested and has not arrived
   * -
     -
     - 3
     - CORE_CONFIGURED
     - ro
     - 0
     - the core holds a configuration image, from the last snapshot. A
       snapshot requested during a core reset reads 0.
   * - 0x010
     - SNAPSHOT
     - \-
     - \-
     - wo
     - \-
     - a write of any value requests a counter snapshot, reads 0. Release
       2.3 refuses a write that finds SNAPSHOT_BUSY set in its setup phase,
       with ``apb_pslverr``. Releases 2.2 and earlier ignore a write that
       finds it set in its access phase, without an error.
   * - 0x014
     - MIN_EDGES
     - 10:0
     - MIN_EDGES
     - rw
     - 1
     - least matched edges of a pass for a valid result (release 1.1). In
       release 1.0 the address is unmapped and answers with
       ``apb_pslverr``.
   * - 0x020 + 4i
     - COUNTER i (i = 0 to 8)
     - 15:0
     - \-
     - ro
     - 0
     - counter ``i`` from the last snapshot

MIN_EDGES reads back as written. Bits 31:11 of a write are ignored, as for
every register, so a write of 0x800 stores 0. A write to MIN_EDGES starts an
image transfer or marks one pending, as a write to CTRL, THRESHOLD or GATE
does. Each pixel pass takes the value at its first beat, as it takes the
gate, and a pass with fewer matched edges than the value makes its tile
degenerate (result bit 60). Each pass is judged by its own value, so a value
that reaches the core between the two passes of a tile applies only to the
column pass. A value of 0 turns the bound off, values from 1,025 to 2,047
make every tile degenerate, and at the reset value 1 every result equals
that of release 1.0. The rule is given in the specification (Release 1.1:
minimum matched edges).

Reads have no side effect. The counters are:

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 60

   * - i
     - address
     - name
     - event counted
   * - 0
     - 0x020
     - TILES
     - result entered into the result queue
   * - 1
     - 0x024
     - LINE_DROPS
     - run dropped because it leaves its line
   * - 2
     - 0x028
     - FIT_DROPS
     - run dropped by the fitter
   * - 3
     - 0x02C
     - OVERFLOW_DROPS
     - record past the 1,024th of a pass
   * - 4
     - 0x030
     - FRAMING_ERRORS
     - framing error on the pixel or the map stream
   * - 5
     - 0x034
     - TAG_ERRORS
     - tag error on the pixel or the map stream
   * - 6
     - 0x038
     - UNPAIRED
     - map pass dropped by the pairing
   * - 7
     - 0x03C
     - UNMATCHED
     - record with no counting candidate
   * - 8
     - 0x040
     - OUTLIERS
     - winner beyond the outlier gate

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

CTRL, THRESHOLD and GATE read back the values written. The core works from
its own copy, the configuration image, which holds ENABLE, THRESHOLD and GATE
(and MIN_EDGES in release 1.1) and is always copied whole from the APB side
by a handshake between the clocks. A write to any of these registers starts
a transfer, or marks one pending if a transfer is in flight. The pending
transfer starts when the one in flight ends and carries the registers as
they are at that moment, so several writes made during one transfer reach
the core together. CONFIG_BUSY is set while a transfer is in flight or
pending.

The core snapshots its image when the first beat of each pixel pass is
accepted, and the whole pass uses that snapshot. The threshold selects and
fits the pass's crossings and the gate judges the pass's matches, however
late they are processed. A pass on either stream starts only while ENABLE is
set, and a pass in progress always completes. To make a value apply from a
given pass, software writes it and waits until CONFIG_BUSY reads 0 before the
pass's first beat is sent.

Counters and snapshot
~~~~~~~~~~~~~~~~~~~~~

The nine counters count in the ``clk`` domain. Each is 16 bits wide,
saturates at 65,535 and counts every event of a cycle, including several
events in the same cycle. They are cleared only by a core reset.

Software reads them through a snapshot. A write to SNAPSHOT sets
SNAPSHOT_BUSY, and the core then copies all nine counters and the flags
SYNC_LOST and CORE_CONFIGURED in one ``clk`` cycle. The copy takes the
counter values from before that cycle's increments, so an event counted in
the copy cycle appears in the next snapshot. When the copy has reached the
APB side, SNAPSHOT_BUSY clears, and the COUNTER registers and STATUS bits 0
and 3 hold the new values until the next snapshot.

Port timing
-----------

The budgets apply in the functional mode. Each delay is the largest delay
outside the block, measured from the edge of the port's clock, and the
smallest is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 22 25 9 13 13

   * - interface
     - ports
     - side
     - clock
     - input delay
     - output delay
   * - pixel stream
     - ``pix_*``
     - west
     - ``clk``
     - 3.5 ns
     - 3.5 ns
   * - map write
     - ``map_*``
     - inner edges of the notch, near the inner corner
     - ``clk``
     - 3.1 ns
     - 3.1 ns
   * - result
     - ``res_*``
     - east
     - ``clk``
     - 4.8 ns
     - 4.8 ns
   * - APB3
     - ``apb_*``
     - south
     - ``pclk``
     - 9 ns
     - 9 ns
   * - clocks and resets
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - south, below the inner corner
     - \-
     - \-
     - \-
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - \-
     - \-
     - \-

The clock inputs are driven by sg13g2_buf_8 and every other input by
sg13g2_buf_4. Every output drives 10 fF, except the result outputs, which
drive 20 fF.

Synchronisation faults
----------------------

Each stream has an expected tag, 0 after a core reset and one more (modulo 4)
after each pass. These events are synchronisation faults:

- A framing error is a ``pix_last`` on a beat other than beat 1,023 of the
  pass, or a beat 1,023 without ``pix_last``, and the same on the map stream.
  The pass ends at the beat with the last flag or at beat 1,023, whichever
  comes first. It is counted in FRAMING_ERRORS.
- A tag error is a first beat of a pass whose tag differs from the expected
  tag, or a tag that changes within a pass. The first pass after a core
  reset must therefore carry tag 0. It is counted in TAG_ERRORS.
- An unpaired pass is found when the oldest completed pixel pass and the
  oldest completed map pass have different tags. The map pass is then
  dropped without a match and counted in UNPAIRED, and the pixel pass waits
  for the next map pass.

Any of them sets SYNC_LOST, which stays set until a core reset, and every
later result has its invalid bit set. Both streams keep flowing, so a faulty
source cannot deadlock the block. The streams cannot be realigned from their
tags alone, because a skipped tile moves the tags by two.

Contention and ordering
-----------------------

These are the cases in which two requests meet on one buffer, register or
counter.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A pixel pass must write the edge-list buffer that the matcher still
       holds for the pass two before it.
     - The edge writer holds its records, the credits stop the detector and
       ``pix_ready`` falls. The last beat of the pass is not accepted until
       the matcher has released the buffer, so the hand-over always finds
       the whole pass written, even for a pass with few or no records. The
       matcher releases an edge-list buffer one cycle after its record
       reader's last read of the pass reaches the macro, on the way into its
       prefetch queue of 34 records, which can be before the pass's map pass
       arrives. The reader holds at most two passes that the matcher has not
       started.
   * - A map pass is offered for a map buffer that the matcher still holds.
     - ``map_ready`` stays low until the buffer is released, after the
       matcher's last read of the earlier pass or when that pass is dropped
       as unpaired.
   * - A pass ends while the solver still holds the input set of its kind
       (row or column).
     - The copy of the pass's sums waits and the matcher stalls. The solver
       releases both sets within 1,000 cycles of the column pass's copy.
   * - The result queue is full.
     - The solver stalls and the stall backs up to both ready signals. No
       result is lost.
   * - CTRL, THRESHOLD or GATE (or MIN_EDGES in release 1.1) is written
       while an image transfer is in flight.
     - A transfer is marked pending and starts when the one in flight ends,
       with the register values of that moment. Each pass uses the image
       that the core holds when its first beat is accepted.
   * - The first beat of a pass is accepted while an image transfer is in
       flight.
     - The order is free, because the image arrives at a point that is not
       fixed relative to the streams. The pass takes the old image or the
       new one.
   * - A counter is incremented in the cycle in which the snapshot copies it.
     - The snapshot holds the value before the increment, and the next
       snapshot includes it.
   * - Several events for one counter in one cycle, such as framing errors on
       both streams.
     - Every event is counted.
   * - SNAPSHOT is written while SNAPSHOT_BUSY is set.
     - The snapshot in progress completes. Release 2.3 refuses the write
       with ``apb_pslverr``, judging the flag in the write's setup phase, so
       a write whose flag clears between setup and access is refused too.
       Releases 2.2 and earlier answer without an error and judge the flag
       in the access phase, so they ignore the write while the flag is set
       there and start a snapshot for a write whose flag has cleared by
       then.
   * - An APB transfer is started during the APB reset.
     - It does not complete while ``apb_pready`` is low.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-stage synchroniser of
its own clock. Each must be held low for at least 40 ns (two ``pclk``
periods), so that the other side of each handshake between the clocks sees
it before it ends. The block is specified with ``pclk`` at 50 MHz and
``clk`` at 115 MHz, or at up to 140 MHz in releases 2.0 to 3.0. The 40 ns
minimum reset and the times in ns hold for these clocks.

A core reset alone clears the pipelines, the buffer states, the sums, the
result queue, the counters, SYNC_LOST, the tile number and the expected
tags, and marks the configuration as missing. Results in the queue and
passes in progress are lost. After the reset, the core requests the whole
configuration image and keeps both ready signals low until it has arrived.
Both sources must restart at the first beat of a pass with tag 0. The APB
side keeps working and keeps its registers and its last snapshot, so
COUNTER and STATUS bits 0 and 3 show values from before the reset until the
next snapshot.

An APB reset alone returns the registers to their reset values and clears
the counter snapshot, and ``apb_pready`` is low while it lasts. After the
reset, the APB side sends its reset image. The core finishes the pass in
progress and takes the reset image at the next pass. Because the reset image
has ENABLE clear, no further pass starts on either stream until software
sets ENABLE again.

When both resets are asserted, together or overlapping, the core ends up
holding the APB side's reset image in every order of release. The core asks
for the image after its own reset, and the APB side answers with its
registers, which hold their reset values. Both ready signals stay low until
software sets ENABLE and that image has arrived.

If ``rst_n`` interrupts a configuration transfer, the core requests the
whole image again, so the configuration in use equals the read-back. If ``presetn`` interrupts it, the
reset image follows and the core holds it from the next pass.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - port
     - during ``rst_n``
     - after ``rst_n``
     - during ``presetn``
     - after ``presetn``
   * - ``pix_ready``, ``map_ready``
     - low
     - low until the image has arrived
     - unaffected
     - low at the next first beat until ENABLE is set
   * - ``res_valid``
     - low
     - low until the next result
     - unaffected
     - unaffected
   * - ``apb_pready``
     - high
     - high
     - low
     - high
   * - APB registers
     - as written
     - as written, old snapshot
     - reset values
     - reset values, snapshot cleared

Scan and test
-------------

Every flip-flop is a scan flip-flop. There are eight chains, stitched after
synthesis from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold ``clk``
flip-flops and chain 7 holds ``pclk`` flip-flops, so no chain crosses a clock
domain and no lockup latch is needed. In the RTL, ``scan_out`` is tied low.
Both clocks run at 25 MHz in the scan shift mode.

``scan_en`` selects the shift path and drives the test enable of every clock
gate, so gated flip-flops shift with the others. ``test_mode`` bypasses both
reset synchronisers, so that ``rst_n`` and ``presetn`` reach the flip-flops
directly. Both are held low in functional operation.

Release 2.0: 140 MHz speed grade
--------------------------------

Release 2.0 is the faster grade of release 1.1. Its ports, their order and
their sides, the register map with MIN_EDGES, and the behaviour of the
streams and of the APB3 slave, cycle for cycle, are those of release 1.1.
At the ports only the core clock differs. ``clk`` runs at 140 MHz
(7.142 ns) in place of 115 MHz, ``pclk`` stays at 50 MHz, and both clocks
run at 25 MHz in scan shift. At one pass per 1,024 cycles the block takes
about 136,700 passes a second.

The port budgets in ns are those under Port timing, because the neighbours
on the pixel, map and result streams run on the same faster clock and keep
their delays. Less of the shorter period is therefore left inside the block,
and the grade's layout is built for that ("Hekla-ERC specification", section
"Release 2.0: 140 MHz speed grade").

No register tells the grade from release 1.1, and software written for
release 1.1 runs unchanged. The scan chains are stitched anew in the grade,
so their lengths differ from release 1.1's and its test patterns do not fit.
The grade keeps release 1.1's outline and pin places. It draws about 80 mW,
and ``make handoff`` writes its timing models beside release 1.1's
("Hekla-ERC integration", section "Release 2.0: 140 MHz speed grade").

Release 2.1: the map-store fix
------------------------------

Release 2.1 replaces release 2.0. Its ports, their order and their sides,
the port budgets, the register map and the behaviour of the streams and of
the APB3 slave are those of release 2.0, with one exception on the map
port. No register tells release 2.1 from release 2.0, and software written
for release 2.0 runs unchanged.

The map buffers are filled in turn, one pass each. When a one-word map pass
is accepted in cycle ``t`` and another in cycle ``t + 1``, the pass after
them is due in the buffer that the first one holds. Release 2.1 keeps
``map_ready`` low for that pass in cycles ``t + 2`` and ``t + 3`` and then
until the matcher or the pairing has released the buffer. ``map_ready``
rises in the cycle after the release, in cycle ``t + 4`` at the earliest.
Release 2.0 raised ``map_ready`` in cycle ``t + 2`` and wrote the third pass
into the occupied buffer, so two map passes were dropped as unpaired and the
results of their tiles were lost.

Only that cycle differs. The block counts a buffer as taken from the cycle
after a pass opens in it, one cycle before its buffer state shows the pass.
For passes of two words or more the buffer state already shows the pass
when the next decision for that buffer is made, so ``map_ready`` follows
release 2.0 cycle for cycle. A one-word pass is a framing error, so a map
source that sends only whole passes of 1,024 words never meets the case.

The ECO adds two scan flip-flops, one in each of two chains, so release
2.0's test patterns do not fit release 2.1. The spare flip-flops that the
ECO places are in no chain ("Hekla-ERC specification", section "Release 2.1:
the map-store fault fixed on the 140 MHz grade").

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 is release 2.3 laid out anew as a rectangle, for a chip that
places the rasterizer north of the block. Its function, ports, register
map and port budgets, and the behaviour of the streams and of the APB3
slave, cycle for cycle, are those of release 2.3, the error answer to an
ignored SNAPSHOT write included. No register tells the two apart, and
software written for release 2.3 runs unchanged. At the boundary only the
outline and the places of the pins differ ("Hekla-ERC specification",
section "Release 3.0: the compact derivative").

The outline is a rectangle of 1788.96 x 1409.94 um with no notch. The
signal pins stand on its edges as follows, with the centres of the first
and last pin of each group in micrometres from the southwest corner, as in
the final DEF of ``make compact``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 9 20 27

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
     - 2.4 um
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
     - x 882.72 to 912.48
   * - ``scan_*``, ``test_mode``
     - 18
     - south
     - Metal2
     - 4.8 um
     - x 927.84 to 1009.44

The map pins lie over the corridor between the two map buffers' macros, and
the north edge carries no other pins. The pixel and result pins are
snapped to the Metal3 tracks, so neighbours stand 4.62 or 5.04 um apart.
The budgets under Port timing apply unchanged, and only the sides in that
table differ. The map port is on the north edge, and the clocks and resets
stand on the south edge at the die's centre.

``VDD`` and ``VSS`` are pins on TopMetal2 only, the block's horizontal
straps, 5 um wide at a pitch of 90 um for each net and running from x 10.08
to 1778.88 um.

.. list-table::
   :header-rows: 1

   * - net
     - strap centres (um)
     - straps
   * - ``VDD``
     - y = 78.84 + 90 k, k = 0 to 14
     - 15
   * - ``VSS``
     - y = 33.84 + 90 k, k = 0 to 15
     - 16

The scan chains are stitched anew from release 3.0's placement, so their
lengths differ from release 2.3's and release 2.3's test patterns do not
fit.

Release 4.0: the long-tile derivative
-------------------------------------

Release 4.0 takes tiles of 128 x 128 pixels, for a sensor whose tiles are
twice as long in the scan direction, and runs ``clk`` at 115 MHz. It is
release 2.3's function with the tile's line count doubled, laid out by
release 3.0's plan in a taller rectangle ("Hekla-ERC specification", section
"Release 4.0: the long-tile derivative"). Its ports, their order and
widths, the register addresses, the result word, the counters, the stream
tags, the framing rules and the behaviour of the APB3 slave, the error
answer to an ignored SNAPSHOT write included, are release 2.3's. Every pass
is twice as long, and MIN_EDGES has a twelfth bit.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - releases 1.0 to 3.0
     - release 4.0
   * - row pass
     - 64 lines (y = 0 to 63) of 16 beats
     - 128 lines (y = 0 to 127) of 16 beats
   * - column pass
     - 128 lines (x = 0 to 127) of 8 beats
     - 128 lines (x = 0 to 127) of 16 beats
   * - beats and map words a pass
     - 1,024
     - 2,048
   * - beat that carries ``pix_last`` and ``map_last``
     - 1,023
     - 2,047
   * - records a pass before overflow drops
     - 1,024
     - 2,048
   * - MIN_EDGES
     - bits 10:0
     - bits 11:0
   * - ``clk``
     - 115 MHz in releases 1.0 and 1.1, 140 MHz in releases 2.0 to 3.0
     - 115 MHz

Each tile is sent as a row pass followed by a column pass, each of exactly
2,048 beats. A row pass carries the lines ``y = 0`` to 127 with ``x``
ascending, and a column pass the lines ``x = 0`` to 127 with ``y``
ascending, each line in 16 beats. Beat ``j`` of line ``l`` is beat
``16 l + j`` of the pass and carries pixels ``8j`` to ``8j+7`` of the line
as before. Map word ``w`` covers the pixels of pixel beat ``w``. A
``pix_last`` or ``map_last`` on a beat other than beat 2,047, or a beat
2,047 without it, is a framing error, and the pass ends at the flagged beat
or at beat 2,047. OVERFLOW_DROPS counts the records past the 2,048th of a
pass.

.. list-table::
   :header-rows: 1
   :widths: 10 14 7 17 6 9 37

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - function
   * - 0x014
     - MIN_EDGES
     - 11:0
     - MIN_EDGES
     - rw
     - 1
     - least matched edges of a pass for a valid result

MIN_EDGES reads back as written in bits 11:0. Bits 31:12 of a write are
ignored, so a write of 0x800 or 0xFFFFF800 stores 2,048 and reads back
0x800, a write of 0x1000 stores 0, and a write of all ones stores 4,095. Releases 1.1 to 3.0 store 0 for a write of 0x800,
so that read-back tells release 4.0 from them. A write starts an image
transfer or marks one pending, and each pixel pass takes the value at its
first beat, as in release 1.1 (Registers). At 2,048 a pass needs all 2,048
matched edges to be valid, and one with 2,047 makes its tile degenerate.
Values from 2,049 to 4,095 make every tile degenerate, 0 turns the bound
off, and at the reset value 1 only a pass without a matched edge is sparse.
Software written for release 2.3 runs unchanged, except that a MIN_EDGES
value with bit 11 set now takes effect instead of losing that bit.

At 115 MHz the block takes one pass every 2,048 cycles, 17.8 us a pass or
about 56,150 passes (28,080 tiles) a second, while no 16 consecutive beats
of a pass hold more than 32 runs. Denser passes are processed exactly but
take longer, as under Flow control. A result is offered 286 cycles after
the column pass's sums are copied, as in release 2.3, which is
``S + n + 294`` cycles after ``S`` as under Result stream. The solver
releases both input sets when the result queue takes it. The next tile's
row sums can arrive no earlier than 2,048 cycles after that copy, so at the
sustained rate no pass end waits for the solver. The other cases under
Contention and ordering are unchanged.

The port budgets in ns are those under Port timing, on release 3.0's sides,
with ``pclk`` at 50 MHz and both clocks at 25 MHz in scan shift. Release 4.0
has its own outline, pin places, abstract, pin order and timing models
("Hekla-ERC integration", section "Release 4.0: the long-tile derivative").
Its scan chains are stitched anew from its own placement. Chains 0, 2 and 4
hold 927 flip-flops, chains 1, 3, 5 and 6 hold 928, and chain 7 holds 235
against release 3.0's 233, so test patterns must be made from release 4.0's
netlist.
