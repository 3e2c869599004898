Release 2.0: the 140 MHz grade
==============================

The grade is release 1.1's RTL (``build/min_edges/src``) synthesized and laid
out anew at 7.142 ns on the updated kit, by the flow's own stages with the
settings of ``flow/grade140.tcl`` in ``build/grade140`` (``make grade``). The
figures below come from that layout as the scripts of the commit that adds
this record build it, from its sign-off (``signoff run
signoff/hekla_erc-140.toml``), and from ``make grade_checks``,
``grade_classes``, ``grade_equiv``, ``handoff`` and ``timing_compare`` on it.
The layout was first built before the constraint change of 2d5c8e0, and a
second ``make grade`` after it rebuilt every stage and gave a DEF equal byte
for byte to the one signed off. The
grade met 7.142 ns on its first layout. No RTL change was needed, and no
second attempt was made.

Synthesis
---------

Synthesis with the updated Liberty and LEF (no withdrawn cell can be
chosen), and the period at 7.142 ns, gives 35,399 cells and 603,753 um2
(32,887 logic cells and 2,512 buffers and ties). Release 1.1's synthesis at
8.695 ns on the installed kit gave 34,964 cells and 585,802 um2, so the
faster clock and the updated kit cost 3.1% of cell area. Synthesis
estimated the clock missed by 0.04 ns, on the accumulator's
``pending`` to ``sum_ur[31]``, within what layout moves. ``make grade_equiv``
proves the layout netlist equal to the synthesis and the synthesis equal to
the RTL (EQUIVALENT, exit 0, register by register with ``scan_en`` at 0), and
sign-off's equiv and rtl checks pass.

Floorplan
---------

The floorplan script is unchanged, so the outline, the six macros and every
pin come out at release 1.1's places. The hand-off's pin comparison
confirms it pin by pin against release 1.1's DEF::

    pin_order: 307 signal pins, west 69, south 103, east 66, north 0, notch west 34, notch south 35
    pin_order: every pin, its shape and its place equal those of build/min_edges/eco/hekla_erc.def

No macro moved: neither the data flow nor a timing report gave a reason. The
floorplan reads 53.2% utilisation, and the scan-inserted floorplan 53.17%
against the grade's band of 52 to 56%.

Scan chains are stitched in sectors around the scan pins
(``scan_order radial``): each chain takes an equal share of the ``clk``
flip-flops in one sector, walked in rings from the far end inwards. The
chains hold 912, 912, 912, 913, 912, 912, 913 and 233 flip-flops, and end
44, 303, 275, 201, 187, 206, 415 and 125 um (Manhattan) from their
``scan_out`` pins. In the frozen layout chain 6 ended about 2 mm away.

Placement
---------

Placed timing at the slow corner with scan flip-flops, clock gates, the 5%
derates and uncertainty, on ideal clocks and estimated wires
(``build/grade140/reports/classes_4_place.txt``)::

    max register     -0.038     1 missing  u_matcher.edge_r[2] -> u_accumulator.product_ur[21]
    max sram_read    -0.313   340 missing  A_DOUT[51] -> u_map_store.capture[115]
    max sram_input    5.166     0 missing
    max input         0.268     0 missing  pix_valid -> u_pixel_input.pix_ready
    max output        1.262     0 missing  u_result_port.res_data[2] -> res_data[2]
    named u_matcher.fifo_read -> head_addr_even        +0.152
    named remainder_integer -> u_divider.remainder_1   +0.458
    named u_solver.op -> u_solver.acc                  +0.580

