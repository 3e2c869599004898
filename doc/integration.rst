Hekla-ERC integration
=====================

The block ``hekla_erc`` is a flat, routed hard macro on IHP SG13G2 with six
512 x 64 SRAMs. Its outline is 2030.40 x 2033.64 um with the northeast
quarter cut out, so the notch starts at (1015.20, 1016.82) um and the block
is L-shaped. This manual describes release 1.1, which adds the MIN_EDGES
register to release 1.0 as a functional ECO on release 1.0's layout. Release
1.0 is the layout of the kit-update ECO, which was taken on the signed-off
frozen layout, and every view of both releases is made with the updated kit.
Release 1.1 keeps release 1.0's outline, pins, pin order, macros and supply.
Its ECO moved no macro and no pin and left the outline as it was
(``build/min_edges/eco/reports/changes.rpt``), and the hand-off's pin
comparison against release 1.0 passed. Release 1.1 is the signed-off release.
Release 2.0 is a faster grade of it for a core clock of 140 MHz, described
under Release 2.0: 140 MHz speed grade. Release 2.1 succeeds release 2.0 in
the chip, with a fault of the map store fixed and spare cells placed
(Release 2.1: the map-store fix). Release 2.2 succeeds release 2.1 with the
same boundary and less power (Release 2.2: power recovery by clock
gating). Release 2.3 succeeds release 2.2 and answers an ignored snapshot
request with an error (Release 2.3: dropped snapshot requests answered with
an error). Release 3.0 is release 2.3's netlist laid out anew in a
rectangle for a chip that places the rasterizer north of the block, with
new pins and a new outline (Release 3.0: the compact derivative). Release
4.0 is release 2.3's function on tiles of 128 x 128 pixels with six
1024 x 64 SRAMs, laid out by release 3.0's plan in a taller rectangle at
115 MHz (Release 4.0: the long-tile derivative).

The function and the ports are described in "Hekla-ERC interface", the kit
update in "Hekla-ERC specification", section "Kit update", and the new
register in section "Release 1.1: minimum matched edges" of the same
document. The ECOs are recorded in "Kit update as an ECO on the frozen
layout" and "Release 1.1: MIN_EDGES as a functional ECO on release 1.0", and
the sign-off of release 1.0 in "Release sign-off".

Unless a section names another run, figures in this manual come from
``make handoff`` with ``THREADS=8`` at commit a40cef9, on release 1.1's
layout in ``build/min_edges/eco/``. The comparison of the models with the
block is in ``model_check_slow.rpt``, ``model_check_fast.rpt``,
``model_check_slow_shift.rpt`` and ``model_check_fast_shift.rpt`` in
``build/handoff_work/``.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``hekla_erc.gds``
     - layout of release 1.1 with the cells and SRAMs merged in, as ``make
       min_edges`` streams it
   * - ``hekla_erc.lef``
     - abstract of the block: outline, signal pins, supply pins and
       obstructions
   * - ``hekla_erc.v``
     - netlist of release 1.1, with fill, tie, antenna and clock tree cells and
       no supply connections
   * - ``hekla_erc_func.sdc``, ``hekla_erc_shift.sdc``
     - constraints of each mode as the timer holds them, without driving
       cells
   * - ``hekla_erc_slow.spef``, ``hekla_erc_typ.spef``,
       ``hekla_erc_fast.spef``
     - parasitics of the block's nets at the RC that sign-off reads for each
       corner
   * - ``hekla_erc_slow.lib``, ``hekla_erc_slow_shift.lib``
     - timing models of the functional and the shift mode at 1.08 V, 125 C
   * - ``hekla_erc_typ.lib``, ``hekla_erc_typ_shift.lib``
     - timing models of the functional and the shift mode at 1.20 V, 25 C
   * - ``hekla_erc_fast.lib``, ``hekla_erc_fast_shift.lib``
     - timing models of the functional and the shift mode at 1.32 V, -40 C
       (SRAM at -55 C)
   * - ``pin_order.csv``
     - pin order along each edge of the die

The target depends on release 1.1's layout, so ``make min_edges`` runs first
whenever its inputs have changed, and release 1.0's ECO before it. Release
1.0's layout in ``build/eco/`` is read to compare the pins with. The frozen
layout in ``build/final/`` is only read by release 1.0's ECO, and ``make
handoff`` never rebuilds it. The steps are:

1. The functional and shift constraints are copied to
   ``build/handoff_work/`` without their ``set_driving_cell`` lines, because
   the chip top brings its own drivers.
2. OpenROAD extracts release 1.1's DEF once, as sign-off does, with the updated
   technology LEF, the updated extraction rules and the via resistances of
   the LEF. This nominal extraction is the typical SPEF. The slow and fast
   SPEF are copies of it with the capacitance unit scaled.
3. One layout session for each corner and mode loads that corner's Liberty
   only, reads release 1.1's database, the corner's SPEF, the mode's
   constraints and the SPEF again, and writes the timing model of that
   mode. The slow functional session also writes the netlist, the abstract
   and the functional constraints, and the slow shift session writes the
   shift constraints.
4. ``scripts/pin_order.py`` writes the pin order of release 1.1 and compares
   every signal pin, its layer, its shape and its place with release 1.0's
   layout. The target fails if any pin differs.
5. ``scripts/model_check.tcl`` compares the slow and fast models of both
   modes with the block's own timing and fails if any figure differs by
   more than 10 ps or is missing.

The sessions must not be merged. With several corners loaded in one session
the fast model takes the slow delays. The constraints must be read after the
parasitics, because they measure the port budgets from the registers' mean
clock arrival, and the parasitics must be read again after the constraints,
because a ``set_load`` is timed correctly only once the SPEF is read after
it.

The written constraints need neither the project's files nor its sign-off
helper. Each budget names the register that serves as its reference
(``g_lane[0].u_fitter_lane.u_divider.remainder_2[5]$_DFF_P_/CLK`` for
``clk`` and ``u_apb_regs.threshold[4]$_DFFE_PP1P_/CLK`` for ``pclk``, in
both modes).

Pins
----

The signal pins stand on the die edges as follows. The north edge carries no
pins.

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 10

   * - edge
     - ports
     - layer
     - pins
   * - west
     - ``pix_*``
     - Metal3
     - 69
   * - south
     - ``apb_*``, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_*``,
       ``test_mode``
     - Metal2
     - 103
   * - east
     - ``res_*``
     - Metal3
     - 66
   * - notch west edge
     - ``map_data[33:0]``
     - Metal3
     - 34
   * - notch south edge
     - ``map_data[63:34]`` and the other ``map_*`` ports
     - Metal2
     - 35

``pin_order.csv`` lists one pin a line with the columns ``edge``, ``order``,
``pin``, ``layer``, ``x_um`` and ``y_um``. The coordinates are those of the
pin's centre in the block's own frame. The order counts from 1, from south
to north along the vertical edges and from west to east along the
horizontal ones. Neither ECO moved a pin, so the file equals release 1.0's,
the frozen layout's and its copy in ``doc/pin_order.csv``. It is generated
by ``scripts/pin_order.py`` and must not be edited by hand.

