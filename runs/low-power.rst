Release 2.2: power recovery by clock gating
===========================================

Release 2.2 is release 2.1's RTL synthesized with clock gates inferred from
the registers' enables, and laid out anew by the grade's stages with the
gating added, in release 2.1's outline with its macro places, pins and pin
order ("Hekla-ERC specification", section "Release 2.2: power recovery on
the 140 MHz grade"). ``make low_power`` builds it in ``build/low_power``.
The figures below come from that build at c2a12c8, whose DEF the clean
``make signoff`` at 8481650 rebuilt equal, from sign-off of
``hekla_erc-low-power`` on it, and from ``make low_power_checks``. The RTL
did not change, so no proof at the top's ports was needed (design review
row F6).

Power before and after
----------------------

Sign-off's power on the workload at the typical corner falls from 77.590 mW
to 65.862 mW, 3.1 mW under the locked goal of 69.0 mW and 15.1% below
release 2.1 (``scripts/power_by_unit.py`` on both runs' instance tables).

.. list-table::
   :header-rows: 1

   * - class
     - release 2.1 (mW)
     - release 2.2 (mW)
     - change (mW)
   * - flip-flops
     - 34.906
     - 24.988
     - -9.918
   * - clock gates and tree
     - 13.634
     - 12.209
     - -1.425
   * - SRAMs
     - 21.028
     - 21.028
     - 0.000
   * - other logic
     - 8.022
     - 7.637
     - -0.385
   * - total
     - 77.590
     - 65.862
     - -11.728

The flip-flop class holds each flip-flop's own clock pin, so most of the
saving shows there. The tree gains 604 gates and 604 leaf nets but loses
the load of 2,879 clock pins on the free tree, and the logic loses the
enable multiplexers, less the wider toggling of the data pins that now
follow their shared write buses.

.. list-table::
   :header-rows: 1

   * - unit
     - release 2.1 (mW)
     - release 2.2 (mW)
     - change (mW)
   * - ``u_map_store``
     - 20.579
     - 20.516
     - -0.063
   * - ``u_matcher``
     - 12.953
     - 8.458
     - -4.495
   * - ``u_edge_writer``
     - 10.114
     - 6.174
     - -3.940
   * - ``u_edge_list``
     - 7.760
     - 7.737
     - -0.023
   * - ``u_fitter_lane[0]``, ``[1]``, ``[2]``
     - 10.592
     - 10.333
     - -0.259
   * - ``u_accumulator``
     - 4.480
     - 3.398
     - -1.082
   * - ``u_counters``
     - 2.382
     - 1.474
     - -0.908
   * - ``u_pixel_input``
     - 2.444
     - 2.502
     - +0.058
   * - ``u_crossing_detector``
     - 1.929
     - 1.979
     - +0.050
   * - every other unit
     - 4.357
     - 3.290
     - -1.067

The matcher's prefetch queue and the edge writer's lane banks give 8.4 mW
of the 11.7. The map store and edge list keep their SRAMs' 21.0 mW, their
input registers stay on the free tree, and the fitter lanes were already
behind the RTL's gates.

Estimate before layout
----------------------

Synthesis estimated both netlists on the port activity of the workload run
on release 2.1's RTL, at the typical corner, over the first 10,000 clock
cycles (``make power_estimates``):

.. list-table::
   :header-rows: 1

   * - netlist
     - registers (mW)
     - others (mW)
     - clock ports (mW)
     - total (mW)
   * - release 2.1's synthesis
     - 45.50
     - 15.02
     - 7.05
     - 67.58
   * - release 2.2's synthesis
     - 23.56
     - 16.31
     - 4.08
     - 43.95

The estimate has no clock tree, no repair buffers and no SRAM read power
beyond the Liberty access energies, so only its difference is used. It
saved 20.65 mW without the clock ports, which takes release 2.1's 77.6 mW
to 56.9 mW. Even with the saving scaled down by the estimate's excess of
register power over sign-off's (44.7 against 33.2 mW), 62.6 mW stays more
than 1 mW under the goal, so the SRAM data inputs were not held (design
review row F3). Sign-off then found a saving of 11.7 mW, 57% of the
estimate: the tree's leaf nets and the gates' own clock pins are only in
sign-off's figure.

Synthesis and gates
-------------------

The gated synthesis (``build/low_power/synth``) has 30,275 cells and
567,471 um2 against release 2.1's 35,571 and 603,800 um2, with the same
6,621 flip-flops. The log's summary::

    synth_gating: 726 registers kept on the ungated tree
    Note: [SEQ-011] module hekla_erc: 604 clock gates for 2879 bits, of which 0 keep a multiplexer;
      no gate for 51 bits in small sets and 0 with a late or untimed enable

The first attempt read the functional constraints as they were and gave 7
gates for 28 bits, all on ``pclk``. Every ``clk`` register's clear comes
through the reset's test bypass from ``rst_n``, whose bound is a timing
exception, and ``test_mode`` had no input delay, so synthesis kept every
such enable on its multiplexer. Taking ``test_mode`` into timing alone, or
leaving out the reset bounds alone, changed nothing. With both
(``constraints/hekla_erc_gating.sdc`` and the ``gating_synthesis`` variable
that the functional constraints test), 662 gates for 3,162 bits came out,
and 604 for 2,879 once the 726 registers of the kept sets were passed as
exceptions. No enable missed the gating check's setup of 0.6 ns.

Gates by unit, from ``build/low_power/reports/clock_gates.csv``:

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - gated flip-flops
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
     - 66
   * - ``u_sequencer``
     - 12
     - 60
   * - ``u_apb_regs``
     - 7
     - 28
   * - ``u_config_cdc``
     - 6
     - 30
   * - ``u_pixel_input``
     - 4
     - 18
   * - ``u_solver``
     - 1
     - 5

The result port's 66 are the tail entry's 64 data bits and two tile bits.
Its ``res_data``, ``res_valid`` and ``tail_valid`` are not among them
(design review row F5). ``make low_power_gating`` passes on the synthesized
and the routed netlist, and ``make low_power_gating_probe`` synthesizes
without the exceptions and sees the check fail::

    FAIL: 151 registers of kept set port behind an inferred gate, first u_map_input.buffer, ...
    FAIL: 64 registers of kept set result behind an inferred gate, first u_result_port.res_data[0], ...

Gating checks and tree
----------------------

.. list-table::
   :header-rows: 1

   * - step
     - clocks
     - worst gating slack (ns)
   * - placement, gate clock pins at -0.6 ns
     - ideal
     - +1.518
   * - right after the tree
     - propagated
     - +0.559
   * - after the tree's repair
     - propagated
     - +0.860

None failed, so no group was left ungated (design review row F1). The tree
builder put a buffer under 603 of the 604 inferred gates, and the flow
inserted the one that was missing. The final clock report
(``build/low_power/reports/final_clock.rpt``)::

    gated 1211 nets, 2879 clock pins, fanout up to 5 (limit 8), slow-corner slew up to 0.101 ns
      at u_matcher.fifo[28][4]$_DFFE_PP_/CLK (limit 0.150)
    gated clk registers 2851, mean 2.018 ns, 1.955 to 2.131; other clk registers 3537, mean 2.031 ns,
      1.948 to 2.168; gated less other -0.014 ns
    sram  u_edge_list.g_buffer[0].u_sram.u_macro/A_CLK         early by 0.991 ns
    sram  u_map_store.g_buffer[1].g_bank[1].u_sram.u_macro/A_CLK early by 1.030 ns
    hold  32 buffers, 290 um2 of 738147 um2 cell area (0.04%)

The SRAM lead of 0.991 to 1.030 ns lies in the grade's window of 0.6 to
1.2 ns against the mean of all register clock pins, gated ones included
(design review rows F2 and F7).

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - utilisation on the scan stage
     - 53.17%
     - 51.96% (band 50 to 54%)
   * - cell area at sign-off (um2)
     - 770,915
     - 738,147
   * - setup slack, slow corner (ns)
     - +0.194
     - +0.532
   * - hold slack, fast corner (ns)
     - +0.036
     - +0.050
   * - hold buffers
     - 37
     - 32 (0.04%)
   * - power on the workload (mW)
     - 77.6
     - 65.862
   * - chains 0 to 6, APB chain
     - 912 to 913, 233
     - 912 to 913, 233

The placement step read -0.32 ns before the tree, +0.48 ns after its
repair, and +0.53 ns after routing. Global routing left 3 gcell edges short
of a track (15 in release 2.0), and the router's own check kept the 138
shorts at the notch that release 2.0 also shows. Sign-off's routing check
finds no violation. Spares went in after the tree's repair
at release 2.1's 61 planned places, 610 cells, and every one of 37,202
cells lies within 150 um of a cluster (128.2 um at most). The closest spare
to a pin is a tie cell 23.2 um from ``res_data[33]``, against 26 um in
release 2.1. The scan step joined 604 gates' ``SCE`` to ``scan_en``, the
shift passes through all eight chains, and ``make check_scan_gate_probe``
sees it fail with the first gate's ``SCE`` tied low::

    ERROR: hekla_scan_tb.sv:112: SCAN FAIL: 1 of 8 chains
    check_scan_gate_probe: passes, the shift fails with the SCE of clockgate$_1 tied low

The project's equivalence proof takes the synthesis's hint that clock gates
stand for enables, and passes with the spares listed and 608 gate latches on
each side read as enables (``make low_power_equiv``). Its spare probe fails
as it should with one spare flip-flop off the list.

Sign-off
--------

Sign-off of ``hekla_erc-low-power`` on this layout, before its figures were
recorded, passed every check but the record check (30 passed; record failed
for want of the rows). One ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of 8481650, with an empty ``build/`` and 8 threads, then
rebuilt the frozen layout and releases 1.0 to 2.2 in turn, each equal in DEF
to the layout built before, and exited 0 in 149 minutes::

    SIGNOFF PASS hekla_erc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hekla_erc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hekla_erc-min-edges: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hekla_erc-140: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hekla_erc-map-fix: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hekla_erc-low-power: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: every step passed

Every project check and probe passed on all six layouts in that run. Its
release 2.2 figures went into ``runs/signoff.csv`` at d08a154::

    hekla_erc-low-power,power_mw,65.8616
    hekla_erc-low-power,setup_slack_ns,0.532239
    hekla_erc-low-power,hold_slack_ns,0.049794
    hekla_erc-low-power,cell_area_um2,738147
    hekla_erc-low-power,synth_cells,30275

``signoff run --release`` on ``hekla_erc-low-power`` then passed on those
rows with nothing open::

    SIGNOFF PASS hekla_erc-low-power: 31 passed; not applicable: rebuilt, levels, faults

The mutant check passed with release 2.1's survivor ``u_edge_list.ren[0]``
held at 1, which stays listed in ``signoff/pending``.

Unchecked and weak
------------------

- The power estimate before layout saw no clock tree and counted register
  power 35% above sign-off's, so it overstated the saving by 1.8 times. It
  served only to decide the reserve.
- The kept sets are found by structure. The port set (318) is wider than
  the plan's port registers, since it takes every register that a stream
  input reaches through logic, enables included.
- 173 flip-flops that load data from the other clock (``u_apb_regs.counts``
  and ``u_config_cdc.image_held``) stay on multiplexers, as synthesis gives
  no gate where the two clocks meet.
- The spare set is release 2.1's at the same places, 427 logic spares and
  183 tie cells. With the multiplexers gone they are 1.5% of the gated
  synthesis's 28,676 logic cells, against about 1% planned.
- The gated nets' slew is read at the slow corner against sign-off's
  typical-corner limit. Sign-off's own clock check passed.
