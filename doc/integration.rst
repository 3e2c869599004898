Hekla-ERC integration
=====================

The block ``hekla_erc`` is a flat, routed hard macro on IHP SG13G2 with six
512 x 64 SRAMs. Its outline is 2030.40 x 2033.64 um with the northeast
quarter cut out, so the notch starts at (1015.20, 1016.82) um and the block
is L-shaped. Release 1.0 is the layout of the kit-update ECO, which was
taken on the signed-off frozen layout, and every view of the release is made
with the updated kit. The function and the ports are described in
"Hekla-ERC interface", and the kit update and the ECO in "Hekla-ERC
specification", section "Kit update". The ECO is recorded in "Kit update
as an ECO on the frozen layout", and the sign-off of both layouts in
"Release sign-off".

Unless a section names another run, figures in this manual come from
``make handoff`` with ``THREADS=4`` at commit b547073, on the ECO layout of
the release build ("Release sign-off"). The comparison of
the models with the block is in ``build/handoff_work/model_check_slow.rpt``
and ``build/handoff_work/model_check_fast.rpt``.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``hekla_erc.gds``
     - layout of the ECO with the cells and SRAMs merged in, as ``make
       kit_eco`` streams it
   * - ``hekla_erc.lef``
     - abstract of the block: outline, signal pins, supply pins and
       obstructions
   * - ``hekla_erc.v``
     - netlist of the ECO, with fill, tie, antenna and clock tree cells and
       no supply connections
   * - ``hekla_erc_func.sdc``, ``hekla_erc_shift.sdc``
     - constraints of each mode as the timer holds them, without driving
       cells
   * - ``hekla_erc_slow.spef``, ``hekla_erc_typ.spef``,
       ``hekla_erc_fast.spef``
     - parasitics of the block's nets at the RC that sign-off reads for each
       corner
   * - ``hekla_erc_slow.lib``
     - timing model at 1.08 V, 125 C
   * - ``hekla_erc_typ.lib``
     - timing model at 1.20 V, 25 C
   * - ``hekla_erc_fast.lib``
     - timing model at 1.32 V, -40 C (SRAM at -55 C)
   * - ``pin_order.csv``
     - pin order along each edge of the die

The target depends on the ECO's outputs, so ``make kit_eco`` runs first
whenever its inputs have changed. The frozen layout in ``build/final/`` is
only read, to compare the pins with, and ``make handoff`` never rebuilds it.
The steps are:

1. The functional and shift constraints are copied to
   ``build/handoff_work/`` without their ``set_driving_cell`` lines, because
   the chip top brings its own drivers.
2. OpenROAD extracts the ECO's DEF once, as sign-off does, with the updated
   technology LEF, the updated extraction rules and the via resistances of
   the LEF. This nominal extraction is the typical SPEF. The slow and fast
   SPEF are copies of it with the capacitance unit scaled.
3. One layout session for each corner loads that corner's Liberty only,
   reads the ECO database, the corner's SPEF, the functional constraints
   and the SPEF again, and writes the timing model. The slow session also
   writes the netlist, the abstract and the functional constraints, and a
   second slow session writes the shift constraints.
4. ``scripts/pin_order.py`` writes the pin order of the ECO and compares
   every signal pin, its layer, its shape and its place with the frozen
   layout. The target fails if any pin differs.
5. ``scripts/model_check.tcl`` compares the slow and fast models with the
   block's own timing and fails if any figure differs by more than 10 ps.

The sessions must not be merged. With several corners loaded in one session
the fast model takes the slow delays. The constraints must be read after the
parasitics, because they measure the port budgets from the registers' mean
clock arrival, and the parasitics must be read again after the constraints,
because a ``set_load`` is timed correctly only once the SPEF is read after
it.

The written constraints need neither the project's files nor its sign-off
helper. Each budget names the register that serves as its reference
(``u_edge_list.addr[0]$_DFF_P_/CLK`` for ``clk`` and
``u_apb_regs.counts[41]$_DFFE_PP0P_/CLK`` for ``pclk``).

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
horizontal ones. The ECO moved no pin, so the file equals the frozen
layout's and its copy in ``doc/pin_order.csv``. It is generated by
``scripts/pin_order.py`` and must not be edited by hand.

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
     - 74.7%
   * - Metal3
     - 73.8%
   * - Metal4
     - 64.9%
   * - Metal5
     - 27.2%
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

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other. The insertion delays
below are those of the released layout. The mean arrival is taken at the
registers, and the model's least and most arrival cover every sink of the
clock, the SRAMs' early branch included ("Hekla-ERC specification", section
"Clock tree").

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
     - 2.0778 ns
     - 1.3068, 2.4799 ns
     - 0.8362 ns
     - 0.5320, 1.0359 ns
   * - ``pclk``
     - 20 ns
     - 40 ns
     - 0.3326 ns
     - 0.3014, 0.3400 ns
     - 0.1602 ns
     - 0.1456, 0.1655 ns

