Release 1.1: MIN_EDGES as a functional ECO on release 1.0
=========================================================

Release 1.1 adds the MIN_EDGES register (Release 1.1: minimum matched edges,
in the specification) to release 1.0, the kit-update ECO layout, without
touching its RTL, scripts or database. The RTL and testbench changes are
``eco/min_edges/rtl.patch`` and ``tb.patch``, which ``make min_edges_src``
applies to a copy in ``build/min_edges/src``. ``make min_edges`` then
synthesizes the patched RTL, writes the netlist patch, runs the ECO on
``build/eco/hekla_erc.odb`` and streams the GDS. Figures below are from the
ECO at dbbeae5, which the clean ``make signoff`` of the next section rebuilt
equal in DEF, and from that run's sign-off.

Patch
-----

The synthesis of the patched RTL has 234 flip-flops more than release 1.0's,
with the same names as the patch gives them, and about 830 cells more in
all. Resynthesis would have replaced the cones of the APB read mux and the
solver's step control, so ``eco/min_edges/make_patch.py`` writes the patch
from release 1.0's netlist instead:

- Each new register copies a release 1.0 register with the same enable and
  reset: the gate's register at each stage of its path, the column flag's
  at the matcher output and in the accumulator, and ``pending_column``,
  ``row_n[0]`` and ``column_n[0]`` for the three sparse bits. Only the cells
  of the template's next-state cone that depend on the template's own bit
  are copied, with that bit's sources replaced by the new ones, so the
  enables are shared. Bit 0 of ``min_edges`` and ``cfg_min_edges`` resets to
  1 and copies the inverted storage of the gate's bit 7.
- By hand, beside the existing gates: the decode of 0x014 from the address
  buffers, a write enable, the read data ``read_data[10:0] | (read & word 5 &
  min_edges)``, ``pslverr & !word 5``, the handshake's ``pending`` (held
  inverted) cleared by the write, input buffers on ``apb_pwdata[10:9]``, an
  11-bit less-than on the D nets of ``sum_n[10:0]``, and the step control:
  at op 0 and step 0 of a busy solver with a sparse pass, op is forced to 24
  and step to 0, and ``degenerate`` is set.

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
     - other cells
   * - APB decode and read mux
     - 0
     - 20
   * - APB register
     - 11
     - 15
   * - configuration transfer (launch register bits 28:18)
     - 11
     - 23
   * - core image, pixel input
     - 11, 22
     - 14, 66
   * - edge writer, sequencer
     - 33, 22
     - 77, 44
   * - matcher
     - 110
     - 143
   * - accumulator
     - 14
     - 48
   * - solver
     - 0
     - 17
   * - total
     - 234
     - 467

24 pins of release 1.0 cells move to new nets: the D pins of
``read_data[10:0]``, ``pslverr``, ``pending``, ``op[4:0]``, ``step[4:0]`` and
``degenerate``. No pin of the launch register's bits 17:0 changes (C6).
Before the layout is touched, ``make min_edges_equiv_patch`` proves the
patched netlist equal, register by register, to the synthesis of the patched
RTL, and that synthesis equal to the RTL.

Layout
------

``eco/min_edges/eco.tcl`` reads release 1.0, adds the patch, and places each
new cell at the mean position of the placed cells on its nets (nets of up to
24 pins), then legalises with every release 1.0 cell locked. The new
flip-flops hang on 34 new leaf buffers of up to eight flops within 100 um,
each on a parent net of the same tree with room for another load, never on
the 19 nets between the root and the SRAMs' clock pins. Each group of copies
is stitched into the chain of its own clock, nearest first, ahead of the
nearest flip-flop of that clock whose scan input does not come from one of
the 328 registers in front of the SRAMs. Repair (load, slew, setup and hold
with a 0.04 ns margin, no cell moved) and the incremental routing of the
changed nets follow at sign-off's corner RC, twice, as for release 1.0.

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.0
     - release 1.1
   * - 0, 3, 6
     - 882
     - 882
   * - 1
     - 882
     - 915
   * - 2
     - 882
     - 896
   * - 4
     - 882
     - 937
   * - 5
     - 882
     - 992
   * - 7 (``pclk``)
     - 211
     - 233

The longest chain, 992 flip-flops, sets the shift length. The scan check
shifts all eight chains of the release 1.1 netlist.

Changes against release 1.0 (``build/min_edges/eco/reports/changes.rpt``),
with sign-off's frozen figures beside them::

    release 1.0 instances, fill aside 41861
    added                             859
      patch flip-flops                234
      patch gates                     467
      clock leaf buffers              34
      repair and antenna cells        124
    removed                           0
    resized                           0
    moved                             0
    changed                           859 (2.05% of 41861, limit 3%)

    sign-off: cells_added=859 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1369

Timing at the raised capacitance (ECO's own extraction; worst setup at the
slow corner and hold at the fast one, functional mode, ns):

.. list-table::
   :header-rows: 1

   * - point
     - setup
     - hold
   * - release 1.0 (sign-off)
     - +0.685
     - +0.046
   * - after the patch and placement, before repair
     - +0.451
     - +0.052
   * - after repair and routing
     - +0.447
     - +0.045
   * - sign-off of release 1.1
     - +0.685
     - +0.039

