=====================================================
TILE_END_MAX by functional ECO, and the clean rebuild
=====================================================

Release 1.1 adds TILE_END_MAX (0x20) to the signed-off layout of release 1.0.
The build folder was started empty for this run, so the 1.0 layout was
rebuilt first and the change was then made on the rebuilt ``final.odb``.

Clean rebuild of release 1.0
============================

A clean checkout of 79418dc, outside the project's folder and with an empty
build folder, ran ``make route`` at 8 threads (``ROUTE_THREADS`` = 12). The
first detailed route was killed by the kernel after about 60 minutes, because
four stray Yosys processes of an equivalence trial held 15 GB beside the
router's 30 GB. The second ran alone. ``make final views`` then ran at
5339169, where only ``flow/eco_timing.tcl`` had changed (the STA-2201 fix),
so the hold ECO stage ran again and, with no endpoint under 2 ps, passed the
routed database through.

===============  ========  ============  ===========================================
Stage            Time (s)  Memory (MB)   Result
===============  ========  ============  ===========================================
Synthesis        50        524           63,645 cells
Floorplan        13        843           die 208.224 x 130.140 um
Placement        198       2,212
Clock tree       617       1,955
Global route     468       3,023
Detailed route   4,131     29,886        0 violations
Hold ECO         189       2,412         no endpoint under 2 ps
Final            150       3,012         0 antenna violations
===============  ========  ============  ===========================================

Every figure of run 12 came back::

   Routed ss: setup WNS 9.8 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps
   Routed ff: setup WNS 275.8 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps
   Routed clk: 16644 registers, insertion at ss min 327.9 mean 348.7 max 373.2 ps, spread 45.3 ps

The sign-off command on that layout gave ``SIGNOFF PASS carambola_ipa: 28
passed`` with the same figures as runs/signoff.csv (setup +9.831 ps, hold
+4.07 ps, power 90.65 mW), the lock not compared because that checkout had no
locked files beside it, and the own checks passed 5 of 5. From a clean checkout of 2cb2be0 beside the
locked files, ``signoff run signoff/carambola_ipa.toml --release`` on the
rebuilt layout gave ``SIGNOFF PASS carambola_ipa: 29 passed`` with the record
within 2%.

The change
==========