The port budgets count from the mean arrival, not from the clock pin, so the
top must allow for about 2.1 ns of ``clk`` insertion inside the block at the
slow corner when it balances its own tree. The models hold the insertion as
clock tree paths, and must be timed with propagated clocks. With ideal
clocks the clock-to-output arcs lose it.

Each reset is asserted asynchronously and released through a two-stage
synchroniser of its own clock. In ``test_mode`` the synchronisers are
bypassed and each reset reaches the clear pins of its domain directly.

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
     - 0.5179 ns
     - 0.2073 ns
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
the clear pin of the synchroniser plus its recovery time.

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

Each model is one Liberty cell of the functional mode, written with the clock
tree propagated and the SPEF of its corner, from the functional constraints
without driving cells. The input slews of the model are therefore those of
the top's own drivers. The models hold:

- setup and hold checks from each input to the clock pin, with the block's
  derates and without clock uncertainty, which the top applies itself
- clock-to-output arcs, insertion included, without derates, so that the
  top's derates apply to them as to any cell delay
- output tables indexed by the whole load, the model pin's own capacitance
  included, which the timer adds by itself
- the clock tree paths and the minimum period and pulse width of each clock

``scripts/model_check.tcl`` times the block in one session with the same
Liberty, SPEF and constraints as the model, and reads the model's tables at
zero input slew and at the constraints' load. It compares setup and hold
with the block as constrained, and clock-to-output with the block timed
without derates. A few ports of each interface are compared, 42 figures a
corner. The largest difference is 2.4 ps at the slow corner (late
clock-to-output of ``apb_pready``) and 1.2 ps at the fast corner (late
clock-to-output of ``pix_ready``), which is the error of reading a table
between its load points. A part of the table, in ns:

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
     - -1.0809
     - -1.0809
     - -0.4404
     - -0.4404
   * - ``pix_data[0]``
     - hold
     - 1.5658
     - 1.5658
     - 0.6075
     - 0.6075
   * - ``pix_ready``
     - clock to output, late
     - 2.9707
     - 2.9698
     - 1.1748
     - 1.1736
   * - ``pix_ready``
     - clock to output, early
     - 2.9294
     - 2.9298
     - 1.1581
     - 1.1584
   * - ``map_data[63]``
     - setup
     - -1.1444
     - -1.1444
     - -0.4427
     - -0.4427
   * - ``map_data[63]``
     - hold
     - 1.5266
     - 1.5266
     - 0.5927
     - 0.5927
   * - ``map_ready``
     - clock to output, late
     - 3.0711
     - 3.0705
     - 1.2018
     - 1.2007
   * - ``map_ready``
     - clock to output, early
     - 2.9975
     - 2.9979
     - 1.1764
     - 1.1767
   * - ``res_ready``
     - setup
     - -0.3135
     - -0.3135
     - -0.1191
     - -0.1191
   * - ``res_ready``
     - hold
     - 1.6168
     - 1.6168
     - 0.6385
     - 0.6385
   * - ``res_data[0]``
     - clock to output, late
     - 2.7505
     - 2.7490
     - 1.1048
     - 1.1037
   * - ``res_data[0]``
     - clock to output, early
     - 2.7356
     - 2.7357
     - 1.0991
     - 1.0993
   * - ``apb_paddr[2]``
     - setup
     - 3.0002
     - 3.0002
     - 1.1356
     - 1.1353
   * - ``apb_paddr[2]``
     - hold
     - -0.5848
     - -0.5848
     - -0.2071
     - -0.2071
   * - ``apb_pready``
     - clock to output, late
     - 2.1026
     - 2.1002
     - 0.8511
     - 0.8508
   * - ``apb_pready``
     - clock to output, early
     - 2.0709
     - 2.0712
     - 0.8435
     - 0.8437

The hold times of the ``clk`` inputs are large because the clock reaches the
block's registers about 2 ns after the pin at the slow corner. A top whose
own tree delivers ``clk`` to the block's pin at the time of its own
registers will see these paths need delay.

Constraints at the boundary
---------------------------

