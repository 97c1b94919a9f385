=====================================================
Release 1.1: TILE_END_MAX signed off, and CI in lanes
=====================================================

This run closes the two slew misses of run 14 in the ECO script, builds
both releases again from an empty build folder, signs both off with
``make signoff`` and records ``signoff run --release`` for each.

Clean rebuild of release 1.0
============================

A clean checkout of 09ce0b3 beside the locked files, with an empty build
folder, ran ``make final views`` at 8 threads (``ROUTE_THREADS`` = 12). The
checkout then moved forward to each later commit of this run; none of them
changes ``rtl/``, ``flow/``, ``constraints/`` or anything else that a 1.0
stage reads (``git diff 09ce0b3`` over those folders is empty), so every 1.0
stage ran once, each when the content of its inputs was new.

===============  ========  ============  ===========================================
Stage            Time (s)  Memory (MB)   Result
===============  ========  ============  ===========================================
Synthesis        63        531           63,645 cells
Floorplan        15        842           die 208.224 x 130.140 um
Placement        232       2,212
Clock tree       744       1,955
Global route     507       3,015
Detailed route   5,161     29,866        0 violations
Hold ECO         235       2,411         no endpoint under 2 ps
Final            159       3,012         0 antenna violations
===============  ========  ============  ===========================================

The detailed route took 5,161 s, against 4,131 s in run 14 and 8,097 s at 12
threads on another machine of this kind; the first 15 minutes of it shared
the machine with a CI run. Every figure of run 12 came back::

   Routed ss: setup WNS 9.8 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps
   Routed ff: setup WNS 275.8 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps
   Routed clk: 16644 registers, insertion at ss min 327.9 mean 348.7 max 373.2 ps, spread 45.3 ps

The ECO script
==============

Run 14 left two slew misses of the change in ``signoff/pending``. The script
now does three things more:

* It repairs slew and capacitance on the 678 signal nets that the new cells
  connect to, as the global route stage does, with every other net and every
  cell of release 1.0 held by ``dont_touch``. The cells that such a net drives
  stay free, since a buffer cannot take over a ``dont_touch`` load pin: the
  first attempt stopped there (RSZ-3006). The repair found 9 slew violations
  on the placement estimate and added 20 buffers on 8 nets, and resized 2
  cells.
* A clock leaf takes two new flops at most, and none if its signed-off worst
  clock pin slew at SS is 35 ps or more. Run 14's miss was a leaf of 44.4 ps
  at SS (``clknet_4_12__leaf_clk_regs``, 55 um across) that three new flops
  took to 62.4 ps at TT.
* A new gate stands beside its ``BUFx12`` root, and looks for its tap net
  within 80 um among the nets under the same slew bound.

Six builds of the change ran in this run. Four ended within five minutes,
before the router started: two on a fault that the script reported, two
stopped by hand.

===  ==================  =====================================================================
#    Commit              Outcome
===  ==================  =====================================================================
1    fd75960             The leaf check on the placement estimate alone read about 51 ps on
                         leaves signed off at 20 ps, so it moved every new flop and ran out
                         of leaves.
2    f82898a             Repair stopped on RSZ-3006 (``dont_touch`` load pins).
3    c2598da             Routed (1,443 s), hold ECO and final ran, but the clk spread was
                         75.5 ps: the leaf check also moved the clock pin of the port framing
                         gate back to the leaf that the gate took before its tap, so its flops
                         came 50 ps early. Read on that layout with its SS parasitics, the
                         leaf of 44.4 ps at SS had risen to 62.7 ps at TT with two new flops,
                         and the wire of 24 um from ``u_gate_tile_end`` (ICGx1) to its root
                         buffer gave 101.7 ps at SS; the estimate-based check had seen no
                         rise on that leaf.
4    8a26723             Stopped by hand a minute in: it mended only the gate's clock pin,
                         and the read of build 3 had shown the two slew faults.
5    46068e5             The check went, and the slew bound and the gate beside its buffer
                         came in. Stopped by hand at the taps: within 40 um, the port framing
                         gate found no tap net nearer than 26.6 ps to the mean, so the search
                         went to 80 um.
