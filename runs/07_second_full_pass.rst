=================================
Second full pass: grid and slew
=================================

Commit a0be846 (with 2ca8c56, which changes a check only), built from an empty
build folder with ``make final views`` and ``ROUTE_THREADS`` = 12. The first
full pass (run 06) failed sign-off on static IR drop and on slew at 22 scan
inputs, and its netlist showed ``scan_out`` unknown after reset. This pass
changes the power grid, repairs slew after hold repair and on the global routes,
and gates ``scan_out`` with ``scan_en``.

Power grid
==========

The drop of run 06 sat at the macro band: the grid analyser, fed over the M9
shapes as sign-off is, put every standard-cell bin under 11 mV and the register
files at 25 to 66 mV. Each register file draws its power through M4 stripes,
which the macro grid's M5 straps tie to M6, and the nearest VDD M7 strap was up
to 40 um away, so M6 carried the macro's current sideways. Grid variants were
compared with ``scripts/ir_estimate.tcl`` on the placed design of commit
5a9bad9 (default activities, 2 mW added to each register file, SS, 0.63 V)::

   M7 pitch  macro M5 pitch   VDD              VSS
   43.2 um   2.16 um          66.2 mV 10.51%   55.7 mV 8.84%   (run 06 grid)
   10.8 um   2.16 um          17.0 mV  2.70%   14.5 mV 2.31%
   10.8 um   1.08 um          14.7 mV  2.33%   12.2 mV 1.94%
    7.2 um   2.16 um          13.1 mV  2.08%   10.9 mV 1.72%
    7.2 um   1.08 um          10.8 mV  1.72%    8.5 mV 1.35%   (this pass)

The estimate for the run 06 grid (10.5% and 8.8%) lies close to sign-off's
9.4% and 8.6% on that layout. Wider M6 straps (0.576 um at 10.8 um M7 pitch:
2.39%) and M7 straps of a macro grid over each register file (3.12%) did less.
The last row was taken: a VDD and VSS pair of M7 straps every 7.2 um and macro
M5 straps every 1.08 um. At global route M7 carries 0.72% of its capacity in
signals, so the straps cost routing nothing that it used. The same estimate on
this pass's clock tree database gives 1.72% on VDD and 1.35% on VSS.

Slew and hold
=============

Hold repair after the clock tree puts delay cells on shift links, and on the
links between clock groups those cells drive long wires. ``repair_design``
after hold repair found 43 nets over the slew limit with a 20% margin, and
buffered or resized them (75 buffers, 29 resized), after which one hold
endpoint needed a buffer. On the global routes it found one more (one buffer).

Timing by stage (ps, SS setup and FF hold, the flow's estimates)::

   CTS after repair           setup +13.8   hold +9.6
   Global route               setup -18.8   hold -3.6 (SS hold -10.9)
   Global route after repair  setup +0.5    hold +9.7

Detailed route and final
========================

Detailed routing took 9,472 s at 12 threads and 30.2 GB, and ended with no
violations (passes: 27,334, 3,363, 2,307, 80, 7, 7, 0). No antenna violations.
Routed timing with the flow's own extraction (estimates, typical-only macro
model)::

   Routed ss: setup WNS 8.6 ps TNS 0.0 ps, hold WNS -11.2 ps TNS -11.2 ps
   Routed ff: setup WNS 278.3 ps TNS 0.0 ps, hold WNS -2.4 ps TNS -2.4 ps
   Routed clk: 16644 registers, insertion at ss min 299.0 mean 348.5 max 381.3 ps, spread 82.3 ps

The one hold miss runs from ``scan_in[0]`` through its port buffer to the SI pin
of ``g_bank[7].u_bank.last_write[15]``, the first flop of chain 0, at the far
end of a long wire; the capturing clock arrived 363 ps into the tree, about 20
ps later than the global-route estimate gave.

Sign-off
========

``signoff run signoff/carambola_ipa.toml`` on this layout: SIGNOFF FAIL with 24
checks passed. ``ir`` and ``electrical`` now pass: the static drop is 1.89% (13.2
mV) against 3%, and no pin is over its slew limit. Failed::

   fail hold/func/SS: -0.003481 ns (at least 0), scan_in[0] to g_bank[7].u_bank.last_write[15]$_DFF_P_/SI; 1 of 34796 endpoints miss
   fail hold/shift/SS: -0.003481 ns (at least 0), the same endpoint
   fail paths: 1 of 20 exceptions match no path in any mode: set_false_path at constraints/func.sdc:69

The exception is the setup false path to ``scan_out``: with ``scan_out`` gated by
``scan_en``, which ``func`` holds low, no path reaches the port. Commit d5f7591, after
this layout, moves that false path into the flow stages that leave ``scan_en``
free; ``make ci`` passed on it (9 of 9, placement and the early sign-off with
no exceptions miss), but it changes the flow's SDC, so the layout here was not
rebuilt with it. The ``ir`` and ``electrical`` groups also failed on their
pending rows, which nothing failed under any more; the rows were removed, and
the recorded run (``--record``, runs/signoff.csv) ran with the new pending list
and gave SIGNOFF OPEN: 26 checks passed, ``slack`` and ``exceptions`` open.

Other figures: setup +8.6 ps (SS, func), hold +3.7 ps at FF, power 90.7 mW,
utilization 58.8%, wire 548,153 um, 835,405 vias.

Own checks on the final layout: scan shift 50 of 50, reset 18 of 18 (``scan_out``
is now known after reset on the netlist), shares 5 of 5 (SLVT 1.02%, clock-gated
98.83%), clock 4 of 5: the spread of clk insertion is 82.3 ps against the
project's 60 ps. The spread's tails are whole clock-gate subtrees: the earliest
flops are those of the bank 1 write gate (322 ps after the tree), the latest
those of the bank 6 control gate and merge drain slot 2 (392 to 396 ps).
``clock_tree_synthesis -balance_levels`` gave the same tree on this design.

Open
====

- Hold at ``scan_in[0]``, 3.5 ps at SS: a delay cell in a scripted ECO on the
  routed database. A first ECO script, tried outside the flow, found 593
  endpoints under 3 ps on its own extraction of the routed database against one
  in sign-off and the flow's final report, so its extraction does not match
  theirs yet and it was not used.
- The exceptions miss goes with the next build of the moved false path.
- The clock spread (own check).
