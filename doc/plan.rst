===========================
Carambola-IPA specification
===========================

Carambola-IPA finds the likely intra directions of a 64x64 luma tile ahead of
the encoder. It takes the tile with its one-sample border, computes Sobel
gradients, and builds a histogram of edge directions over the 65 angular intra
modes (2 to 66) for every 8x8, 16x16, 32x32 and 64x64 block of the tile. For
each of the 85 blocks it emits one record with the three heaviest modes and
their weights, so that the encoder cores evaluate only those candidates.

The block is hardened flat as one macro, ``carambola_ipa``, on ASAP7 at
1.0 GHz. It has about 64,000 cells after synthesis and ten SRAM macros. The top has one sizing
parameter, ``LANES``, the number of pixel lanes, which may be 4 or 8. It sets
the size of the input, Sobel, binning and crossbar units, and no other unit
depends on it. The block is built with its default of 4, because that brings
the cell count nearest the customer's figure of about 50,000 (8 lanes gave
75,563 cells after synthesis, 4 lanes give 63,655). No bench or flow overrides
it. Everything below is for 4 lanes, with the value at 8 lanes in parentheses
where it differs.

Ports, the register map and the outcome of requests that meet are specified in
Carambola-IPA ports and registers. The reference model implements the function
in this document bit for bit, and the testbench compares every record with it.

Data path
=========

Tiles arrive on an AXI4-Stream input on the core clock ``clk``. The input unit
frames them and cuts every pixel row into steps of 6 samples (10 at 8 lanes).
The Sobel unit turns each step into gradients for 4 lanes, and each binning lane
maps its
gradient to a mode and a weight. The combining crossbar sums updates of the same
mode and steers them to eight histogram banks, one SRAM macro each. When a block
row of 8x8 blocks is complete, its histograms are drained from the banks, sent
to selection and merged into the 16x16, 32x32 and 64x64 parents in two merge
memories. Selection keeps the three heaviest modes of each block and writes
records into a queue that feeds the valid/ready output. The register slave runs
on the fabric clock ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Module
     - Job
     - Stages
   * - ``ipa_stream_in``
     - AXI4-Stream slave, framing, gearbox, row and step counters, segment
       issue, row descriptors
     - 1
   * - ``ipa_sobel``
     - two-row window in flops, Gx and Gy for 4 lanes
     - 2
   * - ``ipa_bin_lane`` (x4)
     - weight, family, threshold compare tree, mode
     - 3
   * - ``ipa_xbar``
     - same-mode sums, bank and word steering, bank queues, the registered stop
     - 2
   * - ``ipa_bank`` (x8)
     - read-modify-write with forwarding, fresh bits, drain reads
     - 3
   * - ``ipa_merge``
     - drain sequencer, merge arithmetic, both merge memories, set release,
       item streams to selection
     -
   * - ``ipa_select``
     - top three modes per block, record build
     -
   * - ``ipa_record_queue``
     - 16 records of 96 bits, registered ``cand_*`` outputs
     - 1
   * - ``ipa_core_counters``
     - six 32-bit counters, clear, snapshot holding register
     -
   * - ``ipa_ahb_regs``
     - AHB-Lite slave on ``hclk``, CTRL and STATUS, counter shadows, the
       ``hclk`` side of every crossing
     -

SRAMs, clock gates and synchronizers sit behind the wrappers
``ipa_sram_64x64``, ``ipa_sram_128x64``, ``ipa_clock_gate`` and ``ipa_sync``.

Tile input
==========

Framing
-------

A tile is 66 rows of 66 10-bit samples in raster order, which is the 64x64
tile with its one-sample border. It is sent as 363 beats of 12 samples. Beat n
(counting from 1) carries tile samples 12(n-1) to 12n-1, and sample t lies in
row t div 66, column t mod 66. A beat with ``s_axis_tuser`` set always starts a
new tile and is its beat 1. A normal tile has ``s_axis_tlast`` on beat 363 and
on no other beat.

Each tile started since the end of the last core reset gets a tile number,
counting from 0 and wrapping after 255. Every record carries it.

ENABLE decides whether a tile starts. A tile is open at the port from its
``tuser`` beat to the next beat with ``tlast``. While no tile is open,
``s_axis_tready`` follows ENABLE, and a ``tuser`` beat taken then starts its
tile whatever ENABLE does afterwards. A tile that has started completes.

Frame errors
------------

A tile that departs from the normal framing is faulty. It still gives all 85
records and is counted once in FRAME_ERRORS. There are two kinds.

A short tile has ``tlast`` on beat n < 363, or is ended by a beat with
``tuser`` that arrives as beat n+1 <= 363. Such a tile has n beats, and every
sample from index 12n on is zero. The beat with ``tuser`` is not part of the
short tile. It is held at the input, and no later beat is accepted, until the
short tile has been padded to its full size and the next tile has started with
it as beat 1.

A long tile is one whose beat 363 arrives without ``tlast``. The tile uses
beats 1 to 363 as they are. The beats after it are dropped up to and including
the next beat with ``tlast``, unless a beat with ``tuser`` comes first. That
beat is held in the same way, with no padding to wait for.

A held ``tuser`` beat starts its tile only while the core sees ENABLE at 1.
The ``tuser`` beat that follows a short tile ended by ``tlast`` is not held,
because no tile is open at the port when it arrives.

Beats without ``tuser`` that arrive between tiles (after a tile has ended and
before the next ``tuser`` beat) are dropped. They make no tile faulty. After a
core reset, beats are dropped in the same way until a beat with ``tuser``
arrives.