6    c56a0f6             The build below.
===  ==================  =====================================================================

The sixth build took its taps within 2 ps of the mean::

   u_gate_port.u_icg          on delaynet_29_clk    (277.9 ps), its flops 53.4 ps below it, 1.8 ps off the mean
   u_gate_tile_end.u_icg      on clknet_leaf_57_clk (268.0 ps), its flops 61.9 ps below it, 1.1 ps off the mean
   u_gate_tile_end_max.u_icg  on clknet_leaf_1_clk  (267.7 ps), its flops 64.3 ps below it, 0.5 ps off the mean

The script added 472 cells (78 flops, three clock gates, three root buffers,
20 repair buffers and 368 logic cells) and removed the same 125 gates as in
run 14. The route stage started with the two pins of ``eco/tile_end_max_access.txt``
and routed 2,932 nets in one attempt, 1,212 s at 30.3 GB, with no violation.
The chains took the new flops as in run 14 (chains 0, 1, 2 and 4 at 364 to
374 flops, chain 47 at 259).

The hold ECO stage found four endpoints under 6 ps in ``func``::

   u_core_counters.beat_user_q/SI          -10.94 (SS)  -11.36 (FF)
   g_bank[1].u_bank.s3_incr[9]/D            35.28         3.65
   g_bank[7].u_bank.s3_data[10]/SI          25.65         3.86
   g_bank[1].u_bank.s3_incr[20]/D           40.34         5.85

Three were mended by RVT twins of their drivers (+6.23, +13.20 and +8.52 ps
at FF) and ``beat_user_q`` by one delay cell; the detailed route of 23 nets
was clean. The final stage's figures::

   Routed ss: setup WNS 5.0 ps TNS 0.0 ps, hold WNS 8.9 ps TNS 0.0 ps
   Routed ff: setup WNS 259.5 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps
   Routed clk: 16706 registers, insertion at ss min 328.7 mean 350.2 max 375.1 ps, spread 46.3 ps
   Routed hclk: 259 registers, insertion at ss min 190.3 mean 212.1 max 219.0 ps, spread 28.7 ps

=====================  =================  =================  ==================
Stage of the change    Time (s)           Memory (MB)        Result
=====================  =================  =================  ==================
Route                  1,212              30,338             0 violations
Hold ECO               174 and route      2,536              4 endpoints mended
Final                  124                3,027              0 antenna violations
=====================  =================  =================  ==================

CI in three lanes
=================

CI ran its 14 steps one after another and took 24 to 27 minutes at 8
threads (run 14). ``scripts/ci.sh`` now runs them in three lanes side by side,
since no step reads what a step of another lane writes: the frozen design's
function with the 4,100-tile ``frame_carry`` run, release 1.1's function in
its patched copy with the two counter carry benches, and the placement with
its checks. Each sign-off lane runs at ``CI_THREADS`` (6) and the placement at
the flow's pinned 8 threads. Every step and bar is as before, and a step that
leaves no result counts as failed. Both runs below were ``.ci/run`` from a
clean clone with an empty HOME, each beside stages of the 1.0 rebuild:

==================================  ==========  ==========
Step (seconds)                      738a41f     4bab7e9
==================================  ==========  ==========
function                            233         247
frame_carry                         358         364
tile_end_max_function               289         320
counter_carry, counter_carry_fault  23, 17      23, 21
place                               378         434
scan                                133         148
early                               103         95
Whole run                           17.5 min    12.1 min
==================================  ==========  ==========

At 738a41f ``frame_carry`` and the carry benches ran ahead of the placement
in one lane, beside the clock tree and global route stages; 4bab7e9 moved
them into the other two lanes, beside the hold ECO, final and views stages.

