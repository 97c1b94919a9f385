====================================================
Release 1.2: tile input repair, full run of the flow
====================================================

Release 1.2 repairs two defects of the tile input (``ipa_stream_in``) that
releases 1.0 and 1.1 share. The TILE_END_MAX RTL of release 1.1 was taken into
``rtl/`` first (commit 89ca609, ``eco/tile_end_max.patch`` applied in place),
so this layout is a full run of the flow from an empty build folder, with the
outline, pins and floorplan frozen at release 1.0.

The defects
===========

The port admits a ``tuser`` beat between tiles by the ENABLE that it sees,
and then keeps ``s_axis_tready`` high for that tile. The framer looked at
ENABLE again when the beat reached the head of the two-entry input buffer. A
CTRL = 0x0 write that reached the core while the buffer or the gearbox still
held the previous tile, or while a short tile was padded, left the beat and
one more inside, 361 beats at the port and STATUS reading BUSY = 0. Behind a
``tuser`` beat that ended a short tile, the buffer also took beat 2 of the
next tile while the short tile was padded.

Each buffer entry now stores whether its ``tuser`` beat was taken with no tile
open at the port. The framer starts such an entry whatever ENABLE does, and
the input unit's share of BUSY covers it while it waits. A ``tuser`` beat
taken while a tile is open at the port (it ends a short tile or a long tile's
excess) sets ``held_user``, which holds ``s_axis_tready`` low until the
framer starts its tile with ENABLE at 1 (commit 9c9adf7).

The bench gained checks in three runs (commit 66e6dfa). Each failed on the RTL
before the repair and passes on it::

   registers:    STATUS reads 00000000 145 cycles after the tuser beat of tile 2, with 85 of its records still to come
   frame_errors: beat 2 of tile 3 transferred 2 cycles after its held tuser beat, and short tile 2 takes 432 to pad
   review:       beat 2 of tile 11 transferred behind its held tuser beat with ENABLE at 0

A separate cycle-by-cycle review of the repair, with a random simulation of
``ipa_stream_in`` alone against a model of the port at 4 and 8 lanes, found
no fault. With ENABLE held at 1 the repaired module issued the same steps,
descriptors, tile starts and frame errors as the old one. The sign-off
command's function checks on the repaired RTL: bench 16 of 16, lines 100%,
branches 99.7%, mutants 28 of 30 and 20 of 20. Survivor 3 is in the repair:
``read_pointer`` stuck at 1 in the buffer tail's admitted flag. A scratch
k-induction proof on ``ipa_stream_in`` (not committed) showed that the tail
term of the BUSY share is 1 only when BUSY is already 1 from the other terms,
so no test can catch it. The term is redundant and stays in this layout.

First attempt: clock spread
===========================

The clock tree stage's gate balance left a spread of 60.6 ps after its one
pass and 60.7 ps at the end of the stage (run 12: 40.6 ps), so the routed
spread would have passed the project's 60 ps. The early end was the Sobel
window gate 9 and crossbar slot gate 0 of bank 3, about 28 ps before the mean,
and the late end the two reset synchronizer flops on an ungated leaf, 32 ps
after it::

   CTS balanced clk: 16709 registers, insertion at ss min 367.5 mean 395.2 max 428.1 ps, spread 60.6 ps
   CTS: u_sobel.g_window\[9\].u_gate.u_icg -20.4 ps off, moved to delaynet_39_clk, now -12.4 ps

The gates of one pass are timed together in each round, but each keeps the
net of its best round, so the final set of moves is never timed as a whole.
Six Sobel window gates and three input gates had moved to the same two delay
nets. The route of that attempt was stopped, and the stage now runs the
balance up to three times, each pass from the arrivals that the last one left
(commit b264a7f). On the same tree, the passes gave:

=====  ==============  ==========
Pass   Gates off       Spread
=====  ==============  ==========
1      64 of 253       60.6 ps
2      27 of 253       48.1 ps
3      6 of 253        43.2 ps
=====  ==============  ==========

Second attempt
==============

``make final views`` at 8 threads, ``ROUTE_THREADS`` = 12, from commit
b264a7f (synthesis to global route) on.

===============  ========  ============  =============================================
Stage            Time (s)  Memory (MB)   Result
===============  ========  ============  =============================================
Synthesis        67        522           63,781 cells
Floorplan        19        843           die 208.224 x 130.140 um, 48.02% start
Placement        322       2,223         setup -42.7 ps, ideal clocks (estimate)
Clock tree       969       1,968         spread 44.3 ps, setup -1.1, hold +12.8 FF
Global route     565       3,036         no overflow, setup -9.7, hold +5.2 FF
Detailed route   5,453     30,316        0 violations, 838,296 vias, 551,650 um
ECO              133+80    2,420         2 setup swaps, 8 hold swaps
Final            147       3,017         0 antenna violations
===============  ========  ============  =============================================

The detailed route left setup 5.7 ps short at SS (TNS -32.8 ps) on seven
paths from ``u_merge.u_drain.drain_col[0]`` to the crossbar entries of bank 0,
the same kind of path that set the worst slack of releases 1.0 and 1.1. The
ECO stage had only mended hold, so it now lifts setup first, by SLVT twins on
the worst path, which keep footprint and pins (commit 8dae022)::

   ECO: setup -5.7 ps, _062363_ OR4x1_ASAP7_75t_L to OR4x1_ASAP7_75t_SL (69.4 ps arc), setup WNS 3.1 ps
   ECO: setup 3.1 ps, _092546_ AOI211x1_ASAP7_75t_L to AOI211x1_ASAP7_75t_SL (61.1 ps arc), setup WNS 5.2 ps
   ECO after swaps ff: setup WNS 258.7 ps TNS 0.0 ps, hold WNS 6.3 ps TNS 0.0 ps