The frame-error bit of a record depends only on where the input went wrong. For
a short tile of n beats, the first missing sample lies in row
ri = (12n) div 66. For a long tile, ri = 65. Output row o uses input rows o to
o+2, so the first output row that sees the error is o_err = max(0, ri - 2),
which lies in block row E = o_err div 8. Every record of the tile whose block
row of completion k (see `Records`_) is E or later has the frame-error bit set,
and every other record has it clear. The bit is fixed when block row k is issued
and travels with that row, so it never depends on output timing or back
pressure, and a record that is already in the record queue never changes.

.. list-table::
   :header-rows: 1
   :widths: 60 14 13 13

   * - Tile
     - n
     - ri
     - E
   * - single beat with ``tuser`` and ``tlast``
     - 1
     - 0
     - 0
   * - ``tlast`` on beat 100
     - 100
     - 18
     - 2
   * - ``tuser`` arrives as beat 301
     - 300
     - 54
     - 6
   * - ``tlast`` on beat 362
     - 362
     - 65
     - 7
   * - long tile
     - 363
     - 65
     - 7

In the second row, for example, rows 0 to 17 are complete, output rows 0 to 15
are exact, and the records of block rows 0 and 1 (the eight 8x8 records of each
and the four 16x16 records after block row 1) have the bit clear.

Gearbox
-------

The gearbox in ``ipa_stream_in`` turns beats into steps. A step is
LANES + 2 = 6 samples of one input row r, columns 4s to 4s+5, for step s = 0 to
15. Every row takes exactly 64 / LANES = 16 steps (8 at 8 lanes), whatever its
alignment to the beats, and neighbouring steps overlap by two columns, because
lane l of step s needs columns 4s+l to 4s+l+2. The last step of a row also
carries columns 64 and 65, which only the window keeps. The gearbox takes up to
12 samples a cycle and issues one step a cycle whenever the samples for it are
there.

Rows 0 and 1 of a tile only load the window. From row 2 on, step s of input row
r is the segment of output row o = r - 2 in block column c = s div 2 (c = s at
8 lanes). A segment is therefore 4 consecutive output samples of one row inside
one 8x8 block, a tile is 64 x 16 = 1,024 segments (512 at 8 lanes), and all 4
updates of a segment fall into the same block. Each segment carries a tag with
its block column, its set (block row parity), and a ``last`` flag on the last
segment of output row 8k+7, the last segment of block row k. The padding of a
short tile is issued as ordinary steps of zero samples.

Gradients
=========

The border is part of the tile. Output sample (y, x), for y and x from 1 to 64,
uses the 3x3 neighbourhood of the 66x66 tile P::

   Gx = (P[y-1][x+1] + 2 P[y][x+1] + P[y+1][x+1])
      - (P[y-1][x-1] + 2 P[y][x-1] + P[y+1][x-1])
   Gy = (P[y+1][x-1] + 2 P[y+1][x] + P[y+1][x+1])
      - (P[y-1][x-1] + 2 P[y-1][x] + P[y-1][x+1])

Its output row is o = y - 1 and column u = x - 1, so it belongs to the 8x8 block
in column c = u div 8 and block row k = o div 8. Each gradient is at most
4 x 1023 = 4092 in magnitude and fits 13 bits signed. The window holds input
rows r-2 and r-1 in flops (2 x 66 x 10 bits). Step s reads columns 8s to 8s+9 of
both window rows and of the new row, then moves columns 8s to 8s+7 (8s to 8s+9
at s = 7) one row up in the window.

Binning
=======

With ax = \|Gx\| and ay = \|Gy\|, the weight is (ax + ay) >> 5, truncated, from 0 to
255. A gradient of weight 0 adds nothing. This includes Gx = Gy = 0, so no
special case is needed for a flat area.

The mode is the intra mode whose direction is nearest to the edge, which is the
gradient turned by 90 degrees. If ay >= ax the gradient is in family H, with
mn = ax and mx = ay. Otherwise it is in family V, with mn = ay and mx = ax. The
boundaries between neighbouring modes lie at the midpoints between the intra
angles (in 1/32 sample), and K holds twice those midpoints.

====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
idx   0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15  16
a     0   1   2   3   4   6   8   10  12  14  16  18  20  23  26  29  32
K     1   3   5   7   10  14  18  22  26  30  34  38  43  49  55  61
====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Here a is the intra angle of mode 18 - idx, 18 + idx, 50 - idx or 50 + idx, and the K
entry under idx is a(idx) + a(idx+1), the boundary towards the next mode out.
So K = 1, 3, 5, 7, 10, 14, 18, 22, 26, 30, 34, 38, 43, 49, 55, 61, and

* idx = the number of entries k of K with 64 mn > k mx,
* same = (Gx > 0 and Gy > 0) or (Gx < 0 and Gy < 0),
* mode = 18 - idx (H, same), 18 + idx (H, not same), 50 + idx (V, same) or
  50 - idx (V, not same).

The compare is strict, so a gradient that lies exactly on a boundary goes to the
mode nearer the axis (18 or 50). For example, Gx = 128 and Gy = 20 is family V
with 64 x 20 = 1280 = 10 x 128, exactly on the boundary between modes 54 and 55.
Only 1, 3, 5 and 7 pass, so idx = 4 and the mode is 54, with weight
148 >> 5 = 4. With Gy = 21 the entry 10 passes too and the mode is 55. A
diagonal gradient (ax = ay) is family H with idx = 16, so Gx = Gy = 40 gives
mode 2 and Gx = 40, Gy = -40 gives mode 34.

Histogram banks
===============