Abstract
--------

The abstract is one macro of class ``BLOCK`` with a size of 2030.40 x
2033.64 um, 307 signal pins and the supply pins ``VDD`` and ``VSS``. The
layout tool writes it with every layer closed over the whole bounding box,
the notch included. The notch lies outside the die and belongs to the chip,
and the map port's pins face into it, so ``make handoff`` cuts the
obstructions back to the die and adds the die's outline as an ``OVERLAP``
polygon. A placer that reads ``OVERLAP`` sees the L, and one that does not
sees the rectangle.

The pin and supply shapes equal those of release 1.0's abstract. Only the
antenna figures of 22 pins differ, those of ``apb_pwdata[10:9]``, which now
drive new input buffers, and of 20 map inputs (``map_data``, ``map_pass``
and ``map_valid``).

The obstructions are the block's own shapes, grown until neighbours merge.
Their share of the L-shaped die (3,096,827 um2) in the slow session's
abstract:

.. list-table::
   :header-rows: 1

   * - layer
     - obstructed
   * - Metal1
     - 95.9%
   * - Metal2
     - 74.9%
   * - Metal3
     - 74.1%
   * - Metal4
     - 66.1%
   * - Metal5
     - 28.6%
   * - TopMetal1
     - 95.9%
   * - TopMetal2
     - 96.4%

The chip must route nothing over the block beyond its pins, although the
abstract leaves tracks open, because the block was extracted and signed off
with no wire above it. The obstructions reach up to each signal pin, so a
pin is entered from outside the outline.

Supply
~~~~~~

``VDD`` and ``VSS`` are pins on TopMetal2 only. They are the block's
horizontal TopMetal2 straps, 5 um wide at a pitch of 90 um for each net.

.. list-table::
   :header-rows: 1

   * - net
     - strap centres (um)
     - straps below the notch, x 10.08 to 2020.32 um
     - straps above the notch, x 10.08 to 1013.20 um
   * - ``VDD``
     - y = 78.84 + 90 k, k = 0 to 21
     - 11
     - 11
   * - ``VSS``
     - y = 33.84 + 90 k, k = 0 to 22
     - 11
     - 12

