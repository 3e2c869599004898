First placement of the full RTL
===============================

This run took the complete RTL through synthesis, floorplan, scan
replacement and stitching, power grid and placement, with the flow's own
settings (placement density 0.62, timing-driven global placement,
``repair_design``). Timing is at the slow corner with scan flip-flops, clock
gates, 5% derates, 0.25 ns setup uncertainty, ideal clocks and wires
estimated from the placement. The RTL changed between the first placement
(revision A) and the second (revision B), and the flow was run again without
changes of its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - cells after synthesis (all)
     - 35,731
     - 37,923
   * - logic cells after synthesis, without buffers and ties
     - 33,560
     - 35,327
   * - flip-flops
     - 6,359
     - 6,813
   * - die
     - 2040.96 x 2041.20 um
     - 2067.84 x 2071.44 um
   * - utilisation at floorplan, after placement
     - 52.0%, 52.9%
     - 51.9%, 52.9%
   * - cells after placement
     - not recorded
     - 42,926
   * - worst setup slack, ``clk``
     - +0.976 ns
     - +0.862 ns
   * - worst setup slack, ``pclk``
     - +6.269 ns
     - not recorded
   * - worst hold slack (ideal clocks)
     - -0.70 ns
     - -0.70 ns
   * - equivalence, RTL to synthesis
     - no proof (see below)
     - proved
   * - equivalence, synthesis to placement
     - proved (1.2 s)
     - proved

The flow stages took 11 to 14 s for synthesis, 3 s for scan, 11 s for
placement and under 1 s each for floorplan and power grid, on 6 threads.
``check_routability`` on revision B expects the design to route, with the
tightest area at the west core edge beside the map macros.

Worst paths
-----------

Setup is met on both revisions. The worst ``clk`` paths of revision B by
unit are:

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack
   * - ``g_lane[0]`` (fitter divider)
     - +0.862 ns
   * - ``u_matcher``
     - +0.877 ns
   * - ``g_lane[1]`` to ``g_lane[3]``
     - +0.98 to +1.02 ns
   * - ``u_accumulator``
     - +1.184 ns
   * - ``u_map_store`` (read capture)
     - +1.236 ns
   * - ``u_edge_list`` (read capture)
     - +1.290 ns

The worst path runs inside one divider stage::

    g_lane[0].u_fitter_lane.u_divider.remainder_1[0]$_DFF_P_/Q
      -> 26 gates (xnor2, a22oi, a21o chain, nand2, o21ai)
    g_lane[0].u_fitter_lane.u_divider.remainder_2[2]$_DFF_P_/D
    data arrival 7.228 ns, required 8.090 ns, slack 0.862 ns

Its delay is logic, the subtract and select of one restoring stage, with
short wires, so placement has no lever on it. The SRAM read paths
(``A_DOUT`` to capture) keep 1.24 ns before the early SRAM clock is built,
and the macro address inputs 7.1 ns.

The hold misses are all on ``A_DIN`` of the edge-list macros (-0.70 ns at
``u_edge_list.din[120]``). This is the case that the early SRAM clock branch
is planned for. It is left to the clock tree stage, since hold repair on
ideal clocks would add buffers that the early branch makes needless.

Equivalence
-----------

On revision A the proof of the placed netlist against the RTL did not close.
Without a named reset the checker found no relation between the registers
and ended without an answer after 15 minutes. With ``rst_n`` and
``presetn`` held for four cycles it reported the synthesized netlist
different from the RTL at ``u_edge_list.g_buffer[0]`` ``A_REN`` in frame
680, with a witness that it marked as incomplete. The reference of that
revision held an unknown value, a read of the matcher's FIFO past the end of
its 34 entries (``hekla_matcher.sv`` line 293). Letting the reference's
unknown values match anything gave the same difference.

The equivalence job now names the reset, lets unknown values of the
reference match anything whenever the reference lists them, and is split in
two: the RTL against the synthesized netlist, which the synthesis stages
guide, and the synthesized netlist against the placed one, register by
register, since the layout keeps every flip-flop's name. The second proof
passed on revision A in 1.2 s. On revision B the reference holds no unknown
value, and both proofs passed in 16 s.

Not checked
-----------

Clock tree, routing, extraction, the fast corner, the shift mode's timing
figures, power grid drop and current density, and sign-off's early check
were not run on this placement. The cause of the revision A difference was
not traced further once revision B proved equal.