An 8x8 histogram holds one 16-bit counter per mode, the sum of the weights of
its 64 samples. It cannot overflow, because 64 x 255 = 16,320.

Mode map
--------

Each bank is one ``fakeregfile_64x64`` (1R1W, 64 words of 64 bits) behind
``ipa_sram_64x64``. A word holds four counters, counter j in bits 16j+15 to 16j.
For a mode m from 2 to 65, write m - 2 = 8q + r with q and r from 0 to 7. The
mode lives in bank (q + r) mod 8, word q div 4, counter q mod 4. Mode 66 lives
in bank 7, word 2, counter 0. Going back, counter j of word w (0 or 1) in bank b
holds mode 2 + 8q + ((b - q) mod 8) with q = 4w + j. The skew keeps the modes
that natural content favours apart (2 in bank 0, 18 in bank 2, 34 in bank 4, 50
in bank 6 and 66 in bank 7), and neither end of the 45-degree diagonal shares a
bank with the other.

The table follows from the formula. Each cell is the mode held in that bank,
word and counter.

======  ===  ===  ===  ===  ===  ===  ===  ===  ===
bank    w0   w0   w0   w0   w1   w1   w1   w1   w2
        c0   c1   c2   c3   c0   c1   c2   c3   c0
======  ===  ===  ===  ===  ===  ===  ===  ===  ===
0       2    17   24   31   38   45   52   59
1       3    10   25   32   39   46   53   60
2       4    11   18   33   40   47   54   61
3       5    12   19   26   41   48   55   62
4       6    13   20   27   34   49   56   63
5       7    14   21   28   35   42   57   64
6       8    15   22   29   36   43   50   65
7       9    16   23   30   37   44   51   58   66
======  ===  ===  ===  ===  ===  ===  ===  ===  ===

Sets, slots and fresh bits
--------------------------

A bank has two sets of eight slots. Set p holds the block rows with k mod 2 = p,
and slot c of a set holds block column c. A slot has three words, of which only
bank 7 uses the third, so the word address is (8p + c) x 3 + w, from 0 to 47.
Words 48 to 63 are never used. One set is open for the updates of the current
block row while the other is drained.

Each bank keeps one fresh bit per word in flops (48 a bank). Reset sets all of
them, and the release of a set sets the fresh bits of that set. The first update
of a fresh word takes the old value as zero without a read and clears the bit. A
drain of a word that is still fresh returns zero without a read. A flat block
after a busy one in the same slot therefore reports weight 0, and the first tile
after reset never sees the power-up contents of a bank.

Updates
-------

Stage 1 of the crossbar gives each lane the sum of the weights of all valid
lanes with the same mode (at most 4 x 255 = 1020, and 2040 at 8 lanes, so the
increments are 11 bits wide) and marks the lowest
such lane as its leader. Stage 2 places each leader's sum at its bank, word and
counter. Each bank then gets one queue entry for the segment if it has any
increment, or if the segment is the ``last`` of its block row. The entry of the
last segment carries the marker that tells the bank the block row is complete.

A bank takes the head entry of its queue one word per cycle (word 0, 1, then 2
in bank 7), so an entry costs one to three cycles, and a marker-only entry one.
The read-modify-write has three stages: issue (read unless the word is fresh or
forwarded), capture of the read data in flops, and add and write of the full
word. An update whose word is in stage 2 or 3 takes the newer sum by forwarding
and issues no read, so a macro never sees a read and a write of one word in a
cycle. A bank sets ``done`` for a set when the marker of that set has passed
stage 3, which means every write of the block row has landed.

Each bank queue holds 4 segment entries. The stop is a single registered signal.
It is 1 in a cycle when any queue will hold 4 entries in that cycle, computed
from the occupancy, push and pop of the cycle before. While the stop is 1, the
issue register of ``ipa_stream_in``, both Sobel stages, all three binning stages
and both crossbar stages hold, valid bits included, and no entry is pushed. A
push happens only when the stop is 0, so a queue never holds more than 4 entries
and no segment is lost.

Drain
=====

The drain sequencer in ``ipa_merge`` takes the block rows in the order of their
row descriptors, which ``ipa_stream_in`` pushes when it issues the last segment
of a block row. For block row k in set p it waits until all eight banks have
``done`` for p, and then drains the row in beats. A beat is word w of block c
from all eight banks, and the w = 1 beat also carries bank 7's word 2 (mode 66).
So a w = 0 beat costs every bank one read, and a w = 1 beat costs bank 7 two.
The 16 beats of a block row go in Z order:

=====  =======  ==============
group  word     blocks
=====  =======  ==============
s = 0  w = 0    0, 1, 2, 3
s = 0  w = 1    0, 1, 2, 3
s = 1  w = 0    4, 5, 6, 7
s = 1  w = 1    4, 5, 6, 7
=====  =======  ==============

Two beat registers let the sequencer collect a beat every cycle or two while
the banks are free. A drain costs each bank 16 reads a block row (bank 7 24),
less the fresh words. Together with the read-free first update, a word updated
n times in a block row costs exactly n reads, its drain included.

A drain read normally takes a cycle in which the bank issues no update read. It
is urgent, and wins over an update read, which then waits, when

* the issue point is holding a block row because the set being drained has not
  been released,
* no block row is open at the issue point, because the last segment of the
  newest block row has been issued and the next block row has not started, or
* the block row being drained is block row 7.

The second case makes the drain of block row 6 urgent as soon as the tile's
input ends, so the updates of block row 7 that are still queued cannot starve
it. The third keeps the drain of block row 7 ahead of the updates of the next
tile's first block row.