``eco/cones.py`` compared the synthesized netlists of the frozen and the
patched RTL. ABC maps the block afresh, so 130 register and gate inputs of
``ipa_core_counters`` and ``ipa_ahb_regs`` differ in structure. Yosys proved
96 of them equal, which left 36 changed (32 read data flops, ``hreadyout``,
``hresp``, ``error_pending`` and the read data gate's enable) and 81 new. A
first proof over one module for all inputs passed ``hreadyout`` and ``hresp``
wrongly, because one input's cut point stood in another's cone. Each input now
gets a module pair of its own.

The script added 449 cells (78 flops, three clock gates and 368 logic cells)
and removed 125 gates that drove only the replaced cones. The new cells lie
within 17 um of where their pins put them, and legalization moved no other
cell.

First build
===========

The first build of the change (commit 5339169) ran the route stage three
times, because the router stopped twice on pins that the edit did not touch
(``u_select.a0_count66[15]`` SE, then ``u_merge.u_engine.step_pair[81]`` D,
DRT-1231). The third attempt routed 2,780 nets with no violation in 1,228 s
and 30.9 GB. The hold ECO stage then found four endpoints under the 6 ps
margin::

   u_core_counters.beat_user_q/SI          -5.83 (SS)  -7.86 (FF)
   u_core_counters.snapshot_data[192]/D    29.71       1.31
   g_bank[1].u_bank.s3_incr[9]/D           34.95       3.44
   g_bank[1].u_bank.s3_incr[20]/D          39.87       5.57

The two bank 1 endpoints, one of them the +4.1 ps path of release 1.0, were
mended by RVT twins of their drivers (+6.02 and +8.24 ps at FF). The other two
got a delay cell each, and the detailed route of 43 nets was clean. The new
shift link into ``beat_user_q`` is the one that crosses the tree between two
gates, as expected.

The sign-off command on that layout failed four checks, and the own checks
two:

============================  =============================================================
Item                          Cause and fix
============================  =============================================================
``electrical`` slew           16 new flops on the scan enable leaf of the flop after the
                              insertion point, 0.374 ns against 0.32 ns at SS. Each new flop
                              now takes the leaf of its nearest flop, two at most a leaf.
``clocks`` slew               ICGx4 driving 16 flops directly, 64.8 ps at TT against 60 ps.
                              A gate with more than eight flops now drives them through a
                              BUFx12 root at their centre, as the tree builder did for every
                              gate, and the gate stays ICGx1.
``frozen``                    The fillers came back in their places, so their exception
                              matched nothing and was removed.
``record``                    No row for the change yet, written by the ``--record`` run.
own scan and reset            ICGx4 has no simulation model. Gone with the fix above.
own reset ``rtl_responses``   The reset simulation expected ERROR at 0x20. The patch moves
                              its unmapped address to 0x24.
============================  =============================================================

Everything else passed on the first build: bench, coverage and mutants on
the patched RTL (29 of 30, 20 of 20), gate simulation on both netlists,
equivalence with the synthesized patched RTL, the RTL check, structure,
crossings, placement, grid, routing, IR drop, power, DRC and LVS, slack in
both modes at SS, TT and FF (setup +8.6 ps, hold +6.02 ps), and the goals
(451 cells added, 125 removed, 2 resized, none moved, 2,846 nets rerouted).
Own checks: floorplan 22 of 22 (starting utilization 48.04%, utilization
58.48%), shares (SLVT 0.95%, clock-gated 98.81%), clock spread 53.7 ps at SS
against 60 ps.

Second build
============

The second build (commit 2cb2be0) took the three fixes. The route stage
started with the two pins of the first build's retries on its list and routed
in one attempt: 2,812 nets in 1,412 s at 30.7 GB, with no violation. The
script added 452 cells, the three root buffers among them, and removed the
same 125 gates. The new gates took these taps::

   u_gate_port.u_icg          on register_file_clock_3 (300.3 ps), its flops 51.8 ps below it
   u_gate_tile_end.u_icg      on clknet_leaf_58_clk    (249.4 ps), its flops 98.1 ps below it
   u_gate_tile_end_max.u_icg  on clknet_leaf_51_clk    (219.8 ps), its flops 123.6 ps below it

The new flops went into chains 0, 1, 2 and 4 (364 to 374 flops) and the
shadow bits into chain 47 (259). The hold ECO stage found seven endpoints
under 6 ps, all in ``func`` at FF, and mended four with RVT twins of their
drivers (the two bank 1 paths, the scan link into ``beat_user_q`` and one
holding register bit) and three holding register bits with a delay cell each.
Those bits take the largest tile end from flops behind the new gate, whose
clock comes about 20 ps later than the holding register's. The detailed route
of 50 nets was clean.

=====================  =================  =================  ==================
Figure                 1.0 (run 12)       1.1 first build    1.1
=====================  =================  =================  ==================
Setup, SS              +9.8 ps            +8.6 ps            +6.9 ps
Hold, FF               +4.1 ps            +6.0 ps            +6.1 ps
Hold, SS               +18.8 ps           +19.1 ps           +19.9 ps
clk spread, SS         45.3 ps            53.7 ps            53.6 ps
clk insertion, SS      327.9 to 373.2     326.2 to 379.9     320.9 to 374.5
hclk spread, SS        19.6 ps            27.5 ps            27.2 ps
Registers (clk, hclk)  16,644, 243        16,706, 259        16,706, 259
Cells L               67,915             68,239             68,241
Cells R, SL            3,689, 695         3,691, 695         3,693, 695
=====================  =================  =================  ==================

Setup lost 2.9 ps on a path of release 1.0 whose neighbours the route moved,
and the spread grew by 8 ps, with the earliest new flops behind the bare clock
leaf and the latest behind the new gates. Both stay within their limits.

The sign-off command on this layout, run with ``--record`` from a clean
checkout of 2cb2be0 beside the locked files::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed      (29 of 30, 20 of 20 in control logic)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed    (setup +6.9 ps, hold +6.1 ps FF, +19.9 ps SS)
   PASS  ir           2 of 2 items passed      (1.89%)
   PASS  goals        8 of 8 items passed      (455 added, 125 removed, 3 resized, 2,858 nets)
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 100 pins over; worst tile_end_max_cell_123/A2 0.3706 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 62.393 ps (at most 60), u_reset_sync.rst$_DFF_P_/CLK; 2 of 16965 pins over
   SIGNOFF FAIL carambola_ipa-tile_end_max (not signed off): 26 passed; failed: clocks, electrical

The own checks all passed in the copy: floorplan (starting utilization
48.04%, utilization 58.48%, chains of 259 to 374 flops), scan shift 50 of 50,
reset 18 of 18 on RTL and the final netlist, shares (SLVT 0.95%, clock-gated
98.81%) and clock spread 53.6 ps at SS against 60 ps. Power is 90.7 mW on the
workload at TT, 75.2 mW of it in the register files (estimates, typical-only
macro model).

Both misses come from the new logic. The patched netlist is unbuffered, and
the script copies its cones as synthesized, so nets such as the read decode
drive too many pins for the slew limit at SS. The fix is an electrical repair
of the new nets alone in the script, with every net of release 1.0 held by
``set_dont_touch``, ahead of the route. The clock slew miss is one leaf that
took three new flops, and the cap goes down to two or the leaf choice takes
the leaf's own load into account. Neither fix has been run yet, so release 1.1
stands open with both rows in ``signoff/pending``. (Both misses were closed in
run 15, Release 1.1: TILE_END_MAX signed off, and CI in lanes.)

.. image:: 14_tile_end_max.png

The picture shows the die with the 452 cells that the script added in red,
grown to 1.4 um. The new port framing sits near the tile input, most of the
rest in the channels of the south band beside the counters and the register
slave. The three delay cells of the hold ECO stage are not marked.

What was not run
================

* ``signoff run --release`` on release 1.1, since its ``--record`` run did not
  pass. That of release 1.0 was run (SIGNOFF PASS, 29 checks).
* ``make signoff`` as one command from a clean checkout of the release commit
  on an empty build folder. The build folder was started empty at 79418dc and
  the later stages ran at 5339169, 2cb2be0 and the commits after it, each
  stage when the content of its inputs changed, so every database of both
  releases was built from committed files in this run, but not by one
  invocation.
* No flat timing in a parent: the 6 ps hold margin stands in for it.
* The hand-made mutant runs and the frame_carry bench were not repeated on the
  netlist of release 1.1.