Release 1.1 sign-off
--------------------

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of dbbeae5,
with an empty ``build/`` and 8 threads, rebuilt the frozen layout, release
1.0 and release 1.1 and signed off all three, every project check passing,
in 77 minutes (exit 0). The frozen and release 1.0 layouts came out equal in
DEF to the ones signed off before. Release 1.1's part::

    PASS  equiv        6 of 6 items passed, 250 s
    PASS  bench        16 of 16 items passed, 280 s
    PASS  frozen       6 of 6 items passed, 342 s
    PASS  slack        39 of 39 items passed, 373 s
    PASS  clocks       16 of 16 items passed, 602 s
    PASS  mutants      2 of 2 items passed, 967 s
    PASS  lvs          10 of 10 items passed, 1136 s
    PASS  drc          3 of 3 items passed, 1245 s
    SIGNOFF PASS hekla_erc-min-edges: 30 passed; not applicable: rebuilt, levels, faults, record

Its 16 figures became the ``hekla_erc-min-edges`` rows of
``runs/signoff.csv`` (commit 57beb21). The project's checks on the release
1.1 layout (``make min_edges_checks``): SCAN PASS through the eight chains,
XCHECK PASS on the patched RTL and on the layout netlist, no TM2.bR
violation, current density at most 11.5% of its limit (Metal1), and the
clock report's SRAM lead of 0.648 to 0.757 ns with hold buffers at 1.62% of
the cell area.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, slow (binding: ``scan_out[6]`` output budget)
     - +0.685
     - +0.685
   * - setup between registers, slow
     - +1.021
     - +1.026
   * - hold, slow and fast
     - +0.204, +0.046
     - +0.179, +0.039
   * - shift setup, slow
     - +7.057
     - +7.034
   * - ``clk`` port skew, slow
     - 0.350
     - 0.334
   * - power, IR drop
     - 62.2 mW, 0.07%
     - 63.7 mW, 0.07%
   * - cell area (um2)
     - 742,841
     - 763,861
   * - signal wire (um)
     - 2,273,712
     - 2,366,541
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20

Beside sign-off's own proofs, ``make min_edges_equiv`` proves the layout
netlist of release 1.1 equal to the synthesis of the patched RTL register by
register, and that synthesis equal to the RTL (both exit 0, at 7fb0fe8).

The release 1.1 draw's only survivor is ``u_edge_list.ren[0]`` held at 1,
the same one that release 1.0's draws kept or set aside ("Release
sign-off"). Coverage of the patched RTL is 100% of 1,086 lines and 475 of
477 branches (the two ``test_mode`` arms of the reset synchronisers).

Release run
-----------

``signoff run signoff/hekla_erc-min-edges.toml --release`` ran on the same
layout (equal in DEF to the clean run's) at commit 57beb21 with
``--out build/release/hekla_erc-min-edges`` and 8 threads, and passed with
nothing open in 21 minutes::

    PASS  equiv        6 of 6 items passed, 163 s
    PASS  slack        39 of 39 items passed, 259 s
    PASS  frozen       6 of 6 items passed, 323 s
    PASS  mutants      2 of 2 items passed, 748 s
    PASS  lvs          10 of 10 items passed, 1124 s
    PASS  drc          3 of 3 items passed, 1236 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hekla_erc-min-edges: 31 passed; not applicable: rebuilt, levels, faults

Its mutant draw is the clean run's: 29 of 30, the survivor again
``u_edge_list.ren[0]`` held at 1, and 20 of 20 control mutants. The kit's
extra DRC rules are left out at a release of this size, as for release 1.0
("The kit's extra DRC rules").

What failed on the way
----------------------

- The first patch copied too few cells of some cones: the search for the
  cells that depend on the template's bit stopped at the first dependent
  input of each cell. The proof of the patched netlist found the matcher
  queue's copies different from the RTL, and every input is now visited.
- ``degenerate`` was first set only while the solver was busy. Its clock gate
  opens only then, but the register-by-register proof compares next states
  in every state, and the RTL sets it whenever op and step are 0.
- The first layout named the new flip-flops with bare brackets, which the
  DEF reader took as bus bits: sign-off found 506 nets without parasitics.
  Names now escape their brackets as release 1.0's do.
- One leaf buffer gathered the last eight copies from up to 730 um apart and
  broke the clock slew limit at the typical corner (171.6 ps against 150).
  Leaves now take flip-flops within 100 um only.
- Repair took the wires off 22 nets that it then left as they were, and the
  rerouting, which went by changed pins, left them open. The hold slack into
  the edge-list SRAM fell from +0.052 to +0.013 ns on the missing wire
  capacitance. Nets without wires are now routed again, and the ECO fails if
  one is left.

Weaknesses
----------

- Many new cells sit far from their cones, because the rows around the
  matcher and the edge-list channel are nearly full and no release 1.0 cell
  may move: 646 of 701 patch cells were legalised more than 5 um from the
  mean of their neighbours, 159 more than 50 um and 41 more than 100 um, at
  most 211 um. Timing holds with the margins above.
- The new leaf buffers hang from parent nets whose nearest leaf is up to
  199 um away (median 112 um), so their wires are longer than the tree's
  own. Clock slew and skew pass sign-off.