Inside the block the straps join the vertical TopMetal1 straps, which feed
the rails and the macro straps ("Hekla-ERC specification", section "Power
grid"). The abstract closes TopMetal2 over the span of the straps and
TopMetal1 over nearly the whole die, so the chip grid cannot cross the block
on either layer. It joins the block with TopMetal2 straps of the same width
and height that continue the pins. All 45 straps can be joined on the west
edge, through the 10.08 um margin outside the obstruction, and the 22
straps below the notch also on the east edge, through the margin east of
x = 2020.32 um. The straps above the notch end 2 um inside the outline,
behind the obstruction, so they can be joined from the west edge only.

Metal fill and density
----------------------

Every release of the block is handed off without metal fill. Its GDS holds
the standard filler cells but no fill and no nofill shapes on any layer, and
sign-off and the runs of the kit's extra DRC rules noted on every layout
that density was not checked. Fill and the density rules therefore belong to
the chip. The kit measures density over the whole chip and in windows of
800 x 800 um stepped by 400 um, with fill counted and slits taken out. The
block is about 2 mm on a side, so windows lie both inside it and across its
boundary, and its own shapes count in the chip's windows like any other.

.. list-table::
   :header-rows: 1
   :widths: 24 22 26 28

   * - layer
     - whole chip
     - any 800 x 800 um window
     - kit rules
   * - Metal1 to Metal5
     - 35% to 60%
     - 25% to 75%
     - M1.j to M5.j, M1.k to M5.k, M1Fil.h to M5Fil.h, M1Fil.k to M5Fil.k
   * - TopMetal1, TopMetal2
     - 25% to 70%
     - no rule
     - TM1.c, TM1.d, TM2.c, TM2.d
   * - Activ
     - 35% to 55%
     - 25% to 65%
     - AFil.g, AFil.g1, AFil.g2, AFil.g3
   * - GatPoly
     - at least 15%
     - no rule
     - GFil.g

The chip's own fill run must fill the block's area, with nofill shapes drawn
over the block where fill has to stay out. Fill must stay off the block's
signal pins and the ends of the TopMetal2 supply straps where the chip's
wires join them, and off the outline of each SRAM macro on Activ, GatPoly
and Metal1 to Metal4, the layers that the macro draws itself. The windows
must be met across the block's boundary, not in the block and the chip
separately. Density and the full DRC must then be run again on the merged
GDS. The block's parasitics and timing models hold no fill, so the chip's
timing after fill must be taken from an extraction of the merged layout.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other. The insertion delays
below are those of release 1.1, and both modes give the same figures. The
mean arrival is taken at the registers, and the model's least and most
arrival cover every sink of the clock, the SRAMs' early branch included
("Hekla-ERC specification", section "Clock tree").

.. list-table::
   :header-rows: 1

   * - clock
     - period, func
     - period, shift
     - mean arrival, slow
     - model least and most, slow
     - mean arrival, fast
     - model least and most, fast
   * - ``clk``
     - 8.695 ns
     - 40 ns
     - 2.0950 ns
     - 1.3072, 2.4804 ns
     - 0.8421 ns
     - 0.5321, 1.0361 ns
   * - ``pclk``
     - 20 ns
     - 40 ns
     - 0.3425 ns
     - 0.2914, 0.3667 ns
     - 0.1642 ns
     - 0.1429, 0.1758 ns

The port budgets count from the mean arrival, not from the clock pin, so the
top must allow for about 2.1 ns of ``clk`` insertion inside the block at the
slow corner when it balances its own tree. The models hold the insertion as
clock tree paths, and must be timed with propagated clocks. With ideal
clocks the clock-to-output arcs lose it.

Each reset is asserted asynchronously and released through a two-stage
synchroniser of its own clock. In ``test_mode`` the synchronisers are
bypassed and each reset reaches the clear pins of its domain directly.
``apb_pready``, which is low while the APB reset lasts, then follows
``presetn`` through gates alone.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - bound, func
     - bound, shift
     - share in func, slow
     - share in func, fast
   * - ``rst_n``
     - ``clk``
     - 40 ns
     - 8.695 ns
     - 40 ns
     - 0.5190 ns
     - 0.2076 ns
   * - ``presetn``
     - ``pclk``
     - 40 ns
     - 20 ns
     - 40 ns
     - 0.5504 ns
     - 0.2145 ns

The minimum length is derived in "Hekla-ERC specification", section "Minimum
reset length". The bound is the largest delay from the port through the
block, recovery time included, and no removal check is made. The share is
the part of that delay inside the block in functional mode, from the pin to
the clear pin of the synchroniser plus its recovery time. In shift the
reset reaches every clear pin of its domain, and the share is 4.3176 ns for
``rst_n`` and 2.5067 ns for ``presetn`` at the slow corner, and 1.6805 ns
and 0.9748 ns at the fast corner, well within the 40 ns bound.

Port budgets
------------

Each budget is the largest delay allowed outside the block, counted from the
mean arrival of the port's clock at the block's registers. The smallest
delay is 0 ns in every case. Every output is loaded with 10 fF, and the
``res_*`` ports with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 23 23

   * - interface
     - ports
     - clock
     - input and output, func
     - input and output, shift
   * - pixel stream
     - ``pix_*``
     - ``clk``
     - 3.5 ns
     - 4.8 ns
   * - map stream
     - ``map_*``
     - ``clk``
     - 3.1 ns
     - 4.8 ns
   * - result
     - ``res_*``
     - ``clk``
     - 4.8 ns
     - 4.8 ns
   * - APB3
     - ``apb_*``
     - ``pclk``
     - 9 ns
     - 9 ns
   * - scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 4 ns
     - 8 ns
   * - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 4 ns
     - 8 ns

Both modes take a setup uncertainty of 0.25 ns, a hold uncertainty of
0.05 ns and derates of 5% early and late on cell and net delays.

Timing models
-------------

Each corner has two models. ``hekla_erc_<corner>.lib`` holds the functional
mode (``scan_en`` and ``test_mode`` at 0) and serves the chip's functional
timing. ``hekla_erc_<corner>_shift.lib`` holds the scan shift (``scan_en``
and ``test_mode`` at 1) and serves the timing of the shift at the top. Both
define the same Liberty cell ``hekla_erc``, so the top loads the model of
the mode that each of its scenarios times.

Every model was written in a layout session of its own corner, with the
clock tree propagated and the SPEF of that corner, from its mode's
constraints without driving cells. The input slews of the model are
therefore those of the top's own drivers. The models hold:

- setup and hold checks from each input to the clock pin, with the block's
  derates and without clock uncertainty, which the top applies itself
- clock-to-output arcs, insertion included, without derates, so that the
  top's derates apply to them as to any cell delay
- output tables indexed by the whole load, the model pin's own capacitance
  included, which the timer adds by itself
- the clock tree paths and the minimum period and pulse width of each clock

In the shift models the resets reach the flip-flops through the bypass, and
``apb_pready`` has a combinational arc from ``presetn`` in place of its
clock-to-output arc from ``pclk``.

``scripts/model_check.tcl`` times the block in one session with the same
Liberty, SPEF and constraints as the model, and reads the model's tables at
zero input slew and at the constraints' load. It compares setup and hold
with the block as constrained, and clock-to-output with the block timed
without derates. Both modes are compared at the slow and the fast corner,
and every figure must agree within 10 ps. A few ports of each interface are
compared, 42 figures a corner in the functional mode and 40 in shift.
``apb_pready`` is left out of the shift comparison, because ``test_mode``
bypasses the reset synchroniser and the port follows ``presetn`` through
gates, so the model has no clock-to-output figure for it. In both modes the
largest difference is 1.5 ps at the slow corner (late clock-to-output of
``res_data[0]``) and 1.2 ps at the fast corner (late clock-to-output of
``pix_ready`` and ``res_valid``), which is the error of reading a table
between its load points. A part of the functional comparison, in ns:

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - slow, model
     - slow, block
     - fast, model
     - fast, block
   * - ``pix_data[0]``
     - setup
     - -1.0872
     - -1.0872
     - -0.4425
     - -0.4425
   * - ``pix_data[0]``
     - hold
     - 1.5710
     - 1.5710
     - 0.6093
     - 0.6093
   * - ``pix_ready``
     - clock to output, late
     - 2.9808
     - 2.9799
     - 1.1782
     - 1.1769
   * - ``pix_ready``
     - clock to output, early
     - 2.9395
     - 2.9399
     - 1.1615
     - 1.1618
   * - ``map_data[63]``
     - setup
     - -1.1447
     - -1.1447
     - -0.4428
     - -0.4428
   * - ``map_data[63]``
     - hold
     - 1.5269
     - 1.5269
     - 0.5928
     - 0.5928
   * - ``map_ready``
     - clock to output, late
     - 3.0877
     - 3.0871
     - 1.2072
     - 1.2062
   * - ``map_ready``
     - clock to output, early
     - 3.0134
     - 3.0138
     - 1.1817
     - 1.1820
   * - ``res_ready``
     - setup
     - -0.3209
     - -0.3209
     - -0.1217
     - -0.1217
   * - ``res_ready``
     - hold
     - 1.6250
     - 1.6250
     - 0.6413
     - 0.6413
   * - ``res_data[0]``
     - clock to output, late
     - 2.7583
     - 2.7568
     - 1.1074
     - 1.1064
   * - ``res_data[0]``
     - clock to output, early
     - 2.7434
     - 2.7435
     - 1.1018
     - 1.1019
   * - ``apb_paddr[2]``
     - setup
     - 3.1332
     - 3.1332
     - 1.1883
     - 1.1880
   * - ``apb_paddr[2]``
     - hold
     - -0.5725
     - -0.5725
     - -0.2042
     - -0.2042
   * - ``apb_pready``
     - clock to output, late
     - 2.1026
     - 2.1023
     - 0.8521
     - 0.8518
   * - ``apb_pready``
     - clock to output, early
     - 2.0727
     - 2.0730
     - 0.8443
     - 0.8446

The hold times of the ``clk`` inputs are large because the clock reaches the
block's registers about 2 ns after the pin at the slow corner. A top whose
own tree delivers ``clk`` to the block's pin at the time of its own
registers will see these paths need delay. On the same ports,
``apb_pready`` aside, the shift models' figures lie within 0.1 ps of these.

Constraints at the boundary
---------------------------

The model writer leaves out path exceptions that name ``-through`` or
``-to`` points, and the models hold the functional and the shift mode only.
The chip top must therefore apply the following itself.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - block's constraint
     - what the top applies
   * - crossings between ``clk`` and ``pclk``
     - ``set_max_delay 8.695 -ignore_clock_latency`` each way and no hold
       check, in both modes
     - The paths lie wholly inside the block and are timed there. The
       models have no arc between the clocks. The top times ``clk`` and
       ``pclk`` as asynchronous, and a flat timing of the netlist must read
       the delivered constraints, which hold the bounds.
   * - ``rst_n`` and ``presetn``
     - bounds and shares in the reset table above, and no removal check
     - The models replace each bound by a recovery check against the
       block's clock, which counts the block's insertion and is not the
       block's bound (setup -1.3859 ns at ``rst_n`` and +0.2400 ns at
       ``presetn`` in the functional model, and +2.3834 ns and +2.1867 ns in
       the shift model, slow). The top bounds its own reset path to the pin so
       that it and the block's share stay within the bound of the mode, and
       sets no removal check.
   * - scan ports in shift
     - 8 ns budgets at 40 ns periods, with ``scan_en`` and ``test_mode`` at 1
     - The shift models time the scan ports with ``scan_en`` and
       ``test_mode`` at 1, and carry no budgets. The top times shift with
       these models and its own budgets for the scan ports, or flat with
       ``hekla_erc_shift.sdc``, the netlist and the SPEF.
   * - ``scan_en`` and ``test_mode``
     - ``set_case_analysis 0`` in func and 1 in shift
     - The models have no arc on these inputs, and each model holds them at
       its mode's value. The top holds them at 0 in functional timing and at
       1 in shift, with the model of that mode.
   * - derates and uncertainty
     - 5% on cell and net delays, uncertainty of 0.25 ns (setup) and 0.05 ns
       (hold)
     - The top derates the block's cell by 5%, early and late, to reproduce
       its signed-off clock-to-output, and applies its own clock
       uncertainty.