The SRAM reads miss by 0.31 ns with ideal clocks, as the budget expects
before the lead. The three register paths that the specification names
(release 1.1's worst at +1.02 to +1.28 ns at 8.695 ns) close after sizing at
placement, so the registered one-hot read pointer for the prefetch queue
was not taken. The one register miss is a multiplier path of 1.07 mm from
the matcher to the accumulator, which the tree and repair closed. The
layout picture at placement showed the same arrangement as the frozen
layout, logic in the southwest quadrant and along the map corridor.

Clock tree
----------

The tree step measured the SRAM branch before putting any buffer ahead of a
pair::

    cts: SRAM group edge on its own branch at 0.966 ns, 1.270 ns ahead of the registers' mean of 2.236 ns
    cts: SRAM group edge behind 2 delay stages on sg13g2_buf_4, -0.077 ns from the lead
    cts: SRAM group map0 on its own branch at 1.185 ns, 1.051 ns ahead of the registers' mean of 2.236 ns
    cts: SRAM group map0 behind 1 delay stages on sg13g2_buf_8, +0.021 ns from the lead
    cts: SRAM group map1 on its own branch at 1.183 ns, 1.053 ns ahead of the registers' mean of 2.236 ns

So the branch alone reaches more than the planned lead, the register tree
kept its depth (mean insertion 2.08 ns at the slow corner in sign-off,
2.1 ns in release 1.1), and one or two buffers ahead of each pair, against
three to five in release 1.1, set the lead at the target of 0.95 ns. After
the tree and its repair, every class meets on the placement estimate
(``classes_5_cts.txt``): registers +0.307, SRAM reads +0.473, inputs +0.378,
hold +0.054 on SRAM inputs and +0.055 on inputs. The named paths read
+0.598, +0.525 and +0.696 ns.

On the routed layout the clock report gives the lead at every macro::

    sram  u_edge_list.g_buffer[0].u_sram.u_macro/A_CLK          early by 1.012 ns
    sram  u_edge_list.g_buffer[1].u_sram.u_macro/A_CLK          early by 1.012 ns
    sram  u_map_store.g_buffer[0].g_bank[0].u_sram.u_macro/A_CLK early by 0.838 ns
    sram  u_map_store.g_buffer[0].g_bank[1].u_sram.u_macro/A_CLK early by 0.837 ns
    sram  u_map_store.g_buffer[1].g_bank[0].u_sram.u_macro/A_CLK early by 0.840 ns
    sram  u_map_store.g_buffer[1].g_bank[1].u_sram.u_macro/A_CLK early by 0.840 ns
    hold  37 buffers, 336 um2 of 761491 um2 cell area (0.04%)

The edge-list pair leads by 1.01 ns, 0.01 ns over the planned 0.8 to 1.0 ns
and inside the report's window of 0.6 to 1.2 ns. The check was seen to fail
with a window of 0.9 to 1.2 ns (four faults on the map pairs).

Routing and closure
-------------------

Detailed routing left the 138 router markers at the notch, all of type
Short on Metal3 and Metal2, 2 nm wide, between each of the 69 map pins and
the die's notch, which the router takes as an obstruction (two markers a
pin). Sign-off's routing check finds no violation and its DRC none. After
routing, the flow's timing (open extractor, port delays as sign-off times
them) read setup -0.041 ns on ``u_map_store.capture[204]`` to
``u_matcher.cand_offset[4]`` and hold +0.01 ns. The routed ECO stage
(``flow/eco.tcl``) fixed 512 capacitance and 4 slew violations against the
session's tighter limits with 221 buffers, mended 33 hold endpoints with 34
buffers in three rounds, and ended at setup +0.23 and hold +0.04 ns. No
further ECO was needed.

The flow's timing of the routed grade agrees with sign-off's to 2 ps on the
worst path of every class at both corners (``make timing_compare
COMPARE_CONFIG=hekla_erc-140 COMPARE_DEF=build/grade140/final/hekla_erc.def
CLK_PERIOD=7.142``)::

    slow  max register   u_map_store.read_buffer[2] -> u_matcher.cand_offset[21]: flow 0.2300, sign-off 0.2309
    slow  max sram_read  A_DOUT[16] -> u_map_store.capture[16]:                     flow 0.4844, sign-off 0.4846
    slow  max input      res_ready -> u_result_port.res_data[14]:                   flow 0.4084, sign-off 0.4076
    slow  max output     u_result_port.res_data[8] -> res_data[8]:                  flow 1.3556, sign-off 1.3568
    fast  min register   u_matcher.stage_gate[18] -> ...u_divider.remainder_2[8]:   flow 0.0868, sign-off 0.0868
    fast  min sram_input u_map_store.din[100] -> A_DIN[36]:                         flow 0.0360, sign-off 0.0359

