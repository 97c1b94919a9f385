======================================
Placement density and scan chain order
======================================

The graded-adjustment route of the previous record (commit 49ec8e4) was run
again with the router's report written after every pass (commit c0bfadc, same
database). It repeats exactly at 8 threads, and its second pass went on::

   [INFO DRT-0199]   Number of violations = 27048.    (pass 1, 34 min)
   [INFO DRT-0199]   Number of violations = 4026.     (pass 2, 42 min)
       Completing 30% with 3428 violations.          (pass 3, stopped)

The report after pass 2 puts the violations where the cells are densest. By
type, 1,233 are end-of-line keep-out on M2, 549 and 361 rechecks on M2 and M3,
544 spacing on M3 and 232 end-of-line spacing on M2. The 10 um tiles with the
most violations are at (80, 100), (170, 90), (180, 90), (170, 80) and
(180, 70) um, with 64 to 96 each.

Cell density
============

``scripts/density_map.tcl`` divides each 10 um bin's cell area by its area
outside the macros. On the placed database the densest bins were at 70 to 74%,
with 15 bins nearly empty at the north corners, because global placement packed
to its target of 0.62 from a start of 49% and the scan swap after it grew every
flop by a fifth. After the clock tree the same bins were at 85 to 95%::

   placed:      60-65%: 46 bins   65-70%: 47 bins   70-75%: 5 bins
   clock tree:  75-80%: 26 bins   80-85%: 29 bins   85-90%: 8 bins   90-95%: 6 bins
   dense bin at (190, 90) um: 95%

The growth came from hold repair. Between the placed and the clock-tree
database the cells added were 1,288 um2 of HB4xp67 hold cells, 468 um2 of
BUFx16f and 180 um2 of other buffers. The database holds 12,619 HB4xp67 cells;
the repair's own message counted 918 hold buffers, which is the figure that the
previous record gave, and it was wrong. Before repair 13,796 endpoints missed
hold at FF, nearly one per shift link: the chains followed location alone, so
almost every link joined flops under different clock gates, whose clock paths
part near the root. With 5% early and late derates on about 270 ps of insertion
at FF, such a link loses 25 to 40 ps of hold, against the +15.6 ps that a link
has with ideal clocks.

Changes
=======

Both changes are in the flow; the RTL is unchanged (commit e849338).

- The flops take their scan masters before global placement
  (``flow/scan_swap.tcl``), and the target density is 0.58, a few points above
  the start of about 55%, so the cells spread over the whole core.
- The chains follow the clock nets (``flow/scan.tcl``): the flops of each clock
  gate are stitched together in a snake over their own area, the gates follow
  each other in a snake over the core, and the sequence is cut into the 47 core
  chains at equal counts (354 or 355 flops; chain 47 holds the 243 ``hclk``
  flops). 251 core and 4 fabric clock groups.

Result at the clock tree and global route (8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (49ec8e4)
     - After (e849338)
   * - Placed SS setup WNS / TNS (ps, estimate)
     - +27.9 / 0
     - -8.4 / -40.3
   * - Hold endpoints at FF before repair
     - 13,796 (TNS -25.1 ns)
     - 3,659 (TNS -6.0 ns)
   * - HB4xp67 cells in the database
     - 12,619
     - 3,470
   * - Utilization after the tree
     - 62%
     - 59%
   * - Densest 10 um bin after the tree
     - 95%
     - 76% (one bin; 16 at 65 to 70%)
   * - Global route wire length (um)
     - 599,071
     - 682,958
   * - Global route overflow
     - 0
     - 0
   * - SS setup / SS hold / FF hold after global-route repair (ps, estimate)
     - +0.2 / +23.4 / +5.6
     - +2.3 / +13.9 / +10.1

Spreading costs wire: 14% more at global route, and the placed estimate lost
36 ps of setup, which repair after the tree recovered. The floorplan and scan
check passes on the placed database (21 of 21), and the shift simulation passes
through all 48 chains of the clock-tree database (50 of 50).

The detailed route of the old database was stopped in its third pass so that
the new one could use the memory (about 30 GB each).