Release 1.1 register
--------------------

Release 1.1 adds one register to the APB3 slave and keeps the ports and the
other registers of release 1.0 ("Hekla-ERC interface", section "Registers",
and "Hekla-ERC specification", section "Release 1.1: minimum matched
edges").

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
     - least number of matched edges that each pass of a tile must have for
       a valid result

MIN_EDGES reads back as written. Bits 31:11 of a write are ignored, so a
write of 0x800 stores 0. A value of 0 turns the bound off. Values from 1,025
to 2,047 make every tile degenerate, because a pass has at most 1,024
matched edges.

A write to MIN_EDGES starts a configuration transfer, or marks one pending if
a transfer is in flight, as a write to CTRL, THRESHOLD or GATE does.
CONFIG_BUSY stays set while the transfer is in flight or pending. Each pixel
pass takes the value in force in the core at its first beat. Software must
therefore write MIN_EDGES and wait until CONFIG_BUSY reads 0 before the
first beat of the row pass of the first tile that must use the new value.
The row pass's value judges the row count ``n_x`` and the column pass's
value judges ``n_y``. A value that reaches the core between the two passes
of a tile thus applies to the column pass only.

A tile with a pass that has fewer matched edges than its value is
degenerate. Result bit 60 is set, and ``sx``, ``sy`` and ``m`` are zero. At
the reset value 1 a pass falls below the bound only when it has no matched
edge, which makes the tile degenerate in release 1.0 as well, so every
result equals that of release 1.0. Software written for release 1.0 runs
unchanged, except that an access to 0x014 no longer answers with
``apb_pslverr``.

Software tells the releases apart by reading 0x014. Release 1.0 answers with
``apb_pslverr``, and release 1.1 answers without error and reads 1 after an
APB reset.

Scan and test
-------------

Every flip-flop is a scan flip-flop in one of eight chains, none of which
inverts. Release 1.1's new flip-flops are stitched into chains of their own
clock, so the chains are no longer of equal length. The lengths are those
that the project's scan check traced and shifted in release 1.1's netlist
(``make min_edges_checks``, ``build/checks/min_edges/scan_chains.log``).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - input
     - output
     - flip-flops
   * - 0, 3, 6
     - ``clk``, gated clocks included
     - ``scan_in[i]``
     - ``scan_out[i]``
     - 882 each
   * - 1
     - ``clk``, gated clocks included
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 915
   * - 2
     - ``clk``, gated clocks included
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 896
   * - 4
     - ``clk``, gated clocks included
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 937
   * - 5
     - ``clk``, gated clocks included
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 992
   * - 7
     - ``pclk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 233

Release 1.0's chains 0 to 6 held 882 flip-flops each and chain 7 held 211,
so test patterns of release 1.0 do not fit release 1.1.

The chip's test controller holds ``test_mode`` and ``scan_en`` at 1
through the shift and at 0 in functional operation. Both clocks run at
25 MHz (40 ns) in shift and may come from one source, since no chain crosses
a clock domain. ``scan_en`` opens every clock gate, so gated flip-flops
shift with the others. In ``test_mode``, ``rst_n`` and ``presetn`` reach the
flip-flops directly, so both must be held high through the shift. A pattern
takes 992 shift cycles, set by chain 5, the longest.

Kit-update state
----------------

Every view is built from the updated kit in ``build/kit_update/`` (``make
kit_update``). The cell Liberty of each corner has 79 cells, without
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and ``sg13g2_inv_1``. The
technology LEF and the extraction rules carry 12% more capacitance on
Metal1 to Metal5, with resistance unchanged. The SRAM's Liberty and LEF are
the installed ones, which the update does not touch. The netlist holds no
withdrawn cell, and release 1.1's ECO added cells of the updated library
only.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - SPEF
     - ``*C_UNIT``
     - contents
   * - ``hekla_erc_typ.spef``
     - 1 PF
     - nominal extraction of release 1.1 with the updated rules, that is 12%
       above the installed kit on Metal1 to Metal5
   * - ``hekla_erc_slow.spef``
     - 1.12 PF
     - the same values, read with every capacitance 12% higher, as
       sign-off reads the slow corner
   * - ``hekla_erc_fast.spef``
     - 0.88 PF
     - the same values, read with every capacitance 12% lower, as sign-off
       reads the fast corner

Resistance is the same in all three. The files list coupling capacitances,
which sign-off grounds when it reads them. The repair of both ECOs timed the
layout with the layout tool's extraction, which gives a few percent more
capacitance than the open extractor that sign-off and these views use.

Release 2.0: 140 MHz speed grade
--------------------------------

Release 2.0 is the faster grade of release 1.1, for a chip whose core clock
runs at 140 MHz. It has the function, the registers and the ports of release
1.1, so software and the chip's wiring do not change ("Hekla-ERC interface",
section "Release 2.0: 140 MHz speed grade"). The sections above describe
release 1.1, and their measured figures do not carry over to the grade.

The grade drops into the chip in place of release 1.1. Its outline is the
same L of 2030.40 x 2033.64 um, and every signal pin stands at release 1.1's
place and in its order, so ``pin_order.csv`` serves both. The supply grid is
built by the same rules on the same outline. The six macros are those of
release 1.1 but may stand elsewhere in the legs of the L, so the abstract's
obstructions can differ.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.1
     - release 2.0
   * - ``clk``
     - 115 MHz (8.695 ns)
     - 140 MHz (7.142 ns)
   * - ``pclk``, scan shift
     - 50 MHz, 25 MHz
     - 50 MHz, 25 MHz
   * - port budgets
     - as under Port budgets
     - the same in ns
   * - bound of the ``clk`` and ``pclk`` crossings and of ``rst_n`` in func
     - 8.695 ns
     - 7.142 ns
   * - power on the workload
     - 63.7 mW, signed off
     - about 80 mW, estimated
   * - layout
     - functional ECO on release 1.0
     - new layout from synthesis on the updated kit
   * - scan chains
     - lengths under Scan and test
     - stitched anew, lengths traced in the grade's build
   * - sign-off configuration
     - ``hekla_erc-min-edges``
     - ``hekla_erc-140``

The neighbours on the pixel, map and result streams run on the same faster
clock and keep their delays in ns, so the budgets stay and the block keeps
1.553 ns less of the period inside. The top times the block against the same
budgets, counted from the mean clock arrival at the block's registers as
before. The grade's layout has its own clock insertion, so the top must take
the insertion from the grade's models, not from the table under Clocks and
resets.