The result queue's 66 registers stand at most 226 um (median 68 um) from
their pins, and ``res_ready``'s input buffer (sg13g2_buf_8) 68 um from its
pin. ``res_ready`` to ``res_data[14]`` is the worst input path, at
+0.408 ns.

Sign-off
--------

The first ``signoff run signoff/hekla_erc-140.toml`` passed every check but
record, which had no row for the configuration yet (30 passed; rebuilt,
levels and faults not applicable). One ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of c537ed7 then rebuilt all
four layouts, the grade equal in DEF to this one, and ended in ``SIGNOFF
PASS`` for ``hekla_erc-140`` (30 passed, the same figures) and the three
others, with every project check passing, in 107 minutes. Its rows of
``runs/signoff.csv`` were committed at cd59081. ``signoff run signoff/hekla_erc-140.toml
--release`` on that layout at cd59081 passed with nothing open::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=77.557 period_ns=7.142 setup_slack_ns=0.23087 hold_slack_ns=0.035922 ...
    SIGNOFF PASS hekla_erc-140: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 8.695 ns
     - grade at 7.142 ns
   * - setup slack, slow corner
     - +0.685 (``scan_out[6]``)
     - +0.231 (register path)
   * - register to register, slow
     - +1.026
     - +0.231
   * - SRAM read, slow
     - +1.797
     - +0.485
   * - hold slack, fast / slow
     - +0.039 / +0.179
     - +0.036 / +0.148
   * - SRAM lead, slow
     - 0.648 to 0.757 ns
     - 0.837 to 1.012 ns
   * - port skew
     - 0.334 ns
     - 0.112 ns
   * - cell area
     - 763,861 um2
     - 761,491 um2
   * - hold buffers
     - 1.62%
     - 0.04% (37)
   * - power, workload
     - 63.7 mW
     - 77.6 mW
   * - static drop
     - 0.07%
     - 0.07%
   * - Metal1 current
     - 11.5% of its limit
     - 11.8%
   * - scan chains
     - 882 to 992 and 233
     - 912 or 913 and 233
   * - workload pass cycles
     - 1,024
     - 1,024
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The mutant that survives the grade's draw is release 1.1's,
``u_edge_list.ren[0]`` held at 1 (``hekla_edge_list``, release 1.0 logic): it
only adds reads of the edge list that no register captures, and the locked
testbench cannot see them. It stands in ``signoff/pending``.

Project checks
--------------

``make grade_checks`` passes: scan shift through all eight chains (128
pattern bits each, no mismatch), four-state reset on the RTL and on the
netlist, TM2.bR (no wide TopMetal2), current density (Metal1 worst 11.8% of
its limit), utilisation 53.17% in the band of 52 to 56% (seen to fail with a
band of 54 to 56%), and the clock report above.

Hand-off
--------

``make handoff`` writes the grade's views into ``build/handoff_140`` beside
release 1.1's in ``build/handoff``: GDS, LEF, netlist, both modes' SDC, and
for each corner the SPEF and the functional and shift-mode timing models,
each written in a session of its own. The models agree with the block within
10 ps at the slow and fast corners in both modes. The grade's pins equal
release 1.1's, as above.

What failed or was not done
---------------------------

- The first comparison run stopped on an empty ``CLK_PERIOD``, which the
  make-file exports empty for the default layouts. The constraints now take
  an empty value as unset.
- Two make calls run side by side on the same ``build/`` raced on a shared
  stamp of release 1.1's sources; the checks were run again alone and
  passed.
- The kit's extra DRC rules were not run on the grade's GDS, because they
  take over four hours on one core. The main rules pass in sign-off.
- The edge-list SRAM lead of 1.012 ns lies 0.012 ns over the planned 0.8 to
  1.0 ns, inside the window of the check.