When the last beat of block row k has been collected, the sequencer releases set
p. The banks set the fresh bits of set p and clear its ``done``, and the issue
point may open set p again. The issue point holds the first segment of block row
k (input row 8k+2, step 0) until set k mod 2 is released, so every set is
reopened only after its drain.

Merge
=====

A 16x16 parent is the plain sum of its four 8x8 children. A 32x32 or 64x64
parent is the sum of its four children shifted right by two after the addition.
The sum needs 18 bits and the result fits 16. Shifting after the sum matters.
Children of 10, 11, 11 and 11 give 43 >> 2 = 10, where shifting each child first
would give 8.

The merge runs as one stream in the banks' word grouping, so a parent's word
(bank b, word w) is the sum of its children's words (b, w). A pair beat (q, w)
is the counter-wise sum of the beats of blocks 2q and 2q+1 for word w, at most
32,640 a counter. Its four pair steps (q, w, i) for bank pairs i = 0 to 3 each
handle one word of bank 2i and one of bank 2i+1. The two merge memories are
``fakeregfile_128x64`` behind ``ipa_sram_128x64``. Memory 0 holds the words of
banks 0, 2, 4 and 6 and memory 1 those of banks 1, 3, 5 and 7, and a pair step
uses the same address in both.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - Region
     - Address
     - Words
     - Holds
   * - PS[q][w][i]
     - 8q + 4w + i
     - 0-31
     - 16x16 pair sums of an even block row
   * - U[q][w][i]
     - 32 + 8q + 4w + i
     - 32-63
     - finished 16x16 of block rows 1 and 5
   * - T[s][w][i]
     - 64 + 8s + 4w + i
     - 64-79
     - finished 32x32 of block row 3
   * - RT[w][i]
     - 80 + 4w + i
     - 80-87
     - 32x32 in column 0 of block row 7

Each memory uses 88 of its 128 words. The mode-66 counts of the parents live in
flops (PS66[q], U66[q], T66[s], RT66 and the held P66), and follow the same
arithmetic. Every region is single buffered. That is enough because the merge
runs in block row order, so a tile's last read of a word comes before the next
tile writes it.

In block row k, a pair step (q, w, i) does the following, with 18-bit sums.

.. list-table::
   :header-rows: 1
   :widths: 16 52 12 20

   * - Block row
     - Pair step
     - Reads
     - Write
   * - 0, 2, 4, 6
     - PS = pair
     - 0
     - PS
   * - 1, 5
     - P = pair + PS, sent to selection as 16x16 column q
     - 1
     - U[q] = P
   * - 3, 7, q even
     - P = pair + PS, sent to selection and held for the next q
     - 1
     -
   * - 3, q odd
     - P as above, R = (P + held P + U[q-1] + U[q]) >> 2, sent to selection as
       32x32 column s = q div 2
     - 3
     - T[s] = R
   * - 7, q = 1
     - P and R as above
     - 3
     - RT = R
   * - 7, q = 3
     - P and R as above, TOP = (R + T[0] + T[1] + RT) >> 2, sent to selection
       as the 64x64 block
     - 6
     -

Each memory has one read port, so a pair step takes as many cycles as it has
reads, and at least one. With 8 pair steps for each q, a block row takes

* 4 x 8 = 32 cycles for rows 0, 1, 2, 4, 5 and 6,
* 8 x (1 + 3 + 1 + 3) = 64 cycles for row 3,
* 8 x (1 + 3 + 1 + 6) = 88 cycles for row 7.

Only the last of these is on the tile-end path. The others overlap the
next block row, which lasts at least 64 cycles.

Selection and records
=====================

Selection keeps, for each block, the three modes with the highest count, in
order. Mode a beats mode b if its count is higher, or if the counts are equal
and a < b. All 65 modes take part, zero counts included, so a flat block
reports modes 2, 3 and 4 with weight 0, and a block whose only count is at
mode 3 reports modes 3, 2 and 4. Each beat goes to an 8x8 tracker as two half
items (banks 0 to 3 and banks 4 to 7). Each pair step's P, R and TOP sums go to
the parent trackers. A tracker starts from three entries of count 0 and mode 127,
which lose every tie, so they never reach a record.

Records
-------

A record is 96 bits on ``cand_data``.

======  =========================================================
Bits    Field
======  =========================================================
7:0     tile number
9:8     level (0 = 8x8, 1 = 16x16, 2 = 32x32, 3 = 64x64)
12:10   block column within its level
15:13   block row within its level
22:16   mode 0 (heaviest)
29:23   mode 1
36:30   mode 2
52:37   weight 0
68:53   weight 1
84:69   weight 2
85      frame error
95:86   zero
======  =========================================================

A weight is the count of its mode in that block, after the shifts of the
merge. The block row of completion k of a record is the block row whose drain
completes its block. For k = 0 to 7, the records of a tile leave in this order:

#. the eight 8x8 records of block row k, columns 0 to 7,
#. if k is odd, the four 16x16 records of 16x16 row (k-1)/2, columns 0 to 3,
#. if k is 3 or 7, the two 32x32 records of 32x32 row (k-3)/4, columns 0 and 1,
#. if k is 7, the 64x64 record.

That is 8 x 8 + 4 x 4 + 2 x 2 + 1 = 85 records a tile, and tiles leave in the
order they arrived. For example, the flat 8x8 block in column 3 of block row 2
of tile 5 gives the record ``000000000000000101824c05`` (hexadecimal, bit 95 on
the left).

Flow control
============

Back pressure inside the block has three parts. The registered stop holds the
front of the pipeline when a bank queue fills. The issue point holds a block row
until its set has been drained and released. A full record queue (16 records)
holds selection, which holds the merge and then the drain, because the drain
sequencer collects a beat only when the merge can take it.

