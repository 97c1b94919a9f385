=======================
Bench rate and tile end
=======================

The first full-chip bench runs on the integrated RTL missed two targets. The
workload measured 602 cycles a tile against 600, and the ``conflicts`` run saw
a tile end of 227 to 229 cycles against 192. Both were read from the bench's
own figures::

   workload: FIGURE tile_cycles 602   (9,017 cycles over 15 intervals)
   conflicts: tile 0 last beat at cycle 1162, last record at 1389 (227 cycles)

The rate miss came from the drain. With two beat registers, an ordinary block
row took 50 cycles from ``done`` to release, and the issue point then waited
for its set after most block rows. A third beat slot and a two-entry queue of
pair beats in front of the merge engine brought release down to 37 cycles after
``done`` for ordinary rows and 46 for rows 3 and 7.

The tile-end miss came from the drain urgency. The next tile's block row 0 was
already open when block row 7 of the previous tile was drained, so those drain
reads stayed at low priority and lost every cycle to updates in the banks that
the conflict tiles load with two or three words a segment. Block row 7's drain
is now always urgent, so the updates wait instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Target
   * - workload tile_cycles
     - 602
     - 585
     - 600
   * - workload tile_end_cycles
     - not recorded
     - 165
     - 192
   * - conflicts tile_end_cycles
     - 227 to 229
     - 171
     - 192
   * - noise tile_cycles (reported only)
     - not measured
     - 643
     - none

The measured run is ``signoff run --only lock,design,bench`` at commit
f4bc60d, which passed all 14 bench items. The noise run is slower than the
target because full-scale noise spreads every segment over several words of
one bank. The specification holds only the camera-like workload to the rate,
so this is reported and not held.
