The flow's timing against sign-off's
====================================

The 140 MHz grade is closed on the flow's own timing, so the flow must read
a routed layout as sign-off does. On release 1.1 it did not: the ECO's own
report gave +0.447 ns on ``u_map_store.capture[193]`` to ``scan_out[6]``
where sign-off gives +0.685 ns, and +0.953 ns where sign-off gives
+1.026 ns on the matcher's ``fifo_read[1]`` to ``head_addr_even[8]``.

Both layouts below are release 1.1's routed DEF
(``build/min_edges/eco/hekla_erc.def``, byte for byte the layout of the
clean sign-off at dbbeae5). Sign-off's side is the slack table of
``signoff run signoff/hekla_erc-min-edges.toml --only slack`` on that DEF
(setup +0.68515, hold +0.038627 ns, as in the release record). The flow's
side is ``make timing_compare``, which loads the same DEF in the router's
timer, one corner a session, and compares every endpoint's worst late and
early slack with sign-off's table.

Causes
------

Parasitics. The ECO steps time the layout with the router's own
extraction. It gives a few percent more wire capacitance than the open
extractor that sign-off runs, so register paths read up to 0.14 ns worse.
On the matcher path the loss is 0.073 ns, and it is all parasitics: with
sign-off's own SPEF the router's timer gives +1.025 ns.

Port references. The port budgets count from a register near the mean clock
arrival, given to the constraints as ``-reference_pin``. Sign-off's timer
takes that pin's late arrival on a setup check and its early arrival on a
hold check, and gives no reconvergence credit. The router's timer takes the
other extreme on the capture side and credits the common path. With the 5%
derates the pin's early and late arrivals lie 0.218 ns apart at the slow
corner (``u_solver.area[6]``: 2.061 and 2.279 ns), and the credit is
0.044 ns, so every output read 0.17 ns worse than sign-off at the slow
corner (0.05 ns at the fast), and output hold read 0.12 ns worse. Inputs were
not affected, because both timers take the launch side of an input delay
alike. Derates and pessimism removal on register paths agree between the two
timers, and the different parasitics explain the rest of the 0.238 ns on
``scan_out[6]``.

Mend
----

``flow/signoff_timing.tcl`` gives the flow both of sign-off's readings:

* ``open_extraction`` runs the open extractor on the step's DEF in a session
  of its own, with the cut resistances from the technology LEF and the
  capacitance scaled by 1.12 and 0.88 for the slow and fast corners, as
  sign-off extracts.
* ``signoff_read_sdc`` reads the constraints into a mode with one scene and
  sets each port delay that has a reference pin as a plain delay on its
  clock, shifted by that pin's late arrival (late checks) or early arrival
  (early checks) in the scene. ``load_corners`` then makes one mode for each
  corner, and ``read_constraints`` sets the delays again whenever the
  parasitics change.

The routed steps use both when ``timing_reference`` is ``signoff``, which
the grade's settings select. The default stays ``router``, so the frozen
layout and releases 1.0 and 1.1 rebuild unchanged. Their ECO scripts keep
the router's timing for their repairs for the same reason, and their
figures are sign-off's.

Result
------

``make timing_compare`` on release 1.1 (slack in ns, worst of each class;
the difference is the largest on any one endpoint between the flow's and
sign-off's worst path to it)::

    slow corner      before mend                 after mend
    class            flow    sign-off  largest   flow    sign-off  largest
    max register     0.953   1.026     0.136     1.025   1.026     0.067
    max sram_read    1.796   1.797     0.010     1.798   1.797     0.004
    max sram_input   5.416   5.431     0.057     5.431   5.431     0.003
    max input        1.640   1.684     0.063     1.684   1.684     0.002
    max output       0.448   0.685     0.237     0.684   0.685     0.001
    max reset        3.913   3.965     0.057     3.963   3.965     0.003
    min register     0.308   0.311     0.064     0.311   0.311     0.070
    min sram_input   0.198   0.179     0.040     0.179   0.179     0.003
    min input        0.314   0.314     0.039     0.314   0.314     0.038
    min output       0.358   0.406     0.147     0.406   0.406     0.006

    fast corner      before mend                 after mend
    max register     5.475   5.516     0.047     5.510   5.516     0.029
    max output       2.992   3.085     0.093     3.084   3.085     0.001
    min register     0.107   0.108     0.029     0.107   0.108     0.031
    min sram_input   0.045   0.039     0.015     0.039   0.039     0.001
    min output       0.114   0.132     0.060     0.133   0.132     0.001

After the mend the worst path of every class agrees with sign-off to 3 ps at
both corners, on the same endpoints::

    worst max register   u_matcher.fifo_read[1] -> head_addr_even[8]: flow 1.0249, sign-off 1.0256
    worst max output     u_map_store.capture[193] -> scan_out[6]:    flow 0.6844, sign-off 0.6852
    worst min sram_input u_edge_list.din[42] -> A_DIN[42] (fast):    flow 0.0387, sign-off 0.0386

Every endpoint is timed by both, 12,463 register endpoints among them. The
largest difference left is 70 ps, on hold paths of the fitter lanes and the
accumulator's products with 1.4 ns of slack or more. Each runs through an
AOI gate (``sg13g2_a22oi_1``) whose early delay the two timers compute
differently: on ``g_lane[1].u_fitter_lane.numerator[7]`` the router's timer
gives it 0.148 ns where sign-off's gives 0.182 ns. The flow is the more
pessimistic there, and the mean difference over each class is under 3 ps.

The comparison only reads sign-off's table. It checks nothing that sign-off
checks and fails only on a missing or unreadable input. Not compared: shift
mode and the typical corner.
