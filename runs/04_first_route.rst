===============================
Clock tree and first route
===============================

The 4-lane placement went on through clock tree synthesis, repair at both
corners, global route and detailed route. The clock tree uses a BUFx16f root
and a BUFx12 tree wired on M5, with the root's non-default rule. The register
file clock pins are taken off the tree before synthesis of the tree and each
facing pair then gets a BUFx6f tap in its channel, fed from the tree net that
comes nearest to 40 ps ahead of the flops that drive the pair::

   CTS final clk: 16644 registers, insertion at ss min 359.0 mean 389.0 max 409.4 ps, spread 50.4 ps
   CTS final hclk: 243 registers, insertion at ss min 206.8 mean 223.8 max 226.8 ps, spread 20.0 ps
   CTS: g_bank\[0\].u_bank.u_sram.u_macro lead 21.7 ps
   CTS: g_bank\[7\].u_bank.u_sram.u_macro lead 47.9 ps

The project's clock check on this database passes (5 of 5): the spread at the
``clk`` flops is 50.4 ps at SS and 33.1 ps at FF against 60 ps, and the
register file pins lead their driving flops by 21.6 to 48.4 ps at SS (mean
37.2). The leads below 30 ps are in the two western pairs, whose taps found no
tree net nearer the target.

Repair after the tree, with the SDC sourced again and both corners loaded,
closed setup and hold. Hold at FF needed 918 of the kit's hold delay cells,
which take the cell area from 54% to 62% of the core.

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - After the tree, before repair
     - -97.9 / -1,030
     - -55.4
     - -39.2
   * - After repair
     - +10.9 / 0
     - +19.4
     - +2.2
   * - Global route
     - -33.8 / -1,310
     - +19.2
     - -8.1
   * - Global route after repair
     - -13.0 / -30.7
     - +23.4
     - +6.2

Global route left no overflow. M2 and M3 carry most of the wire and M7 almost
none::

   M2     582229   239355   41.11%   0 / 0 / 0
   M3     851180   295202   34.68%   0 / 0 / 0
   M7     483577     1710    0.35%   0 / 0 / 0
   Total 3666707   789278   21.53%   0 / 0 / 0

Detailed route converges slowly. After its first pass it reported 30,343
violations, mostly end-of-line spacing, rechecks and shorts on M2 and M3, and
22,720 at 40% of the second pass, after about an hour at 8 threads and 30 GB.
The run was still going when this record was written, so there is no routed
database, no GDS and no sign-off verdict from it. The cause is the flat
routing adjustment of 0.25 on every layer, which leaves M6 and M7 nearly empty
while M2 and M3 are crowded. The next route will use graded adjustments (about
0.5 on M2, 0.4 on M3 and 0.15 above), judged at global route first, and the
stage now saves its database right after detailed routing.

A second global route with graded adjustments (0.5 on M2, 0.4 on M3 and 0.15
from M4 to M7) also left no overflow. It moved about a fifth of the M2 demand up
to M4 and M5, and after the same repair it met setup at SS::

   M2     386111   185843   48.13%   0 / 0 / 0
   M4     729895   210763   28.88%   0 / 0 / 0
   M5     730824    91062   12.46%   0 / 0 / 0
   Global route after repair ss: setup WNS 0.2 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps
   Global route after repair ff: setup WNS 232.8 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps

Its detailed route was started from that result. The first pass ended with
27,048 violations against 30,343 with the flat adjustment, so the graded
adjustment helps but does not by itself make the detailed route converge in
reasonable time::

   [INFO DRT-0199]   Number of violations = 27048.

The next step is to read where these violations sit (the router's report by
layer and type, and the cells around them) before the next full route, rather
than to turn the adjustments further.

Not run: detailed route to the end, fill, the GDS, parasitic extraction, the
sign-off timing at both corners, shift-mode timing, static IR drop, DRC and
LVS. Hold repair covered functional mode, with ``scan_en`` left free so that
shift hops were repaired too, but shift mode was not timed. All slack figures
here use estimated wires and the typical-only macro model, so they are
estimates.
