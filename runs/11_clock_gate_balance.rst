==================================
Clock gate balance, third attempt
==================================

Commit 63dda54 (in the flow from e1513b4 on). Runs 07 and 08 left the spread
of ``clk`` insertion at the flops at 82.3 ps at SS, against the project's
60 ps. The first attempt was the stock builder with level balancing (82.3 ps
routed). The second put one ``BUFx4f`` in front of the seven earliest clock
gates (64.1 ps routed, not in the flow). Both ends then lay about 32 ps from
the mean, so this attempt goes after the late end as well.

Why the late gates are late
===========================

The routed trial of run 08 was timed per clock gate on its extracted SS
parasitics. The late end is the small gates: the ``fresh`` gates of the banks,
the bank ``control`` gates, the lane ``valid`` gates and the drain ``state``
and ``word66`` gates (3 to 24 flops each). None is placed away from its flops
(every one within 2.5 um of their centroid), and none drives a long wire.
Each has a ``BUFx16f`` root of its own below the ICG, like the large gates,
and the builder's latency balancing puts two or three ``delaybuf`` stages
(``BUFx16f``) above them. Those stages are sized on the builder's own delay
estimate, which overstates the large gates' subtrees against the small ones::

   g_bank[6].u_bank.u_gate_control   3 flops   CLK 298.5 ps  flops 372.4 ps
     above it: delaybuf_53, clkbuf_leaf_10, delaybuf_58, clkbuf_3_1_0, delaybuf_68, clkbuf_1_0_0
   u_sobel.g_window[1].u_gate       80 flops   CLK 251.5 ps  flops 350.5 to 355.9 ps
   mean of all clk flops                                      346.9 ps

So the cause is the same at both ends: the gates' clock pins are tapped at the
wrong depth of the tree, early for the bank write and S3 gates and late for
the small gates, while the subtrees below them are balanced well (most within
5 ps).

Change
======

After the tree is built, the clock tree stage measures, for every clock gate,
the delay from its clock pin to its flops and takes it as fixed. A gate whose
flops stray more than 15 ps from the mean of all flops gets the clock pin
arrival that would put their mean on the overall mean. Its clock pin is moved
to the ungated tree net within 40 um whose arrival (nearest load plus
0.25 ps/um of wire) is closest to that. All such gates move together, are
timed together, and those still more than 5 ps off try their next candidate,
for up to six rounds. A gate keeps its own net unless a candidate was at least
3 ps better. Tree buffers left without a load are then removed, and the
register file taps are placed on the balanced tree::

   CTS tree clk: 16644 registers, insertion at ss min 325.3 mean 368.3 max 392.9 ps, spread 67.6 ps
   CTS: flops at 368.3 ps on the mean, 74 of 250 clock gates more than 15 ps off
   CTS: g_bank\[1\].u_bank.u_gate_write.u_icg -42.1 ps off, moved to clknet_leaf_61_clk, now -3.7 ps
   CTS: g_bank\[6\].u_bank.u_gate_control.u_icg +21.2 ps off, moved to delaynet_37_clk, now +2.6 ps
   CTS: 16 tree buffers without a load removed
   CTS balanced clk: 16644 registers, insertion at ss min 351.5 mean 370.3 max 392.9 ps, spread 41.4 ps

58 of the 74 gates moved and the rest stayed. The gates move instead of
getting delay buffers, so the early end costs no cells. The register file
clock pins stay 28 to 56 ps ahead of their driving flops (46 ps on average at
SS, 38 ps at FF), against about 40 ps wanted.

Results
=======

The trial was judged at the clock tree and at global route in a build of its
own and then taken into the flow. The full rebuild of the fourth full pass gave
the same figures at both stages.

==========================================  ============  ============  ============
Figure (flow estimates, SS unless marked)   Runs 07, 08   Trial run 08  This run
==========================================  ============  ============  ============
Spread after the tree                       74.1 ps       56.2 ps       40.6 ps
Spread at global route (own clock check)    not run       not run       38.8 ps
Setup WNS after the tree's repair           +13.8 ps      +7.6 ps       +16.9 ps
Setup WNS at global route after repair      +0.5 ps       -0.2 ps       -0.3 ps
Hold WNS at global route after repair, FF   +9.7 ps       +8.6 ps       +7.5 ps
Global route overflow                       0             0             0
Spread routed (own clock check)             82.3 ps       64.1 ps       45.3 ps
==========================================  ============  ============  ============

Routed and extracted, the spread is 45.3 ps at SS (327.9 to 373.2 ps) and
32.1 ps at FF, so the own clock check passes for the first time, with 15 ps to
spare against 60 ps. The routed setup WNS is +9.8 ps at SS and hold +19.1 ps at
SS and +4.1 ps at FF in the flow's ECO timing, and the ECO found no endpoint to
mend. The hclk tree (243 flops, 20 ps) is not touched. The sign-off of this
change is in run 12.
