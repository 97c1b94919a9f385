==========
Four lanes
==========

The customer gives the block as about 50,000 placed cells with 8 pixel lanes
planned and 4 to 8 accepted, and the lane count is the size that may be chosen.
At 8 lanes trial synthesis gave 75,563 cells, 51% over. The merge buffering,
the selection trackers, the record queue and the crossbar queues do not depend
on the lanes, so only the input, Sobel, binning and crossbar units can shrink.
The stream input, Sobel and crossbar were made to follow ``LANES`` (4 or 8), and
the block was rebuilt with 4 lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 lanes
     - 4 lanes
   * - Cells after synthesis
     - 75,563
     - 63,655
   * - Flops
     - 17,916
     - 16,887
   * - Cell area (um2)
     - 11,393
     - 9,853
   * - Cells after placement
     - 78,293
     - 65,851
   * - Die (um)
     - 220.320 x 137.700
     - 208.224 x 130.140
   * - Starting utilization
     - 48.00%
     - 47.90%
   * - WNS at SS, func (ps)
     - +17.6
     - +27.9
   * - Global route overflow
     - 0
     - 0
   * - Longest scan chain
     - 379
     - 355
   * - workload tile_cycles (target 4,800 / lanes)
     - 585 (600)
     - 1,056 (1,200)
   * - worst tile_end_cycles (target 192)
     - 171
     - 167

At 4 lanes the block runs at one issue step a cycle with no stall on the
workload (1,024 segments and 32 window-load steps a tile), which leaves 144
cycles of margin. Every bench run is bit-exact at both lane counts, and
``signoff run --only design,bench,coverage,mutants`` passes at 4 lanes
(coverage 100% of lines, mutants 26 of 30 and 19 of 20).

The worst placed path is unchanged in kind, from the drain address registers
in ``ipa_merge_drain`` to a beat slot flag::

   Startpoint: u_merge.u_drain.drain_col[1]
   Endpoint: u_merge.u_drain.slot[0].landed[2]
   27.9   slack (MET)

Still open: 4 lanes remain 27% above the customer's figure. Coming nearer would
mean shrinking units that do not scale with the lanes. The slack uses estimated
wires and an ideal clock, so it is an estimate.