So output back pressure reaches the input as follows. With ``cand_ready`` low,
the record queue fills, selection stops, the merge and the drain stop, and the
open set is not released. The issue point then holds the next block row, the
gearbox fills, and ``s_axis_tready`` goes low. Nothing is overwritten and
nothing is lost, and the input resumes when records leave again.

Throughput
----------

The sustained rate at 4 lanes must be one tile in 4,800 / 4 = 1,200 cycles on
the workload (600 at 8 lanes), and the workload meets it. The issue point is the
bottleneck, at one step a cycle.

===================================================  =======  =======
Cycles of the issue point per tile                   4 lanes  8 lanes
===================================================  =======  =======
Segments, 64 output rows x 64 / LANES                1,024    512
Window load, input rows 0 and 1                      32       16
Total without stalls                                 1,056    528
Margin for bank stalls and issue holds               144      72
Target                                               1,200    600
===================================================  =======  =======

The margin pays for segments that put two or three words into one bank, and
for urgent drain reads that push updates back. A tile takes the table's total
without stalls plus its BANK_STALLS, and the stalls depend on content. At
4 lanes camera-like tiles (a smooth texture, a slope, up to three step edges,
mild noise) take no stall. At 8 lanes the workload takes 56 stall cycles a tile
against the margin of 72 (888 over its 16 tiles and 585 cycles a tile, in the
bench's workload run with ``LANES`` = 8 in the bench and the block), and
camera-like content with more multi-word segments than the workload takes more
and can exceed 600. The bench measures both the rate and, for the busiest
tiles, the update and drain reads of each bank in each block row.

Tile-end latency
----------------

All records of a tile must have left within 192 cycles of the handshake of its
last input beat, with ``cand_ready`` held high from the tile's first beat to its
64x64 record. For a long tile the last input beat is beat 363. A short tile is
padded inside the block after its last beat, so the bound does not apply to it.
The path runs from the last beat through the bank ports and the merge memory
ports to the output. The table is built from the cycles each port needs after
the last beat.

.. list-table::
   :header-rows: 1
   :widths: 62 22 16

   * - Step
     - Port
     - Cycles
   * - Last beat into the gearbox, issue of the last two segments of output
       row 63
     - issue point
     - 4
   * - Sobel and binning
     -
     - 5
   * - Crossbar
     -
     - 2
   * - Queue ahead of and including the last entry, 4 entries of up to
       3 words
     - bank 7 read port
     - 12
   * - Drain of block row 6 still pending, urgent
     - bank 7 read port
     - 24
   * - Read-modify-write of the last word, ``done``
     -
     - 3
   * - Drain and merge of block row 7
     - merge memory read ports
     - 88
   * - Merge fill and empty (drain response, pair sum, read, add)
     -
     - 8
   * - Selection and build of the 64x64 record
     -
     - 6
   * - Seven parent records of block row 7 through the queue
     - ``cand_*``
     - 8
   * - Total
     -
     - 160

That leaves 32 cycles against 192. The merge of block row 6 (32 write cycles)
overlaps the bank steps, and the 8x8 records of block row 7 leave while its
merge still runs, because the merge is slower than the drain. The worst case is
a tile whose every segment puts three words into bank 7. There, when the last
beat is accepted, up to 10 more segments (8 in the held stages and 2 steps not
yet issued) wait behind a full queue, and at 3 cycles each the first four rows
grow from 23 to about 45 cycles, which brings the total to about 180. Since the
drains of block rows 6 and 7 stay urgent from the last segment on, a next tile
that follows at once cannot lengthen this path.

At 4 lanes the issue point takes 4.1 samples a cycle against the 12 that the
input delivers, so the input buffer fills and the last beat is accepted only a
few steps before the last segment. The table therefore holds at both lane
counts. The bench measures 143 cycles on the workload and 167 on the
``conflicts`` tiles at 4 lanes (165 and 171 at 8 lanes).

Release 1.1 adds the read-only register TILE_END_MAX, which holds the
largest tile end of any normal tile since the last core reset or CLEAR,
measured from the handshake of its last beat to that of its 64x64 record in
``clk`` cycles, whatever ``cand_ready`` does, and saturating at 0xFFFF.
Which tiles are measured, and what a CLEAR, a snapshot or a reset does to a
measurement in flight, is given in Carambola-IPA ports and registers, Tile end
register.

Resets, enable and crossings
============================

The core domain (``clk``) holds everything but the register slave, and the
fabric domain (``hclk``) holds the AHB-Lite slave, its registers and the
``hclk`` side of each crossing. All flops have a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous one. Only control state is reset
(valid bits, state machines, counters, pointers and fresh bits). A clock gate
that feeds reset flops has its domain's reset ORed into its enable, so a reset
reaches every flop whatever the enables do.

``rst_n`` is asynchronous and goes through a two-flop synchronizer on ``clk``.
A core reset alone drops the tile in flight, empties the pipeline, the bank
queues and the record queue, sets every fresh bit and frees both sets, clears
the six counters, TILE_END_MAX (release 1.1) and the tile number, and holds ``s_axis_tready`` and
``cand_valid`` low until it ends. The register slave keeps its values and keeps
serving the bus.

``hresetn`` is synchronous to ``hclk`` and reaches the slave's flops through
logic only, so the first address phase after its release is served. A fabric
reset alone returns the registers to their reset values, which clears ENABLE.
The core finishes the tile in flight, records included, and then accepts no new
tile. The core counters keep counting.

ENABLE decides only whether a tile starts, by the rules of Framing and Frame
errors.

======================  =============  ===============================================
Crossing                Direction      Method
======================  =============  ===============================================
ENABLE                  hclk to clk    level, two-flop synchronizer
CLEAR                   hclk to clk    request level, two-flop synchronizer, and an
                                       acknowledge level back on its own synchronizer
core reset state        clk to hclk    level, two-flop synchronizer
BUSY, ENABLED           clk to hclk    levels, one two-flop synchronizer each
counter snapshot        clk to hclk    request toggle (hclk to clk) and acknowledge
                                       toggle (clk to hclk), both two-flop
                                       synchronized, data held in a core holding
                                       register while the hclk side copies it
======================  =============  ===============================================

The ``hclk`` side keeps a shadow copy of all six counters, and from release
1.1 of TILE_END_MAX, and refreshes it continuously. The core side loads its
holding register with all of them in one cycle, only in answer to a request and never while in reset. The ``hclk``
side copies the holding register when the acknowledge arrives, and skips the
copy on the first handshake after its own reset, so a copy never mixes values
from before and after a reset on either side.

The core clears the counters once for each CLEAR request it sees and
acknowledges it, and the ``hclk`` side drops the request when the acknowledge
arrives. A CLEAR written while the previous one is still being acknowledged
waits for it. A level with an acknowledge is used rather than a toggle, because
a fabric reset would flip a toggle and clear the counters, while it only drops a
request. What a register read returns during
and after each reset is given in Carambola-IPA ports and registers, Resets.

Floorplan
=========

Outline
-------

The outline is a rectangle of 1.6:1, width to height, at 48% starting
utilization, where utilization is the standard-cell area entering placement
plus the macro area, over the core area. The macros take
8 x 8.36 x 28.0 + 2 x 8.36 x 33.6 = 1,872.6 + 561.8 = 2,434.4 um2. The plan's
first estimate of 8,000 um2 of cells gave a core of about 186.5 x 116.6 um.
Trial synthesis at 4 lanes gave 9,853 um2 of cells, so the core must hold
(9,853 + 2,434) / 0.48 = 25,599 um2. At 1.6:1 and on the row and track grid
that is a core of 203.904 x 125.820 um (466 rows of 0.27 um), inside a die of
208.224 x 130.140 um, at 47.9%. The 2.16 um margin is the first one at which the
core edge falls on a row boundary and on the M4 track pitch, so the macros stay on
their tracks when they are flush with the core edge.

RTL freeze
----------

The RTL is frozen at commit 7aa52a2, the last change to ``rtl/``, built with
``LANES`` = 4. The first full pass (synthesis, scan, clock tree, global route)
called for no RTL change: setup and hold are met at both corners at global
route, global routing has no overflow, and the scan chains, the crossings and
the gate-level runs pass. The freeze fixes the outline derived above:

==========  ==========  ==========
Area        Width (um)  Height (um)
==========  ==========  ==========
Die         208.224     130.140
Core        203.904     125.820
==========  ==========  ==========

The core is 1.621:1, the nearest to 1.6:1 on the row and track grid, and the
starting utilization is 47.9%. A later change to the RTL or the outline needs a
reason from a report, a review or a failing test, and is recorded in the design
review.

The floorplan stage sets these figures as they stand and no longer derives them
from the synthesized cell area, so a netlist change (an ECO, a synthesis
setting, a new tool version) cannot move the outline. The floorplan check holds
the placed layout to exactly this die and core and prints the starting
utilization that follows from the netlist at hand.

Macros
------

Data moves from north to south and then east. The input unit and the Sobel
window sit under the north edge, with lane 0 to the west. The binning lanes sit
below them, and the crossbar's lane bus (mode, weight and valid of 4 lanes) runs
east to west above the banks.

The eight bank macros stand along the south edge in four facing pairs (banks 0
and 1, 2 and 3, 4 and 5, 6 and 7). In each pair the west macro is flipped (FN)
so that its pins face east, and the east macro is unflipped (N) so that its
pins face west, into a 14 um channel between them. Neighbouring pairs abut back
to back. Each bank slice is placed in its channel and directly north of its
pair. The two merge macros form a fifth facing pair flush with the south and
east core edges, and selection and the record queue sit directly north of them,
beside the ``cand_*`` pins. The AHB-Lite slave takes the west end of the south
band.

A facing pair is 8.36 + 14 + 8.36 = 30.72 um wide, so the ten macros and their
channels need 5 x 30.72 = 153.6 um of the 203.9 um core. The remaining 50.3 um
is split evenly, so the AHB region at the west end gets 25.2 um and the gap
before the merge pair 25.1 um. Any gap between two macros, or between a macro and the
core edge, is either zero or at least 14 um, because a narrower row gets no tap
cells. Every macro has a 2 um keep-out, which leaves 10 um of rows in each
channel. Only N and FN are used, because the macro pins and supply stripes are
on horizontal M4.

::

    north: s_axis_*
   +----------------------------------------------------------------+
   |  stream in, Sobel window and gradients (lanes 0..3, W to E)    |
   |  binning lanes 0..3                                            |
   |  ============= crossbar lane bus =============    selection    |  east:
   |      bank slices 0/1    2/3     4/5     6/7      record queue |  cand_*
   | AHB [M|ch|M][M|ch|M][M|ch|M][M|ch|M]  gap  merge [M|ch|M]      |
   +----------------------------------------------------------------+
    south: AHB-Lite, clocks, resets            (scan ports on the west edge)

Placement density
-----------------

Global placement starts from about 55% of the free core area, scan flops
included, and its target density is 0.58, so the cells spread over the whole
core. The clock tree, its repair and the hold cells add about a fifth to the
cell area after it, mostly where the cells already are. With a target of 0.62
and the scan flops swapped in after global placement, a fifth of the core
stayed empty while the packed part reached 75 to 95% in 10 um bins after the
clock tree, and the detailed router ended its first pass with 27,048
violations.

Pins
----

Pins on the north and south edges are on M5, and pins on the east and west
edges on M4. Each interface's pins are spread over the part of its edge next to
the logic that uses them: the tile input over the input unit, the AHB-Lite pins
over the AHB region, and ``cand_*`` beside the record queue. Signals route on M1
to M7.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps every
5.4 um, M7 straps, and M8 and M9 straps every 21.6 um, with the supply pins (VDD
and VSS) on the M8 and M9 straps. M6 and M8 both run east to west, so only the M7
straps join them. Over the macros, M5 straps every 1.08 um meet the macros' M4
supply stripes. The static IR drop must stay within 3% of the supply on each
rail at the workload's power, with 2 mW added for every macro.

The register files set the M7 pitch. Each draws several milliwatts through its
M4 stripes, and the macro band lies along the south edge, so the drop gathers
there. The first full pass had a VDD and VSS pair of M7 straps every 43.2 um,
which cost M7 only a few percent of its tracks; M6 then carried each macro's
current up to 40 um sideways, and the static drop was 9.4% on VDD and 8.6% on
VSS, against 3%. On the placed design, the grid analyser's estimate falls from
10.1% to 2.7% with a pair every 10.8 um and to 1.7% with a pair every 7.2 um and
the macros' M5 straps at 1.08 um rather than 2.16 um. The grid takes the last:
its M7 straps block about a fifth of M7's tracks, a layer that the first full
pass left almost empty (runs/07).

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 20 32

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty (setup, hold)
     - Domain
   * - core
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
     - everything but the register slave
   * - fabric
     - ``hclk``
     - 2.0 ns
     - 10 ns
     - 60 ps, 8 ps
     - AHB-Lite slave and its registers

The clocks are asynchronous. Two modes are signed off. In ``func``,
``scan_en`` is 0. In ``shift``, both clocks run at 100 MHz, ``scan_en`` is 1
and every clock gate is open. Setup is checked at SS, 0.63 V, 100 C, with 5%
OCV, and hold at SS and FF.

Every register group with a load enable is clocked through
``ipa_clock_gate``, the kit's ICG with ``SE`` on ``scan_en``. The tree
builder balances the subtree below each clock gate, but not the gates against
each other: on this block it left the flops of the bank 0 and 1 write gates 30
to 46 ps before the mean, and the small gates (3 to 24 flops behind their own
BUFx16f root) 15 to 25 ps after it, a spread of 68 to 82 ps against the 60 ps
target. After the tree is built, the flow therefore takes the delay from each
gate's clock pin to its flops as fixed, and moves the clock pin of every gate
whose flops stray more than 15 ps from the mean to the ungated tree net within
40 um whose arrival brings them closest to the mean. Tree buffers left without
a load are removed. The clock tree reaches the macro clock pins about 40 ps ahead of the flops that drive them, so
that input hold at the macros needs few delay cells in the channels. The macro
Liberty has only a typical view, so sign-off derates it by 10%. Read data then
arrives 240 ps after the macro clock, and inputs need 55 ps of setup and of
hold. Every read data bus is captured in flops before any arithmetic, and
figures that rest on this model are estimates.

Hold is repaired with a 15 ps margin after the clock tree and a 10 ps margin on
the global routes. Detailed routing still moves a clock arrival or a long port
wire by up to 20 ps against the global-route estimate, so the flow extracts the
routed database and times both modes at both corners. A clock tree buffer
whose loads see more than 55 ps at SS moves to the centre of its loads, and the
stage then times the mended database a second time. Where setup at SS is
under 5 ps, cells on the worst paths take their SLVT twins, which have the same
footprint, until it reaches 5 ps. A hold endpoint under
6 ps is mended in place where it can be: the cell that drives it takes its RVT
twin, which has the same footprint and pins, so no wire changes. Where that is
not enough, delay cells (``HB4xp67``) go on the endpoint's pin, legalized with
every other cell locked, and only their nets and the signal nets of the cells
beside them are routed again. In ``shift``, OpenSTA passes no clock edge through
a clock gate whose ``SE`` is held at 1, so the flow's own shift timing leaves the
gated registers out; the ``func`` timing covers them, with the same clock
arrivals, scan port budgets and ``SI`` checks.

Timing budget
=============

A stage at SS gets the period less the following items.

==================================================  ======
Item                                                ps
==================================================  ======
Period                                              1,000
Setup uncertainty                                   -30
Derate of 5% on a data path of up to 1,000 ps       -50
Derate on the clock paths below their common point  -20
Clock skew                                          -40
Scan flop clock-to-output (75) and setup (25)       -100
Logic and wire of a flop-to-flop stage              760
==================================================  ======

A stage that ends at a macro input pays the macro's 55 ps of setup instead of
the flop's 25 ps and loses the 40 ps by which the macro clock is early, which
leaves 760 + 25 - 55 - 40 = 690 ps. A row or column of the block is a short wire
at this size, so the budget is spent on logic depth, and the binning compare
tree is the deepest unit. Placed timing at the slow corner, with scan flops,
clock gates, derates and uncertainty in, must be within 5% of the period before
RTL freeze, and long paths are fixed in the RTL. LVT is the base flavour for
flops, clock buffers and logic. SLVT is used only by repair and stays under 30%
of cells, against the limit of 32%.

Test
====

Full scan uses 48 chains of at most 400 flops. The plan counted on about
11,000 flops and 40 chains, but trial synthesis gave 16,887 flops at 4 lanes
(16,644 on ``clk`` and 243 on ``hclk``, and 17,916 at 8 lanes), which 39 core
chains cannot hold. The 47 core chains hold 354 or 355 flops, which leaves
about 11% for growth in closure. Chain 47 holds the ``hclk`` domain and chains 0 to 46 the ``clk`` domain, so no
chain mixes clocks. Scan ports are declared in the RTL with ``scan_out`` tied
low, so the RTL, the LEF and the netlist agree. Once the chains are stitched,
each ``scan_out`` takes its chain's last register through an AND gate with
``scan_en``, so that it stays 0 in ``func`` as in the RTL and is never unknown
after reset, since the last register of a chain may have no reset. The flow swaps the
flops for their scan twins before global placement, so that the placer spreads
them at their final size, and stitches the chains after it. A shift path
between flops on different clock gates crosses the clock tree near its root,
where the 5% early and late derates cost 25 to 40 ps of hold at FF, so the
chains follow the clock nets: the flops of each clock gate are stitched
together, in a snake over their own area, and the gates follow each other in a
snake over the core. The sequence is cut into the 47 core chains at equal
counts, so a chain may start and end anywhere in the core. No chain ends on the
first stage of a synchronizer. The macro wrappers hold ``ren`` and ``wen`` low while
``scan_en`` is high, so chain contents never reach an array.

Verification
============

The reference model in ``model/ipa_model.py`` implements this specification,
and ``model/gen_cases.py`` writes the test inputs and the expected records into
``tests/cases/``. The testbench compares every record on ``cand_data`` with the
model's, checks the valid/ready rules and the AHB-Lite responses, and reads the
counters. Each run is chosen by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it drives
   * - ``workload``
     - 16 camera-like tiles back to back, ``cand_ready`` high. Holds the rate
       (4,800 / LANES cycles a tile) and the tile end (192 cycles).
   * - ``backpressure``
     - Random and long ``cand_ready`` low periods, one of 3,000 cycles.
   * - ``gaps``
     - Random ``tvalid`` gaps and pauses around first and last beats.
   * - ``core_reset``
     - Core reset alone in mid-tile and while records leave, with a beat
       offered in the first cycle after it.
   * - ``fabric_reset``
     - Fabric reset alone in mid-transfer and mid-snapshot, with an access in
       the first ``hclk`` cycle after it.
   * - ``registers``
     - Every register, size and error response, CLEAR in traffic and idle,
       ENABLE cleared mid-tile. From release 1.1, TILE_END_MAX on the
       ``tile_end_max`` tiles: measured tiles held at the output while stray
       beats, short tiles by ``tlast`` and by ``tuser`` and the excess beats of
       a long tile pass the port, a CLEAR, a snapshot and a fabric reset during
       a hold, holds of exactly 65,534, 65,536 and 65,535 cycles, ``tlast`` on
       beat 362 before a stray ``tlast``, a single-beat tile as beat 363, 363
       stray beats after a core reset, ``tlast`` on beat 364, core resets with
       a tile held and after beat 360, and the decode around 0x20.
   * - ``frame_errors``
     - Short tiles by ``tlast`` and by ``tuser``, long tiles, a single-beat
       tile and stray beats.
   * - ``flat_after_busy``
     - Flat blocks in the slots of busy ones, two block rows later and in the
       next tile.
   * - ``conflicts``
     - Segments that put two or three words into one bank, so the stop holds
       the pipeline.
   * - ``noise``
     - Full-scale noise. Its rate is reported and not held.
   * - ``late_updates``
     - A backlog in bank 7 at the end of every block row, so the last update
       of a block lands just before its drain may read it. Then a tile whose
       block rows 1, 2, 5 and 6 begin with a read of bank 7 in every segment,
       where the drains of block rows 1 and 5 must wait for free read cycles
       and BANK_STALLS must stay 0.
   * - ``review``
     - A starved drain of block row 6, long output stops on single-mode ramps,
       an early ``tlast`` while a record is held, and ``tuser`` after a missing
       ``tlast``.

The twelve runs do not reach the carries of FRAME_ERRORS. A further run of the
bench and a small bench of its own cover them, and CI runs both outside the
sign-off command. The ``frame_carry`` run sends 4,100 single-beat tiles and reads FRAME_ERRORS past
the carry out of its low twelve bits. Every tile is padded to full size, which
makes the run about 4.3 million core cycles long, so it runs once on the RTL
and not on the netlists. The carry into bit 16 would need 65,536 such tiles, so
``tb/counter_carry_tb.sv`` loads the counter instead, to 4,093 and to 65,533,
and sends four faulty tiles from each load. It reaches the counter by its
hierarchical name, which the sign-off command does not allow in a bench and
which its mutated netlists do not have. ``make check-counter-carry`` runs it, and
``make check-counter-carry-fault`` must see it fail on a copy of the counters
with the carry into bit 16 held at 0.

Every run with ``cand_ready`` held high asserts the tile-end bound. From
release 1.1, every run also measures the tile end of each normal tile at the
ports and compares the largest with TILE_END_MAX at its end. Where
``cand_ready`` stays high, the register must equal the run's worst tile end.
The
project's own checks cover what the sign-off command does not measure: the
floorplan and scan targets, a shift simulation through every chain, a
four-state reset simulation, the SLVT and clock-gated shares, and skew and
insertion delay.
