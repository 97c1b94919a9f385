=========================
Trial placement and scan
=========================

The first placement of the full RTL used the plan's 40 scan chains. Synthesis
gave 75,599 cells (17,916 flops, 261 clock gates) and 13,774 um2 of cells and
macros, far above the plan's first estimate of 50,000 cells, so the outline
was derived again from the synthesized area. At 48% starting utilization and
1.6:1 the core is 216.000 x 133.380 um and the die 220.320 x 137.700 um.

Placement met timing, but scan did not fit. With 17,673 flops on ``clk`` and
only 39 chains for them, every core chain held 453 to 455 flops against the
limit of 400::

   Scan: 40 chains, lengths 243 to 455, chain 39 243
   FAIL chain_lengths: 40 chains of 243 to 455 flops (at most 400)

Shedding 2,100 flops would have meant removing bank queue or merge buffering
that the rate needs, so the scan ports grew to 48 chains instead. Chain 47
holds the 243 ``hclk`` flops and the core chains hold 371 to 379, which leaves
about 5% for growth. The second run placed the same netlist with 48 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - 40 chains
     - 48 chains
   * - Longest chain
     - 455
     - 379
   * - WNS at SS, func (ps)
     - +9.2
     - +17.6
   * - TNS (ps)
     - 0
     - 0
   * - Global route overflow
     - 0
     - 0
   * - Utilization after scan, port buffers and repair
     - 54.1%
     - 54.1%
   * - Floorplan check
     - 20 of 21
     - 21 of 21

The worst paths run from the drain address registers in ``ipa_merge_drain``
to its beat slot flags, then to the registered stop in ``ipa_xbar``::

   Startpoint: u_merge.u_drain.drain_col[0]   Endpoint: u_merge.drain_ptr[2]
   912.4   data arrival time
   939.5   data required time
    27.1   slack (MET)

Global routing during placement showed no overflow. M2 is the busiest layer at
40.6% and M7 is almost empty (0.3%)::

   M2     664854   269705   40.57%   0 / 0 / 0
   M3     962939   304267   31.60%   0 / 0 / 0
   Total 4141861   818057   19.75%   0 / 0 / 0

Not run here: clock tree, hold, routing, DRC, static IR drop and shift-mode
timing. The slack uses estimated wires and an ideal clock, so it is an
estimate. The floorplan check was also run on a deliberately bad copy (bank 3
turned and moved 5 um, ``hsel`` on the north edge) and failed 4 of its 21
items, as it should.