The model writer leaves out path exceptions that name ``-through`` or
``-to`` points, and the models hold the functional mode only. The chip top
must therefore apply the following itself.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - block's constraint
     - what the top applies
   * - crossings between ``clk`` and ``pclk``
     - ``set_max_delay 8.695 -ignore_clock_latency`` each way and no hold
       check, in both modes
     - The paths lie wholly inside the block and were signed off there. The
       models have no arc between the clocks. The top times ``clk`` and
       ``pclk`` as asynchronous, and a flat timing of the netlist must read
       the delivered constraints, which hold the bounds.
   * - ``rst_n`` and ``presetn``
     - bounds and shares in the reset table above, and no removal check
     - The models replace each bound by a recovery check against the
       block's clock, which counts the block's insertion and is not the
       block's bound (setup -1.3823 ns at ``rst_n`` and +0.2402 ns at
       ``presetn``, slow). The top bounds its own reset path to the pin so
       that it and the block's share stay within the bound of the mode, and
       sets no removal check.
   * - scan ports in shift
     - 8 ns budgets at 40 ns periods, with ``scan_en`` and ``test_mode`` at 1
     - The models time the scan ports in functional mode only, with
       ``scan_en`` at 0. The top times shift with its own budgets for the
       scan ports, or flat with ``hekla_erc_shift.sdc``, the netlist and the
       SPEF.
   * - ``scan_en`` and ``test_mode``
     - ``set_case_analysis 0`` in func and 1 in shift
     - The models have no arc on these inputs. The top holds them at 0 in
       functional timing.
   * - derates and uncertainty
     - 5% on cell and net delays, uncertainty of 0.25 ns (setup) and 0.05 ns
       (hold)
     - The top derates the block's cell by 5%, early and late, to reproduce
       its signed-off clock-to-output, and applies its own clock
       uncertainty.

Scan and test
-------------

Every flip-flop is a scan flip-flop in one of eight chains, none of which
inverts. The lengths are those that the project's scan check traced and
shifted in the ECO netlist (``make eco_checks``,
``build/checks/eco/scan_chains.log``).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - input
     - output
     - flip-flops
   * - 0 to 6
     - ``clk``, gated clocks included
     - ``scan_in[i]``
     - ``scan_out[i]``
     - 882 each
   * - 7
     - ``pclk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 211

The chip's test controller holds ``test_mode`` and ``scan_en`` at 1
through the shift and at 0 in functional operation. Both clocks run at
25 MHz (40 ns) in shift and may come from one source, since no chain crosses
a clock domain. ``scan_en`` opens every clock gate, so gated flip-flops
shift with the others. In ``test_mode``, ``rst_n`` and ``presetn`` reach the
flip-flops directly, so both must be held high through the shift. A pattern
takes 882 shift cycles, set by chains 0 to 6.

Kit-update state
----------------

Every view is built from the updated kit in ``build/kit_update/`` (``make
kit_update``). The cell Liberty of each corner has 79 cells, without
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and ``sg13g2_inv_1``. The
technology LEF and the extraction rules carry 12% more capacitance on
Metal1 to Metal5, with resistance unchanged. The SRAM's Liberty and LEF are
the installed ones, which the update does not touch. The netlist holds no
withdrawn cell.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - SPEF
     - ``*C_UNIT``
     - contents
   * - ``hekla_erc_typ.spef``
     - 1 PF
     - nominal extraction of the ECO with the updated rules, that is 12%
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
which sign-off grounds when it reads them. The ECO's own repair timed the
layout with the layout tool's extraction, which gives a few percent more
capacitance than the open extractor that sign-off and these views use.

Known limitations
-----------------

- Global routing of the frozen layout uses every track, with no layer
  adjustment, because the map store's shared write-data nets crowd the east
  mouth of the lower map channel ("First routing of the full RTL", section
  "Routing"). There is little routing headroom there, and a later ECO that
  touches those nets may detour. When the kit-update ECO rerouted the map
  inputs, they broke the antenna rule and needed a repeated antenna repair
  ("Kit update as an ECO on the frozen layout", section "Routing").
- Every detailed route of the block reports 138 markers where the map pins
  meet the notch's obstruction, the frozen layout's ("First routing of the
  full RTL", section "Routing") and the ECO's ("Kit update as an ECO on the
  frozen layout", section "Routing").
  Sign-off's checker finds none. A later ECO starts from these 138, not
  from zero.
- A placer that ignores ``OVERLAP`` sees the block as a rectangle of
  2030.40 x 2033.64 um and cannot place into the notch.
- The supply straps above the notch can be joined from the west edge only.
- The models cover the functional mode only. At the top, shift can be timed
  only flat, with its constraints on the netlist and the SPEF, and no
  capture mode (``test_mode`` at 1 and ``scan_en`` at 0) is constrained at
  all.
- The models' reset arcs are recovery checks, not the block's reset bounds.
- The netlist has no supply connections.
- The SRAM has no fast view at -40 C, so the fast model joins the cells at
  -40 C with the SRAM at -55 C.