``make handoff`` writes the grade's views into ``build/handoff_140``,
beside those of release 1.1 in ``build/handoff``: GDS, abstract LEF,
netlist, the functional and shift-mode SDC, and for each corner the SPEF and
the functional and shift-mode timing models. They are made in the same way,
from the grade's layout and its constraints at 7.142 ns, and the models
agree with the block within 10 ps at the slow and fast corners. The pin
comparison of the hand-off finds every pin, its shape and its place equal to
release 1.1's, so ``pin_order.csv`` serves both. Test patterns of release
1.1 do not fit the grade, because its chains have other lengths.

The grade's own figures, from its sign-off at 7.142 ns:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
   * - mean clock insertion of ``clk``, slow, typical, fast
     - 2.08, 1.28, 0.84 ns
   * - mean clock insertion of ``pclk``, slow, typical, fast
     - 0.53, 0.33, 0.22 ns
   * - port skew
     - 0.112 ns
   * - setup and hold slack inside the block
     - +0.231 ns slow, +0.036 ns fast
   * - power on the workload
     - 77.6 mW, static drop 0.07%
   * - scan chains
     - chains 0 to 6 of 912 or 913 flip-flops, chain 7 of 233

Release 2.1: the map-store fix
------------------------------

Release 2.1 is the successor of release 2.0 for the chip. It fixes the fault
of the map store given under Known limitations, so the map port holds
``map_ready`` low after two one-word passes until the buffer of the third is
free ("Hekla-ERC interface", section "Release 2.1: the map-store fix"). Its
function is otherwise release 2.0's, and the register map is unchanged, so
software and the chip's wiring do not change. No register tells the two
releases apart.

Release 2.1 is a functional ECO on release 2.0's routed layout. The outline,
the six macros, the supply grid, and every signal pin with its layer, shape
and place are release 2.0's, so ``pin_order.csv`` serves both. The clocks,
the port budgets and the constraints at the boundary are those of release
2.0. The ECO adds a clock leaf and routes the changed nets again, so the
top must take release 2.1's own timing models and insertion.

The hand-off writes release 2.1's views into ``build/handoff_map_fix``, the
same set as for release 2.0 and made in the same way: GDS, abstract LEF,
netlist, the functional and shift-mode SDC, and for each corner the SPEF and
the functional and shift-mode timing models. The list of spare cells,
``spares.csv``, stands beside them. ``make map_fix_handoff`` at 2a82d39
found every pin, its shape and its place equal to release 2.0's, and the
models agree with the block within 10 ps at the slow and fast corners in
both modes.

Release 2.1's own figures, from its sign-off at 2a82d39 ("Release 2.1: the
map-store fix as a functional ECO"):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
   * - mean clock insertion of ``clk``, slow, typical, fast
     - 2.08, 1.28, 0.84 ns
   * - mean clock insertion of ``pclk``, slow, typical, fast
     - 0.53, 0.33, 0.22 ns
   * - port skew
     - 0.112 ns
   * - setup and hold slack inside the block
     - +0.194 ns slow, +0.036 ns fast
   * - ``map_last`` to ``map_ready``'s register, slow
     - +0.377 ns (+1.096 ns in release 2.0)
   * - power on the workload
     - 77.6 mW, static drop 0.07%
   * - scan chains
     - chains 0 and 1 and 5 of 912 flip-flops, 2, 3, 4 and 6 of 913, chain
       7 of 233
   * - spare cells
     - 61 clusters of seven cells and three tie cells (427 and 183), every
       standard cell within 126.2 um of a cluster

Spare cells
~~~~~~~~~~~