=====================  =================  =================  ==================
Figure                 1.0 (runs 12, 15)  1.1 (run 14)       1.1 (run 15)
=====================  =================  =================  ==================
Setup, SS              +9.8 ps            +6.9 ps            +5.0 ps
Hold, FF               +4.1 ps            +6.1 ps            +6.2 ps
Hold, SS               +18.8 ps           +19.9 ps           +20.0 ps
clk spread, SS         45.3 ps            53.6 ps            46.3 ps
clk insertion, SS      327.9 to 373.2     320.9 to 374.5     328.7 to 375.1
hclk spread, SS        19.6 ps            27.2 ps            28.7 ps
Worst slew, SS         under 0.32 ns      0.371 ns           0.289 ns
Clock pin slew, TT     under 60 ps        62.4 ps            54.6 ps
Cells added, removed   n/a                455, 125           473, 125
Nets rerouted          n/a                2,858              2,975
=====================  =================  =================  ==================

The tightest setup path of release 1.1 runs from ``u_merge.u_drain.drain_col[2]``
to the enable of the crossbar's clock gate of bank 1, slot 0, a path of
release 1.0 (whose worst slack was +9.8 ps) rerouted around the new cells; the
tightest hold at FF is +6.2 ps on the bank 1 S3 endpoint that the hold ECO
stage gave an RVT driver.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` ran from the clean checkout, moved
to 4de418b, where ``signoff/pending`` is empty. Every 1.0 stage was up to
date, so it ran the sign-off command and the own checks of release 1.0, the
views of release 1.1 in its copy, and the sign-off command and own checks of
release 1.1. It ended with exit status 0 in 45 minutes::

   SIGNOFF PASS carambola_ipa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 5 passed, 0 failed        (release 1.0)
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed   (worst slew 0.2887 ns at SS)
   PASS  clocks       16 of 16 items passed   (clock pin slew 54.633 ps at TT, tile_end_open/CLK)
   PASS  slack        36 of 36 items passed   (setup +5.049 ps SS, hold +6.225 ps FF)
   PASS  mutants      2 of 2 items passed     (29 of 30, 20 of 20 in control logic)
   PASS  ir           2 of 2 items passed     (1.89%, 13.2 mV)
   PASS  goals        8 of 8 items passed     (473 added, 125 removed, 2,975 nets)
   SIGNOFF PASS carambola_ipa-tile_end_max: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   own checks: 5 passed, 0 failed        (release 1.1)

The lock is not applicable in the copy, which has no locked files beside it;
``make tile-end-max-signoff`` compares it from the repository's root first
(PASS). The record of release 1.0 came out byte for byte as committed, and
that of release 1.1 changed in the figures of the table above.

Own checks on release 1.1: floorplan and scan targets 22 of 22 (starting
utilization 48.04%, utilization 58.49%, 48 chains of 259 to 374 flops), scan
shift 50 of 50 through every chain, reset 18 of 18 on RTL and the final
netlist, shares 5 of 5 (SLVT 0.96%, clock-gated 98.81%), clock 5 of 5 (spread
46.3 ps at SS against 60 ps). Power is 90.7 mW on the workload at TT, 75.2 mW
of it in the register files; power, IR drop and the register file paths rest
on the typical-only macro model and are estimates.

Release runs
============

From the same checkout, with the recorded rows in place,
``signoff run --release`` gave::

   SIGNOFF PASS carambola_ipa-tile_end_max: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS carambola_ipa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first ran in the patched copy (record 21 of 21), the second from the
repository's root with the lock compared (record 21 of 21). Each took about
14 minutes at up to 25 GB.

.. image:: 15_tile_end_max.png

The picture shows the die with the 472 cells that the script added in red,
grown to 1.4 um; the delay cell of the hold ECO stage is not marked. Most lie
in the south band beside the counters and the register slave, between the
register files; the few in the core are repair buffers and the flops on the
bare clock, placed where their pins are.

What was not run
================

* No flat timing in a parent: the 6 ps hold margin stands in for it.
* The hand-made mutant runs and the ``frame_carry`` bench were not repeated
  on the netlist of release 1.1; CI runs both on RTL.
* ``make signoff`` did not start from a checkout of the release commit itself:
  the checkout was made at 09ce0b3 and moved forward, as described above,
  with the build folder empty at its start.