Eight hold endpoints under 6 ps at FF (the merge drain word flops of slot 2,
bank 6, and one shift link) took RVT drivers. No delay cell and no wire
changed::

   Routed ss: setup WNS 5.2 ps TNS 0.0 ps, hold WNS 12.7 ps TNS 0.0 ps
   Routed ff: setup WNS 258.3 ps TNS 0.0 ps, hold WNS 6.3 ps TNS 0.0 ps
   Routed clk: 16709 registers, insertion at ss min 350.4 mean 371.8 max 393.9 ps, spread 43.5 ps

First sign-off: one clock leaf over the slew limit
==================================================

``make signoff SIGNOFF_FLAGS=--record`` on that layout gave SIGNOFF FAIL with
27 checks passed and one failed, and every own check passed (floorplan 22 of
22, scan 50 of 50, reset 18 of 18, shares 5 of 5, clock 5 of 5)::

   FAIL  clocks       14 of 16 items passed, 1027 s
   slew/func/TT: 61.053 ps (at most 60), g_bank[2].u_bank.s3_data[11]$_DFF_P_/CLK; 5 of 16968 pins over

Every other clock pin was at most 57.2 ps at SS. The five are flops of leaf
``clkbuf_3_5__f_g_bank[2].u_bank.s3_gclk`` (``BUFx16f``, 19 loads), which stood
at (52.3, 32.7) um while its flops lie at x 68.7 to 71.9 um, y 3.0 to
16.2 um. On that database its SLVT twin took the worst pin from 63.0 to
61.6 ps at SS, and the parent's SLVT twin as well gained nothing more, so the
wire sets the slew. The ECO stage now moves such a buffer to the centre of its
loads and routes its two nets again (commit a262fa5).

That alone put the leaf's flops 20 to 40 ps earlier at FF, and two shift links
that leave them missed hold (final stage: -3.6 and -1.6 ps at FF, from
``s3_data[47]`` and ``s3_data[26]`` to flops of the next leaf), because the hold
mends had been planned on the timing before the move. The stage now runs two
rounds, the second one timed again on the first one's database (commit
a236455).

Second round and sign-off
=========================

The second round found four hold endpoints under 6 ps at FF, all shift links
of that leaf. Three took RVT flops, and the fourth (``s3_data[9]/SI``,
-3.6 ps, whose driver's RVT twin gave only 4.0 ps) a delay cell; its net and
19 neighbouring nets were routed again with 0 violations. The first round's
log counts the moved buffer among its delay cells ("1 delay cells").

===============  ========  ============  =============================================
ECO step         Time (s)  Memory (MB)   Result
===============  ========  ============  =============================================
Round 1          136+68    2,418         leaf buffer moved, 2 setup swaps, 8 hold swaps, routed
Round 2          143+83    2,417         3 hold swaps, 1 delay cell, routed
Final            154       3,014         0 antenna violations
===============  ========  ============  =============================================

::

   Routed ss: setup WNS 5.1 ps TNS 0.0 ps, hold WNS 12.7 ps TNS 0.0 ps
   Routed ff: setup WNS 258.3 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps
   Routed clk: 16709 registers, insertion at ss min 350.5 mean 371.8 max 394.0 ps, spread 43.5 ps

``make signoff SIGNOFF_FLAGS=--record`` on that layout, at commit a236455::

   PASS  slack        36 of 36 items passed, 506 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  clocks       16 of 16 items passed, 1158 s
   SIGNOFF PASS carambola_ipa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========  ========  ====================================================
Own check   Result    Figures
==========  ========  ====================================================
Views       22 of 22  every view read back
Floorplan   22 of 22  frozen outline exact, 48.02% at the start
Scan        50 of 50  48 chains of 259 to 356 flops, shift through all
Reset       18 of 18  no control output unknown after reset
Shares      5 of 5    58.50% utilization, 1.00% SLVT, 98.80% clock-gated
Clock       5 of 5    spread 43.5 ps at SS, 30.5 ps at FF
==========  ========  ====================================================

===============================  ===========  ==============  ============
Figure                           Release 1.1  First sign-off  Release 1.2
===============================  ===========  ==============  ============
Setup, SS func (ps)              +5.0         +5.2            +5.1
Hold, FF (ps)                    +6.2         +6.3            +6.2
Clock pin slew, TT (ps)          54.6         61.1            50.1
Clock spread, SS (ps)            46.3         43.5            43.5
Static IR drop, VDD              1.89%        1.88%           1.88%
Power, workload at TT (mW)       90.7         90.7            90.7
Mutants                          29 of 30     28 of 30        28 of 30
===============================  ===========  ==============  ============

The power, IR drop and macro paths rest on the typical-only register file
model and are estimates. The figures are in runs/signoff.csv.

Not run: ``make signoff`` as one command from a clean checkout of a236455
(the stages were built in one build folder across the commits of this run,
from committed files), ``signoff run --release``, and rebuilds of releases
1.0 and 1.1. CI (``bash .ci/run`` from a clean clone of a262fa5 with an empty
HOME) gave 12 passed, 0 failed, in 12 minutes, beside the final stages of this
run. The commits after a262fa5 change only the ECO stage (its scripts and its
make rule), which no CI step runs, and documents.