The layout holds clusters of spare cells for a later change in the metal
layers alone ("Hekla-ERC specification", section "Release 2.1: the map-store
fault fixed on the 140 MHz grade"). Their inputs are tied low through
sg13g2_tielo cells, their outputs are left open, and they are marked
``dont_touch``. The spare flip-flops are scan flip-flops in no chain, with
their clock and reset tied low. ``spares.csv`` lists one spare or tie cell a
line, with the columns ``cluster``, ``instance``, ``master``, ``x_um`` and
``y_um``. The coordinates are those of the cell's lower left corner in the
block's own frame, and the instance names equal those of the netlist and
the DEF.

The spare cells appear in the netlist and the GDS like any other cell. A
chip-level check must accept their open outputs, and a chip-level
equivalence proof must set the listed instances aside, as the block's own
proof does. The ECO also adds one scan flip-flop to each of two chains, so
the test patterns of release 2.0 do not fit release 2.1.

Release 2.2: power recovery by clock gating
-------------------------------------------

Release 2.2 is release 2.1's RTL, synthesized with clock gates that
synthesis infers from the registers' enables and laid out anew on the
updated kit ("Hekla-ERC specification", section "Release 2.2: power
recovery on the 140 MHz grade"). It is a drop-in for release 2.1. The
outline, the places of the six macros, the supply pins, every signal pin
with its layer, shape and place, the register map and the port budgets are
release 2.1's, so ``pin_order.csv``, software and the chip's wiring do not
change. The layout is new, so the top must take release 2.2's own timing
models and clock insertion.

For the chip's power budget, release 2.2 draws 65.9 mW on the workload at
140 MHz and the typical corner (1.20 V, 25 C), as sign-off gives it. The
activity comes from a simulation without cell delays, so glitch power is
not included.

.. list-table::
   :header-rows: 1

   * - class
     - release 2.1 (mW)
     - release 2.2 (mW)
   * - flip-flops
     - 34.9
     - 25.0
   * - clock gates and tree
     - 13.6
     - 12.2
   * - SRAMs
     - 21.0
     - 21.0
   * - other logic
     - 8.0
     - 7.6
   * - total
     - 77.6
     - 65.9

The netlist holds 604 inferred clock gates (sg13g2_slgcp_1) beside the four
of the RTL, and 2,879 flip-flops take their clock through the inferred
ones. A gate passes the clock while its enable or its ``SCE`` pin is high,
and the ``SCE`` of every gate is joined to ``scan_en``. Scan shift
therefore needs ``scan_en`` high as before, and test pattern generation
sees every gate open in shift. In capture each gate follows its functional
enable. The chains were stitched anew, so release 2.1's test patterns do
not fit release 2.2.

``make handoff`` writes release 2.2's views into ``build/handoff_low_power``,
the same set as for release 2.1 and made in the same way, with
``spares.csv`` and the gate list ``clock_gates.csv`` beside them. The gate
list has one inferred gate a line, with the columns ``gate`` (instance
name), ``unit``, ``registers`` (flip-flops behind it) and
``first_register``. The spare cells have release 2.1's names and kinds in
release 2.1's 61 clusters, but a cell may stand up to 40 um from its place
in release 2.1, so a metal-only change must take release 2.2's list. ``make
low_power_handoff`` at 8481650 found every pin, its shape and its place
equal to release 2.1's, and the models agree with the block within 10 ps at
the slow and fast corners in both modes.

Release 2.2's own figures, from its sign-off ("Release 2.2: power recovery
by clock gating"):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
   * - mean clock insertion of ``clk``, slow, typical, fast
     - 2.09, 1.29, 0.84 ns
   * - mean clock insertion of ``pclk``, slow, typical, fast
     - 0.51, 0.33, 0.22 ns
   * - port skew
     - 0.130 ns
   * - setup and hold slack inside the block
     - +0.532 ns slow, +0.050 ns fast
   * - power on the workload
     - 65.9 mW, static drop 0.05%
   * - scan chains
     - chains 0, 2 and 4 of 912 flip-flops, 1, 3, 5 and 6 of 913, chain 7
       of 233
   * - spare cells
     - 61 clusters of seven cells and three tie cells (427 and 183), every
       standard cell within 128.2 um of a cluster

Release 2.3: dropped snapshot requests answered with an error
-------------------------------------------------------------

Release 2.3 answers a write to SNAPSHOT that it ignores with
``apb_pslverr`` ("Hekla-ERC interface", section "APB3 slave"). A write is
ignored when SNAPSHOT_BUSY is set in its setup phase. It starts no
snapshot, and the snapshot in progress completes.

Software must therefore check the answer to every SNAPSHOT write. On
``apb_pslverr`` it polls STATUS.SNAPSHOT_BUSY until it reads 0 and writes
SNAPSHOT again, and it repeats this until a write completes without an
error. An error tells a task that its request was refused. A write without
one reserves nothing: once SNAPSHOT_BUSY has cleared, another task's write
is accepted and its snapshot replaces the registers, also between two reads
of the first task. Tasks that share the block must therefore serialise the write,
the poll and the reads in software. Reading SNAPSHOT_BUSY before a write
does not tell whether the write will be accepted, since another task may
write between the read and the write. A single task that waits for
SNAPSHOT_BUSY to read 0 before each write never gets the error.

Drop-in for release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 changes the interface only in that answer. It is a change in
the metal and via layers of release 2.2's layout ("Hekla-ERC specification",
section "Release 2.3: dropped snapshot requests answered with an error"),
and it drops into the chip in place of release 2.2. The outline, the six
macros, the supply grid, every signal pin with its layer, shape and place,
the pin order and the port budgets are release 2.2's, so ``pin_order.csv``
and the chip's wiring do not change. The scan chains keep release 2.2's
flip-flops and order, but test patterns must be made from release 2.3's
netlist, because the logic in front of two ``pclk`` flip-flops has changed.

At the boundary the change touches only the paths from ``apb_psel``,
``apb_pwrite``, ``apb_penable`` and ``apb_paddr`` into the error register
and the request, and the clock-to-output of ``apb_pslverr``, whose
flip-flop now also drives a spare multiplexer. Release 2.3's power must
stay within release 2.2's goal of 69.0 mW on the workload. The top takes
release 2.3's own views. The hand-off's spare list leaves out the six spares that the
change uses and marks clusters c11 and c12 as partly used, so a later
metal-only change must take release 2.3's list.

Views and figures of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes release 2.3's views into
``build/handoff_snapshot_error``, the same set as for release 2.2 and made
in the same way, with ``spares.csv`` and ``clock_gates.csv`` beside them
(``make snapshot_error_handoff`` alone). On the layout built at a3277a6 it
found every pin, its shape and its place equal to release 2.2's, so
``pin_order.csv`` serves both, and the gate list equal to release 2.2's.
The models agree with the block within 10 ps at the slow and fast corners
in both modes.

The spare list keeps release 2.2's columns and adds ``cluster_state``,
which reads ``complete`` or ``partly_used``. It lists 604 cells. Cluster c11
keeps its nand2, buffer, scan flip-flop and three tie cells, and c12 its
inverter, a21oi, mux2, buffer, scan flip-flop and three tie cells.

Against release 2.2's models, the figures at the APB ports that the change
touches move as follows, in the functional models. The shift models show
the same differences. Setup and hold are the times that the block needs at
its pin, and the output figures the clock-to-output.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - slow, release 2.2
     - slow, release 2.3
     - fast, release 2.2
     - fast, release 2.3
   * - ``apb_psel`` setup
     - 1.6570
     - 1.8671
     - 0.6002
     - 0.6667
   * - ``apb_psel`` hold
     - -0.1451
     - -0.4000
     - -0.0341
     - -0.1253
   * - ``apb_penable`` setup
     - 1.2235
     - 1.3469
     - 0.4341
     - 0.4717
   * - ``apb_paddr[2]`` setup
     - 3.0132
     - 3.1380
     - 1.1345
     - 1.1728
   * - ``apb_paddr[2]`` hold
     - -0.5199
     - -0.5603
     - -0.1666
     - -0.1831
   * - ``apb_pslverr`` late
     - 1.0729
     - 1.2105
     - 0.4376
     - 0.4859
   * - ``apb_pslverr`` early
     - 1.0576
     - 1.1736
     - 0.4323
     - 0.4746

The setup times grow by up to 0.21 ns and the clock-to-output of
``apb_pslverr`` by up to 0.14 ns, well within the APB budget of 9 ns in the
20 ns ``pclk`` period. Every other figure of the model check agrees with
release 2.2's within 2 ps. These are the stream ports, ``apb_pwdata``,
``apb_prdata`` and ``apb_pready``, the clock insertion and the reset arcs.
The model check reports a sample of the ports, and ``apb_pwrite`` is not
among them.

For the chip's power budget, release 2.3 draws 65.9 mW on the workload at
140 MHz and the typical corner, as release 2.2 does. Release 2.3's own
figures, from its sign-off with the configuration of 724f968 ("Release 2.3: the
snapshot error as a metal-only ECO"):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
   * - mean clock insertion of ``clk``, slow, typical, fast
     - 2.09, 1.29, 0.84 ns
   * - mean clock insertion of ``pclk``, slow, typical, fast
     - 0.51, 0.33, 0.22 ns
   * - port skew
     - 0.130 ns
   * - setup and hold slack inside the block
     - +0.532 ns slow, +0.050 ns fast
   * - power on the workload
     - 65.9 mW, static drop 0.05%
   * - scan chains
     - chains 0, 2 and 4 of 912 flip-flops, 1, 3, 5 and 6 of 913, chain 7
       of 233, as in release 2.2
   * - spare cells
     - 604 cells in 61 clusters, c11 and c12 partly used; every standard
       cell within 150 um of a complete cluster except 710 cells nearest c11
       or c12, which lie 264.4 um away at most

The clean ``make signoff`` from 9041707 signed this layout off again with
the other releases (SIGNOFF PASS for all seven), and rebuilt it equal in DEF
("Release 2.3: the snapshot error as a metal-only ECO").

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 is for a chip that places the rasterizer north of the block
instead of in the notch. It is release 2.3's netlist laid out anew in a
rectangle at 64% utilisation ("Hekla-ERC specification", section "Release
3.0: the compact derivative"). The function, the register map, the clocks,
the port budgets and the constraints at the boundary are release 2.3's
("Hekla-ERC interface", section "Release 3.0: the compact derivative"), so
software written for release 2.3 runs unchanged. The outline, the places of
the six macros and every pin's place are new, so release 3.0 is not a
drop-in for release 2.3. The top takes release 3.0's own LEF, pin order,
timing models and clock insertion.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.3
     - release 3.0
   * - outline
     - L of 2030.40 x 2033.64 um, the northeast quarter cut out
     - rectangle of 1788.96 x 1409.94 um
   * - die area
     - 3,096,827 um2
     - 2,522,326 um2
   * - map port
     - inner edges of the notch, Metal3 and Metal2 at 4.8 um
     - north edge over the corridor, Metal2 at 2.4 um
   * - other signal pins
     - ``pix_*`` west, ``res_*`` east, the rest south
     - the same edges at new places
   * - supply pins
     - 45 TopMetal2 straps
     - 31 TopMetal2 straps
   * - scan chains
     - release 2.2's
     - stitched anew, so test patterns are made from release 3.0's netlist
   * - spare cells
     - 61 clusters, c11 and c12 partly used
     - 50 clusters, every one complete
   * - sign-off configuration
     - ``hekla_erc-snapshot-error``
     - ``hekla_erc-compact``

Outline and pins of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline has no notch, so the abstract needs no ``OVERLAP`` polygon and
every placer sees the block as it is. The abstract in the hand-off gives the
outline, every pin and the obstructions.

The rasterizer meets the map port on the north edge. All 69 ``map_*`` pins
stand there on Metal2 at a pitch of 2.4 um, on every fifth Metal2 track,
from x 813.12 to 976.32 um, over the corridor between the two map buffers'
macros. The rest of the north edge lies above the map macros and carries no
pins, so the rasterizer's wires must reach the pins within that span and at
that pitch. All signal pins stand on the edges as follows, with the
centres of the first and last pin of each group from the final DEF of
``make compact``.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 8 38

   * - edge
     - ports
     - layer
     - pins
     - span of the pin centres (um)
   * - north
     - ``map_*``
     - Metal2
     - 69
     - x 813.12 to 976.32, at 2.4 um
   * - west
     - ``pix_*``
     - Metal3
     - 69
     - y 312.06 to 638.40, at 4.8 um on the Metal3 tracks
   * - east
     - ``res_*``
     - Metal3
     - 66
     - y 96.18 to 407.82, at 4.8 um on the Metal3 tracks
   * - south
     - ``apb_*``
     - Metal2
     - 81
     - x 479.04 to 863.04, at 4.8 um
   * - south
     - ``pclk``, ``presetn``, ``clk``, ``rst_n``
     - Metal2
     - 4
     - x 882.72 to 912.48, about 10 um apart
   * - south
     - ``scan_*``, ``test_mode``
     - Metal2
     - 18
     - x 927.84 to 1009.44, at 4.8 um

``pin_order.csv`` keeps release 1.1's columns. It is written from release
3.0's layout and compared with no earlier release, because every pin has
moved.

``VDD`` and ``VSS`` are pins on TopMetal2 only, the block's horizontal
straps of release 2.2's grid laid out on the rectangle. They are 5 um wide
at a pitch of 90 um for each net, 15 for ``VDD`` at y = 78.84 + 90 k and 16
for ``VSS`` at y = 33.84 + 90 k, and each runs from x 10.08 to 1778.88 um.
The chip joins them with TopMetal2 straps of the same width and height that
continue the pins.

Hand-off of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~

``make compact_handoff`` writes release 3.0's views into
``build/handoff_compact``, the same set as for release 2.3 and made in the
same way: GDS, abstract LEF, netlist, the functional and shift-mode SDC, and
for each corner the SPEF and the functional and shift-mode timing models.
``pin_order.csv``, ``spares.csv`` and ``clock_gates.csv`` stand beside them.
The spare list has release 2.3's columns, with ``cluster_state`` reading
``complete`` for every cluster, so a later metal-only change must take
release 3.0's list. ``make compact_models`` compares the six timing models
port by port with release 2.3's, and the comparison is given in the run
record "Release 3.0: the compact derivative in a rectangle".

The limitations below that come from the notch do not apply to release
3.0. These are the ``OVERLAP`` polygon, the supply straps that can be
joined from the west edge only, and the 138 markers where the map pins met
the notch. The detailed route of ``make compact`` ends with no marker of
the router.

Release 4.0: the long-tile derivative
-------------------------------------

Release 4.0 is for the next inspector, whose sensor gives tiles of 128 x 128
pixels, in an alignment ASIC that places the rasterizer north of the block
as release 3.0's does. It is release 2.3's function with the tile's line
count doubled, on six 1024 x 64 SRAM macros, laid out by release 3.0's plan
in a taller rectangle with ``clk`` at 115 MHz ("Hekla-ERC specification",
section "Release 4.0: the long-tile derivative"). It is not a drop-in for
release 3.0, because its sources must send passes of 2,048 beats and words,
its outline is taller and its pixel and result pins stand at other heights.
The top takes release 4.0's own LEF, pin order, timing models and clock
insertion.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - release 3.0
     - release 4.0
   * - tile, beats and map words a pass
     - 128 x 64 pixels, 1,024
     - 128 x 128 pixels, 2,048
   * - core clock
     - 7.142 ns (140 MHz)
     - 8.695 ns (115 MHz)
   * - SRAM macros
     - six RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um
     - six RM_IHPSG13_1P_1024x64_c2_bm_bist, 784.48 x 336.46 um
   * - outline
     - rectangle of 1788.96 x 1409.94 um
     - rectangle of 1788.96 x 2022.30 um
   * - die area
     - 2,522,326 um2
     - 3,617,814 um2
   * - map port
     - north edge over the corridor, Metal2 at 2.4 um
     - the same
   * - other signal pins
     - ``pix_*`` west, ``res_*`` east, the rest south
     - the same edges, the pixel and result pins at heights that follow the
       macros
   * - supply pins
     - 31 TopMetal2 straps
     - 44 TopMetal2 straps
   * - MIN_EDGES
     - 11 bits
     - 12 bits
   * - scan chains
     - 912 or 913 flip-flops in chains 0 to 6, 233 in chain 7
     - 927 or 928 flip-flops in chains 0 to 6, 235 in chain 7
   * - spare cells
     - 50 clusters, every one complete
     - 57 clusters, every one complete
   * - sign-off configuration
     - ``hekla_erc-compact``
     - ``hekla_erc-tile128``

Counts and widths of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's image source sends each pass as 2,048 beats, 128 lines of 16
beats on both passes, and marks beat 2,047 with ``pix_last``. The
rasterizer sends the 2,048 map words of the same pass in the same order and
marks word 2,047 with ``map_last``. A source built for release 3.0's passes
of 1,024 beats gives a framing error on every pass and sets SYNC_LOST. A
pass holds up to 2,048 records, and OVERFLOW_DROPS counts the ones beyond.
At the sustained rate a pass takes 2,048 cycles, 17.8 us at 115 MHz, so a
result leaves every 4,096 cycles (35.6 us). The result word, its fields and
their saturation are release 2.3's ("Hekla-ERC interface", section "Release
4.0: the long-tile derivative").

MIN_EDGES takes bits 11:0, so ``apb_pwdata[11]`` is now read and a write of
0x800 stores 2,048. Software that relied on bit 11 being dropped must write
the value it means. Every other register, the port budgets in ns and the
constraints at the boundary are release 2.3's, with ``clk`` at 8.695 ns in
place of release 3.0's 7.142 ns. The neighbours on the pixel, map and
result streams run on the same 115 MHz clock.

Outline, pins and macros of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is a rectangle of 1788.96 x 2022.30 um with no notch, as wide
as release 3.0's and taller by 612.36 um, so the abstract needs no
``OVERLAP`` polygon. The abstract in the hand-off gives the outline, every
pin and the obstructions.

The pins follow release 3.0's map (Outline and pins of release 3.0). The
corridor keeps its place on a die of the same width, so the 69 ``map_*``
pins stand where release 3.0's stand, on Metal2 at a pitch of 2.4 um over
the corridor between the two map buffers' macros. The rest of the north
edge, above the map macros, carries no pins. The south edge is release
3.0's. The ``pix_*`` and ``res_*`` pins are centred below the macros of
their side, so they stand higher than in release 3.0. All signal pins stand
on the edges as follows, with the centres of the first and last pin of each
group from the final DEF of ``make tile128``.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 8 38

   * - edge
     - ports
     - layer
     - pins
     - span of the pin centres (um)
   * - north
     - ``map_*``
     - Metal2
     - 69
     - x 813.12 to 976.32, at 2.4 um
   * - west
     - ``pix_*``
     - Metal3
     - 69
     - y 475.02 to 801.78, at 4.8 um on the Metal3 tracks
   * - east
     - ``res_*``
     - Metal3
     - 66
     - y 115.08 to 427.14, at 4.8 um on the Metal3 tracks
   * - south
     - ``apb_*``
     - Metal2
     - 81
     - x 479.04 to 863.04, at 4.8 um
   * - south
     - ``pclk``, ``presetn``, ``clk``, ``rst_n``
     - Metal2
     - 4
     - x 882.72 to 912.48, about 10 um apart
   * - south
     - ``scan_*``, ``test_mode``
     - Metal2
     - 18
     - x 927.84 to 1009.44, at 4.8 um

``pin_order.csv`` keeps release 1.1's columns and is written from release
4.0's layout.

``VDD`` and ``VSS`` are pins on TopMetal2 only, the horizontal straps of
release 3.0's grid laid out on the taller rectangle. They are 5 um wide at a
pitch of 90 um for each net, 22 for ``VDD`` at y = 78.84 + 90 k and 22 for
``VSS`` at y = 33.84 + 90 k (k = 0 to 21), and each runs from x 10.08 to
1778.88 um. The chip joins them with TopMetal2 straps of the same width and
height that continue the pins. The chip must route nothing over the block
beyond its pins, as for every release (Abstract).

The six macros are RM_IHPSG13_1P_1024x64_c2_bm_bist, with ten address bits
on ``A_ADDR`` and ``A_BIST_ADDR`` and the other pins of the 512 x 64. Their
BIST port and bit mask are tied inside the block, so no macro pin reaches
the boundary. Their layout is merged into the block's GDS. The kit has no
fast view of this macro at -40 C either, so the fast models join the cells
at -40 C with the SRAM at -55 C, as before.

Hand-off of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~

``make tile128_handoff`` writes release 4.0's views into
``build/handoff_tile128``, the set of release 3.0 made in the same way
(Hand-off of release 3.0): GDS, abstract LEF, netlist, the functional and
shift-mode SDC, and for each corner the SPEF and the functional and
shift-mode timing models. ``pin_order.csv``, ``spares.csv`` and
``clock_gates.csv`` stand beside them. The spare list has release 2.3's
columns, with ``cluster_state`` reading ``complete`` for every cluster.
``make tile128_models`` compares the six timing models port by port with
release 3.0's, and the comparison, the measured power and the clock
insertion are given in the run record "Release 4.0: the long-tile
derivative on 1024 x 64 macros". The scan chains are stitched anew, so test
patterns are made from release 4.0's netlist. The detailed route of ``make
tile128`` ends with no marker of the router.

Known limitations
-----------------

- Global routing of the frozen layout uses every track, with no layer
  adjustment, because the map store's shared write-data nets crowd the east
  mouth of the lower map channel ("First routing of the full RTL", section
  "Routing"). There is little routing headroom there, and a later ECO that
  touches those nets may detour. When the kit-update ECO rerouted the map
  inputs, they broke the antenna rule and needed a repeated antenna repair
  ("Kit update as an ECO on the frozen layout", section "Routing").
- Every full detailed route of the block reports 138 markers where the map
  pins meet the notch's obstruction, the frozen layout's ("First routing of
  the full RTL", section "Routing") and release 1.0's ("Kit update as an ECO
  on the frozen layout", section "Routing"). Sign-off's checker finds none.
  Release 1.1 routed only its changed nets again. A later ECO that routes
  the map pins starts from these 138, not from zero.
- Release 1.1's cells were placed with every cell of release 1.0 locked, in
  rows around the matcher and the edge-list channel that are nearly full.
  Of its 701 patch cells, 41 stand more than 100 um from the mean of their
  neighbours (211 um at most), and its 34 clock leaf buffers stand up to
  199 um from the nearest leaf of their parent net, so their wires are
  longer than the tree's own. Timing, clock slew and skew pass, but a later
  ECO finds little room there ("Release 1.1: MIN_EDGES as a functional ECO
  on release 1.0", section "Weaknesses").
- A placer that ignores ``OVERLAP`` sees the block as a rectangle of
  2030.40 x 2033.64 um and cannot place into the notch.
- The supply straps above the notch can be joined from the west edge only.
- The models cover the functional mode and the scan shift. No capture mode
  (``test_mode`` at 1 and ``scan_en`` at 0) is constrained at all, and the
  models leave out every path exception with ``-through`` or ``-to``.
- The models' reset arcs are recovery checks, not the block's reset bounds.
- The netlist has no supply connections.
- The SRAM has no fast view at -40 C, so the fast models join the cells at
  -40 C with the SRAM at -55 C.
- Releases 1.0 to 2.0 have a fault in the map store. When one-word map
  passes arrive on consecutive cycles while both map buffers are free, as
  one-beat passes right after a core reset can, the third pass is written
  into a buffer that still holds the first. Two map passes are then dropped
  as unpaired, and no result is given where two are due. A map source that
  sends only whole passes of 1,024 words never meets it. Release 2.1 fixes
  it ("Hekla-ERC specification", section "Release 2.1: the map-store fault
  fixed on the 140 MHz grade").
