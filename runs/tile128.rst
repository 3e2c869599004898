Release 4.0: the long-tile derivative on 1024 x 64 macros
=========================================================

Release 4.0 is release 2.3's function with the tile's line count doubled, on
six 1024 x 64 macros, laid out by release 3.0's plan in a taller rectangle
with ``clk`` at 8.695 ns ("Hekla-ERC specification", section "Release 4.0:
the long-tile derivative"). Its RTL and testbench are
``derivative/tile128/rtl.patch`` and ``derivative/tile128/tb.patch``, which
``make tile128_src`` applies after release 2.3's patches in
``build/tile128/src``. ``make tile128_synth`` runs release 2.2's gated
synthesis on them with kept sets found in the derivative's own ungated
synthesis, and ``make tile128`` builds the layout in ``build/tile128`` with
``flow/tile128.tcl``. The figures below come from that build on 8 threads,
from sign-off of ``hekla_erc-tile128`` on it (``make tile128_signoff
SIGNOFF_FLAGS=--record``, committed at cea2932), from ``make tile128_checks``
and from ``make tile128_handoff`` and ``make tile128_models``.

Synthesis
---------

The first gated synthesis of the complete RTL has 31,421 cells (31,427 with
the six macros) and 6,728 registers, against 30,396 cells and 6,621
registers in release 3.0's netlist (``build/tile128/synth/counts.txt``).
Release 4.0 widens the counts, addresses and copied sums and the solver,
which adds 1,025 cells and 107 registers.

.. list-table::
   :header-rows: 1

   * - figure
     - ungated
     - gated (release 4.0)
     - release 3.0's netlist
   * - cells
     - 36,035
     - 31,421
     - 30,396
   * - cell area
     - 615,833 um2
     - 581,977 um2
     - 569,406 um2
   * - logic cells without buffers and ties
     - 33,328
     - 29,420
     - 28,727
   * - registers
     - 6,728
     - 6,728
     - 6,621

Synthesis inferred 648 clock gates for 2,945 register bits, and the netlist
holds 652 with the four of the RTL. The kept sets hold 737 registers
(``build/tile128/gating_except.txt``), 334 at the SRAMs, 323 at the ports,
66 in the result port and 14 synchroniser stages. The synthesis's estimate
of the layout meets 8.695 ns with 0.045 ns to spare, on a path in the edge
writer.

Outline
-------

The numerator is the floorplan stage's: every cell of the netlist with each
flip-flop counted as its scan twin, and the six macros ("Hekla-ERC
specification", section "Outline of release 4.0").

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, flip-flops as scan twins
     - 679,803 um2
   * - six macros, 784.48 x 336.46 um each
     - 1,583,677 um2
   * - core at 64%
     - 3,536,687 um2
   * - core width, two macros, two 10 um halos and the 180 um corridor, on
       the site grid
     - 1768.80 um
   * - core height, rounded up to 529 rows of 3.78 um
     - 1999.62 um
   * - core, utilisation
     - 3,536,928 um2, 64.00% at the floorplan, 63.99% at the scan stage
   * - die, with margins of 10.08 and 11.34 um
     - 1788.96 x 2022.30 um, 3,617,814 um2

The plan estimated about 672,000 um2 of cells, 528 rows and a die of about
3,611,000 um2. The synthesized cells are 1.2% larger and take one row more.
The die is 43.4% larger than release 3.0's and 32,186 um2 under the locked
3,650,000 um2.

Arrangements at global route
----------------------------

Two arrangements were placed, given their clock trees, gating latency, scan
chains and spares, and routed globally on the same outline (``make
tile128_groute``, ``make tile128_alt_groute``, the second with
``flow/tile128_alt.tcl``). Both keep release 3.0's map pairs side by side on
the north edge with the corridor between them. The pairs arrangement puts
the edge-list pair under the east map pair with its channel opening west
into the hub. Alt puts it under the west map pair beside the edge writer,
with its channel opening east, and the accumulator and solver under the east
map pair. Both ran on 4 threads side by side after the chain-end step
described under Layout. Slack is by class on the global route's parasitics
with propagated clocks (``build/tile128*/groute/classes.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - pairs
     - alt
   * - overflow of the first routes
     - 2,663 tracks on 1,766 edges
     - 2,338 tracks on 1,346 edges
   * - overflow at the end of global route
     - 0
     - 0
   * - tightest gcell, at the west mouth of the northeast map channel
     - 104%
     - 102%
   * - wire length
     - 2,848,143 um
     - 2,933,307 um (+3.0%)
   * - setup, SRAM read
     - +1.181 ns
     - +1.187 ns
   * - setup, map window to matcher
     - +4.259 ns
     - +4.123 ns
   * - setup, matcher
     - +1.263 ns
     - +1.428 ns
   * - setup, fitter lanes
     - +1.111 ns
     - +0.851 ns
   * - setup, other registers
     - +1.177 ns
     - +0.974 ns
   * - setup, inputs and outputs
     - +1.617 and +2.888 ns
     - +1.587 and +2.882 ns
   * - hold at ``map_data``, fast corner
     - -0.008 ns, 18 endpoints
     - -0.045 ns, 43 endpoints
   * - worst hold inside
     - +0.077 ns
     - +0.006 ns
   * - SRAM lead after the tree
     - 0.948 to 0.972 ns
     - 0.925 to 0.943 ns
   * - hold buffers after the tree
     - 65, 0.08% of cell area
     - 53, 0.06%
   * - ``clk`` insertion, mean and spread
     - 2.116 and 0.107 ns
     - 1.986 and 0.126 ns
   * - gating checks of the 652 gates, placed and repaired
     - +2.817 and +2.094 ns
     - +2.901 and +1.754 ns
   * - standard-cell area after the tree
     - 744,165 um2
     - 745,174 um2
   * - result registers from the ``res_*`` pins
     - 106.2 um
     - 172.4 um
   * - worst chain end from its ``scan_out`` pin
     - 278.3 um (chain 6)
     - 313.9 um (chain 4), over the 300 um limit

.. image:: ../doc/images/tile128_congestion.png
   :width: 320

.. image:: ../doc/images/tile128_alt_congestion.png
   :width: 320

The pictures show the routing congestion of pairs (left) and alt (right)
over their clock-built placement, from the open router's own global route
(``make image_tile128_congestion``). They look alike. Both are hottest where
the map channels open into the corridor, and the channels between the
macros of each pair are warm along their length.

The pairs were kept. They need 2.9% less wire, meet setup with 0.26 ns more
on the fitter lanes and 0.20 ns more on the accumulator and solver paths,
miss hold at the map port on fewer endpoints before the routed repair, and
end every chain within 300 um of its pin. Alt has fewer overflowing edges in
its first routes and a better matcher, but its chain 4 cannot end within
300 um by reordering inside the chain. Alt remains a run record, and ``make
signoff`` builds only the pairs.

Layout
------

The clock tree follows release 3.0's plan, set for the taller die in
``flow/tile128_cts.tcl``. The ``clk`` pin at the centre of the south edge
feeds a trunk buffer (sg13g2_buf_8) halfway up to the root, which stands at
the die's centre, 1011 um above the south edge, in the hub below the
corridor. The tree builder takes the registers from the root with the
buffer list sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8 and leaf clusters of
at most 8 sinks, the Liberty fanout limit, as in release 3.0; the clock
gates are not copied. The SRAM clock pins leave that tree and hang on a
branch of their own: a splitter in the corridor between the map pairs'
channels, a relay at the edge-list pair's channel mouth on the side that
faces the hub (west in this arrangement, east in the other), and one buffer
in each pair's channel between its two clock pins. The SRAM branch thus puts
one delay stage ahead of each map pair and two ahead of the edge-list pair,
and the final clock report gives a lead of 0.951 to 0.976 ns at the slow
corner. At global route the registers' insertion delay averaged 2.116 ns
with a spread of 0.107 ns. Hold repair added 138 buffers, 0.17% of the cell area.
The global route ended with no overflow, and its tightest gcell (104%) lies
at the west mouth of the northeast map channel with no overflow there. The
detailed route's first pass had 15,625 markers of the router, and it ended
with none. The antenna repair cleared 4 violations after global route and 58
after detailed route, and the ECO stage's incremental route mended the one
it found. Setup and hold were +1.19 and +0.02 ns after route and +1.19 and
+0.05 ns after the ECO stage. The layout from floorplan to GDS took about 5
minutes.

The chains were stitched at the scan stage in release 3.0's order, which
ends each chain at the flip-flop nearest its pin on that stage's untimed
placement. On the taller die the timed placement carried some of those ends
far from their pins. Before the tree is built, ``flow/tile128_cts.tcl`` now
moves each chain's member nearest its ``scan_out`` pin to the chain's end.
It follows the links through the buffers and inverter pairs that placement
repair put into them, and leaves out members on a synchroniser's first stage
and members that drive an output port. The chains keep their lengths (927 or
928 ``clk`` flip-flops in chains 0 to 6, 235 ``pclk`` flip-flops in chain
7), and the port distance check measures the result::

    ports res_*: 66 pins, 72 registers at them, farthest u_solver.sx\[3\]$_DFFE_PP_ at 106.2 um (limit 300.0)
    scan_out[2]  last flop u_matcher.inc_unmatched\[0\]$_DFF_PP0_ at 274.0 um
    port_distance: passes

The spare plan gave 57 clusters, 9 in the macro channels, with 399 spare
logic cells (1.36% of the logic cells) and 171 tie cells. The spacing check
finds every standard cell within 122.9 um of a complete cluster.

.. image:: ../doc/images/tile128.png
   :width: 640

The routed layout (``make image_tile128``) shows the map pins over the
corridor at the top, the pixel pins on the west edge below the west map
pair, the result pins on the east edge below the edge-list pair and the
south pins at the centre.

Before and after
----------------

Release 3.0's figures are those of its sign-off, and release 4.0's those of
sign-off of ``hekla_erc-tile128`` with ``--record``. The layout figures come
from each release's build and project checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 4.0
   * - core period
     - 7.142 ns
     - 8.695 ns
   * - setup, func, slow corner
     - +0.485 ns
     - +1.187 ns
   * - hold, fast corner
     - +0.064 ns
     - +0.050 ns
   * - setup, shift, slow corner
     - +5.960 ns
     - +7.634 ns
   * - power on the workload
     - 65.920 mW
     - 56.930 mW
   * - cell area
     - 735,042 um2
     - 745,020 um2 (+1.4%)
   * - signal wire, sign-off's count
     - 1,994,245 um
     - 2,060,214 um (+3.3%)
   * - wire capacitance, slow corner
     - 368.8 pF
     - 384.3 pF
   * - mean ``clk`` insertion, slow corner
     - 1.933 ns
     - 2.032 ns
   * - die
     - 2,522,326 um2
     - 3,617,814 um2 (+43.4%)
   * - utilisation, project's count at the scan stage
     - 63.83%
     - 63.99%
   * - utilisation, sign-off's count after layout
     - 66.66%
     - 65.84%
   * - global-route overflow, first routes and end
     - 3,175 tracks on 2,171 edges, then 0
     - 2,663 tracks on 1,766 edges, then 0
   * - router's markers, first pass and end
     - 16,043, then 0
     - 15,625, then 0
   * - SRAM lead, final layout
     - 0.928 to 0.989 ns
     - 0.951 to 0.976 ns
   * - hold buffers
     - 128, 0.16% of cell area
     - 138, 0.17%
   * - scan chains
     - 912 or 913 flip-flops x 7, and 233
     - 927 or 928 flip-flops x 7, and 235
   * - worst chain end from its pin
     - 294.2 um
     - 274.0 um
   * - spares
     - 500 cells in 50 clusters
     - 570 cells in 57 clusters
   * - static drop
     - 0.068%
     - 0.045%

Power by class, from the class figures of both sign-off reports, which
``scripts/power_by_unit.py`` reproduces from their instance tables. The
last column scales release 3.0's power to 8.695 ns at equal energy a cycle
(by 7.142 / 8.695).

.. list-table::
   :header-rows: 1

   * - class
     - release 3.0 (mW)
     - release 4.0 (mW)
     - change (mW)
     - release 3.0 at 8.695 ns (mW)
   * - flip-flops (sequential)
     - 25.164
     - 20.540
     - -4.623
     - 20.669
   * - clock gates and tree (clock)
     - 12.776
     - 10.107
     - -2.669
     - 10.494
   * - SRAMs (macro)
     - 21.028
     - 20.768
     - -0.259
     - 17.272
   * - other logic (combinational)
     - 6.953
     - 5.514
     - -1.438
     - 5.711
   * - total
     - 65.920
     - 56.930
     - -8.990
     - 54.146

.. list-table::
   :header-rows: 1

   * - unit, with its share of tree and logic
     - release 3.0 (mW)
     - release 4.0 (mW)
     - change (mW)
   * - map store
     - 20.259
     - 19.131
     - -1.128
   * - matcher
     - 8.338
     - 6.810
     - -1.528
   * - edge list
     - 7.852
     - 7.274
     - -0.577
   * - edge writer
     - 6.327
     - 5.034
     - -1.293
   * - fitter lanes 0, 1 and 2
     - 10.401
     - 8.184
     - -2.217
   * - accumulator
     - 3.439
     - 2.889
     - -0.549
   * - pixel input and crossing detector
     - 4.496
     - 3.712
     - -0.784
   * - counters, map input, solver, result port, sequencer
     - 4.050
     - 3.171
     - -0.879
   * - APB registers, configuration crossing, resets, ports
     - 0.758
     - 0.725
     - -0.033

The plan put power near 62 mW ("Hekla-ERC specification", section "Power of
release 4.0"). It scaled release 2.3's 65.9 mW to about 54 mW at 115 MHz,
added about 6 mW for the larger macros' energy a read and a write and about
2 mW for the clock wire of the taller die. Sign-off measures 56.930 mW,
2.784 mW above release 3.0 at equal energy a cycle (54.146 mW), with the
SRAMs +3.496 mW, the tree -0.387 mW, the flip-flops -0.129 mW and the other
logic -0.196 mW against that figure.

The SRAMs take 3,692 nJ over the workload against 2,920 nJ, 26.4% more for
the same 16,384 map words and 16,384 matched edges, where the plan counted
33% more a read and 39% more a write on the whole SRAM power. The workload
also lasts 20,446 cycles against 19,445, 5.1% more for the same pixels, so
every class spreads its energy over more cycles than the plan's scaling
assumed. How the macros' energy splits between accesses and idle cycles was
not traced. The tree has 160.6 mm of clock wire against 155.6 mm in the
routed DEFs (+3.2%) while the die is 43.4% larger, and the builder used 329
sg13g2_buf_8 against 427 for 1,449 buffers against 1,441. In release 3.0 the
larger buffers' internal power was what raised the tree's power, and here
the tree's energy a cycle falls 3.7%. Power stays 12.07 mW under the goal of
69.0 mW.

Hand-off
--------

``make tile128_handoff`` wrote the views in ``build/handoff_tile128``. The
LEF gives the 1788.96 x 2022.30 um outline and 307 signal pins (69 west,
103 south, 66 east, 69 north). The four model checks found no figure more
than 10 ps from the block's own timing (2.3 ps at most). ``make
tile128_models`` compared the six models port by port with release 3.0's
(``build/tile128/reports/models_*.txt``). All 307 ports and 433 arcs are in
both. The setup and hold arcs of ``apb_pwdata[11]`` stand only in release
4.0's models, because MIN_EDGES now stores bit 11, and the comparison is
told to expect them (``--new-arc``)::

    apb_pwdata[11]     hold   pclk     only in the model, as expected
    apb_pwdata[11]     setup  pclk     only in the model, as expected

The largest differences at the slow corner in func are these.

.. list-table::
   :header-rows: 1

   * - interface
     - largest change
     - port
   * - ``pix_*``
     - clock to output +0.597 ns, setup +0.440 ns
     - ``pix_ready``, ``pix_valid``
   * - ``map_*``
     - hold +0.458 ns, setup +0.432 ns
     - ``map_pass[1]``, ``map_pass[0]``
   * - ``res_*``
     - setup +0.401 ns, clock to output +0.228 ns
     - ``res_ready``, ``res_data[5]``
   * - ``apb_*``
     - setup -0.392 ns, clock to output +0.254 ns
     - ``apb_penable``, ``apb_pready``
   * - ``scan_*``
     - setup +0.431 ns, clock to output +0.320 ns
     - ``scan_in[4]``, ``scan_out[2]``

The pixel pins stand 163 um higher on the west edge than in release 3.0
(``pix_data[0]`` at y 475.02 against 312.06 um) and the result pins 19 um
higher on the east edge, and ``clk`` reaches the registers 0.10 ns later,
which moves every clock-to-output delay. The changes were not traced port
by port further. Every port stays within its budget in sign-off, and the
chip must take release 4.0's models.

Sign-off and checks
-------------------

Sign-off of ``hekla_erc-tile128`` with ``--record`` on 8 threads passed 29
checks, and the record check did not apply because the run wrote the rows::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hekla_erc-tile128: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every goal passed: 2,048 cycles a pass, 2,048 matched edges, 56.93 mW and a
die of 3,617,814 um2. With those rows committed, ``signoff run --release`` on
the same layout (4 threads, its own ``--out``) passed 30 checks with nothing
open, the record check comparing all 16 figures::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hekla_erc-tile128: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutant draw caught 29 of 30, with the map store's read enable as the
survivor and the edge-list one set aside by rule. Coverage reached 100% of lines and 467 of 469
branches. The clean ``make signoff`` from a fresh checkout of cea2932
(8 threads, sign-off at up to 10 cores) ended with every step passed in
230 minutes: SIGNOFF PASS for all nine layouts and every project check
passing, with each layout equal in DEF to the one built before.

``make tile128_checks`` ran on the build in 380 s and passed every check
but the gate lists, and its netlist runs simulated the synthesis netlist
(Attempts). The changed gate rule then passed alone, and the netlist runs
were repeated on the final netlist after f06dfa4. At 5328af4 the whole of
``make tile128_checks`` passed in one run on the same layout (4 threads,
298 s, reading the currents of the record run)::

    tile128_checks: every check passed in 298 s

The twelve runs took 29.9 s on the RTL and 126.4 s on the final netlist
there.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 8 chains of 6,728 flip-flops shift their length, with the 57 spare
       flip-flops apart. The shift fails with one gate's ``SCE`` tied low.
   * - four-state reset
     - passes on release 4.0's RTL and the final netlist
   * - TopMetal2 spacing, current density
     - no violation, every segment within its limit (Metal1 at 9.8% at
       most)
   * - utilisation
     - 63.99%, band 63.4 to 66%
   * - clock report
     - lead 0.951 to 0.976 ns, hold buffers 0.17%, gated nets' fanout at
       most 5 and slew at most 0.099 ns
   * - spare spacing
     - 570 spare cells in 57 clusters, all 37,382 cells within 150 um of a
       complete cluster (122.9 um at most). The spacing, scan and
       equivalence probes fail with a cluster or a spare flip-flop left out.
   * - kept sets and gates
     - no kept register behind a gate, and the layout's 648 inferred gates
       equal the synthesis's. The probe fails with ``res_valid`` moved
       behind a gate.
   * - floorplan
     - rectangle, six macros R0 or MX, every pin on its edge, the 69 map
       pins' edges 8.46 and 7.66 um inside the corridor's ends. The probe
       fails with a map pin over a macro and a macro turned R90.
   * - port distances
     - the registers at the ``res_*`` pins within 106.2 um of them, each
       chain's last flip-flop within 274.0 um of its ``scan_out`` pin. The
       probe fails at 50 and 100 um.
   * - equivalence
     - the layout netlist equals the derivative's synthesis, and that
       equals its RTL, with the spares set aside
   * - testbench
     - the twelve runs pass on the RTL (47.4 s) and on the final netlist
       (133.7 s)

Sign-off's testbench check took 13.0 s for the twelve runs on the RTL,
against the bound of 40 s. Sign-off's mutants caught 28 of 30 (93.3%, at
least 85%) and every control mutant. The survivors are mutant 5, which
holds the read enable of ``u_map_store.g_buffer[1].g_bank[1]`` at 1, and
mutant 13, ``u_edge_list.ren[0]`` held at 1, the survivor of releases 2.1
to 3.0. Mutant 5 only makes a map write into that bank also drive the
written word on ``A_DOUT``. The matcher takes the bank's capture register
three cycles after it issues a read of that buffer, and the read reaches the
macro one edge before the capture. A shadow macro with ``A_REN`` at 1
differed in ``capture[3]`` in 313,659 cycles over the twelve runs, but in
none of the 218,448 reads that the matcher took, and the mutant applied by
hand passes all twelve runs. It stands in ``signoff/pending``.

Attempts
--------

An earlier trial synthesis of the incomplete RTL gave 30,445 cells and
6,676 registers. Its netlist was not laid out.

Before the RTL was complete, both arrangements were tried on a stand-in,
release 2.3's netlist with the macro renamed to the 1024 x 64 and bit 9 of
both address buses tied low, in the scratch folders
``build/t128_try_pairs`` and ``build/t128_try_alt`` on an outline of 526
rows. Both ended global route with no overflow, and the pairs needed 3.4%
less wire. The stand-in pairs then went through route, ECO and GDS with no
marker and no antenna violation after repair, with setup at +1.13 ns and
hold at +0.06 ns after the ECO stage. The runs proved the targets, and their figures were not used
for the choice.

The first pass of the derivative's netlist failed the port distance on
both arrangements. The pairs' chains 5 and 6 ended 353.3 and 331.2 um from
their ``scan_out`` pins, and alt's chain 4 313.9 um. The chain-end step
above brought the pairs within 300 um and left alt's chain 4 where it was.

The first version of ``tile128_gating`` compared the layout's gate list
with the synthesis's by ``cmp``, which failed because the two netlists list
the gates in different orders::

    build/tile128/reports/clock_gates.csv build/tile128/checks/clock_gates_synth.csv differ: byte 107, line 3

The lists were equal once sorted. The rule now compares them sorted, and a
list with one gate removed makes the sorted comparison fail.

The netlist runs of the testbench first simulated the synthesis netlist,
because ``flow/tile128.mk`` set ``TILE128_NETLIST`` to it and the
testbench's rules only gave the final netlist as a default. The layout's
variable was renamed ``TILE128_SYNTH_NETLIST`` at f06dfa4, and the twelve
runs then passed on ``build/tile128/final/hekla_erc.v`` in 133.7 s.

The first model comparison stopped on the two new arcs of
``apb_pwdata[11]`` as a difference of ports and arcs. They are now named
with ``--new-arc``, any other arc on one side still fails the comparison,
and the probe fails on a truncated model.

The design review's fix of I2 rested on the premise that the line-end rule
keeps ``|u|`` at most 3,968 for every edge. The reference model showed it
wrong, because a record's fit may land anywhere in its six-pixel run, so
``u`` reaches -4,096 and +4,095. The bound on the sums still holds, since a
line gives at most one record a pair. The largest ``Suu`` of 2,048 edges is
30,740,513,792 (0.895 x 2^35), and the 36-bit sums stay ("Hekla-ERC
specification", section "Sums and widths of release 4.0", and "Hekla-ERC
design review", section "Release 4.0: the long-tile derivative"). The case
``suu_max`` puts one edge at ``u`` = -4,096 and reaches 29,314,503,680
(0.853 x 2^35).

``make tile128_bench`` takes 32.8 s for the twelve runs on an idle machine,
within the 40 s bound. In ``make tile128_checks``, which ran beside the
sign-off run, it took 47.4 s. The bound holds as sign-off measures it.

Unchecked and weak
------------------

- Density rules were not checked, as in every release.
- The kit's extra DRC rules found no marker on release 4.0's GDS in 2 h 26
  min (run record "The kit's extra DRC rules"). Density is still unchecked.
- No formal proof covers mutant 5. Its survival rests on the argument and
  the shadow-macro simulation above.
- Mutant 13 was set aside by rule in the earlier full sign-off and in the
  mutant-only run (``build/signoff_try/t128_mut``), both at 29 of 30. In the
  record run the proof that sets it aside ended without a verdict, so it
  was simulated and survived. The release run set it aside again (29 of
  30). The pending row of release 4.0 names both mutants.
- The first ``make tile128_checks`` read the currents of the earlier full
  sign-off, whose inputs equal the record run's, and the one at 5328af4
  those of the record run.
- Sign-off's proof against the RTL left 188 of 21,995 compare points, in
  the fitter lanes' numerators and denominators, to 64 random runs of
  20,000 cycles, as release 3.0 left 185.
- The layout's electrical report lists the 340 ``A_DOUT`` pins over the
  macro's capacitance limit, as in release 3.0, and two other pins 0.01 pF
  over the layout's 0.25 pF limit. Sign-off's electrical check finds no pin
  over its limits.
- The router left two wire loops out of its marker count. Sign-off's
  routing and LVS checks pass.
- The ECO stage's incremental global route reported congestion over its
  adjusted capacity, as release 3.0's did. The detailed route that
  followed ended with no marker.
- Alt was never routed in detail, and its chain 4 would need another chain
  order.
- The timing models differ from release 3.0's by up to 0.6 ns at the pixel
  port.
