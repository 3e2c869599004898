Lane count sizing
=================

The number of fitter lanes is the block's sizing parameter. Each value from
3 to 6 was synthesized from the same RTL (the commit that introduced this
record, with the lane count set at elaboration), at the slow corner with the
functional constraints, and counted with ``scripts/cell_counts.py``. Logic
cells exclude buffers and tie cells; all cells include them. The six macros
are not counted.

.. list-table::
   :header-rows: 1

   * - lanes
     - logic cells
     - all cells
     - flip-flops
     - cell area (um2)
   * - 3
     - 31,778
     - 34,136
     - 6,385
     - 569,905
   * - 4
     - 35,327
     - 37,923
     - 6,813
     - 621,757
   * - 5
     - 38,707
     - 41,209
     - 7,220
     - 669,789
   * - 6
     - 41,455
     - 44,092
     - 7,521
     - 710,399

Three lanes come nearest the planned 32,000 cells on either count (222
logic cells under it), so the top's default is ``LANES = 3``. Each lane
costs about 3,500 cells, most of them in its sums, the range check and the
fraction divider.

Three lanes keep the throughput at the envelope: the workload run still
gives ``bench_pass_cycles`` 1024 and ``bench_matched_edges`` 1024, and the
clustered pass takes 1,264 cycles against 1,253 at four lanes. A last beat
with eight crossings now takes three detector cycles, and the single-run path
of the fitter (11 cycles) stays within 16 - ceil(8 / 3) = 13.

The flow with three lanes placed the design with no setup violation at the
slow corner (ideal clocks), a die of 2031.36 x 2033.64 um and 51.9%
utilisation at the floorplan.
