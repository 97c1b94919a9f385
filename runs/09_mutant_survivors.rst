================
Mutant survivors
================

At commit 51675a5 the mutants check caught 26 of 30 mutants over all modules
and 20 of 20 in control logic, which meets both bars, and left four
survivors::

   survivor 2 (all): rtl/ipa_merge_drain.v:111: 'row_index == 3'd7' inverted in 'if (rst) begin', in the logic of u_merge.u_drain.tile_end
   survivor 6 (all): rtl/ipa_core_counters.v:84: 'ones[i] & ones[i-step]' stuck at 1, in the logic of u_core_counters.g_counter[2].value
   survivor 17 (all): rtl/carambola_ipa.v:283: u_merge.u_drain.issue_wait[1] stuck at 1
   survivor 30 (all): rtl/ipa_core_counters.v:84: 'ones[i] & ones[i-step]' stuck at 0 in 'ones[i] & ones[i-step]', in the logic of u_core_counters.g_counter[2].value

The RTL is frozen, so each survivor was answered with a test or left listed
with its reason. Commit dcc7721 holds the new tests.

Drain urgency
=============

Survivors 2 and 17 sit in the drain urgency of ``ipa_merge_drain``. The
``tile_end`` flop holds whether the phase on the bank ports belongs to block
row 7, for the cycles in which no new phase loads, and ``issue_wait`` carries
the issue point's hold on each set. With ``tile_end`` inverted, every drain
phase of block rows 0 to 6 turns urgent after its first cycle, so a drain read
that lost one cycle to an update read wins the next. With ``issue_wait[1]`` at
1, every drain of an odd block row is urgent. A phase of block row 7 is urgent
in its first cycle and every bank accepts it then, so for row 7 the flop's
value never meets a pending request. What the flop does is hold 0 for the
other rows. Neither mutant changes a record, only the cycles in which drain
and update reads meet, which is why no run saw them.

The specification lets a drain read take an update's cycle only under the
urgency rule, so the test is a case where that rule matters. The new
``drain_wait`` tile is a separable ramp. In the first four output rows of block
rows 1, 2, 5 and 6 every segment updates one word of bank 7 (modes 66, 37 and
30, two words a block), each a read once the word has been written in the block
row. Every other row gives mode 50 in bank 6 only. The drains of block rows 1
and 5 need 16 reads of bank 7 while block rows 2 and 6 begin. Under the rule
they wait for the free cycles after the busy rows. No segment puts two words
into one bank, so a queue can grow only when a drain read takes an update's
cycle. ``late_updates`` now runs this tile in a third pass from a core reset and
requires BANK_STALLS to read 0. On a copy of the RTL with each mutant put in by
hand, outside the repository::

   design:      counters: TILES_IN 1 RECORDS_OUT 85 FRAME_ERRORS 0 INPUT_STALLS 685 OUTPUT_STALLS 0 BANK_STALLS 0
   survivor 2:  BENCH FAIL late_updates: BANK_STALLS reads 14 on drains that can wait for free read cycles
   survivor 17: BENCH FAIL late_updates: BANK_STALLS reads 14 on drains that can wait for free read cycles

The mutants check gives the same failures for both.

FRAME_ERRORS carry
==================

The counters in ``ipa_core_counters`` take their carries from a prefix tree of
ANDs. Survivor 6 holds the first-level AND of bits 13 and 12 at 1 in
FRAME_ERRORS, so at 4,095 the carry also flips bit 14 and the next count reads
20,480. Survivor 30 holds the carry into bit 16 at 0, which first shows at the
65,536th count. FRAME_ERRORS counts faulty tiles, and a faulty tile is padded to
full size at one step a cycle, so each one costs about 1,056 cycles, however
few beats it has. The cheapest tile is a single beat with ``tuser`` and
``tlast``.

The new ``frame_carry`` run sends 4,100 such tiles, checks every record against
the model's (the tile number moves on with each pass and wraps at 255), and
reads every counter at the end. It is 4.3 million core cycles and took 314 s on
the RTL, against 6 s for the twelve runs together. It is therefore an
``[[extra_bench]]`` in ``signoff/carambola_ipa.toml``, which counts for coverage
and mutants and is not repeated on the netlists (the bench also has its limit
of twelve runs)::

   design:      counters: TILES_IN 4100 RECORDS_OUT 348500 FRAME_ERRORS 4100 INPUT_STALLS 4322333 OUTPUT_STALLS 0 BANK_STALLS 0
   survivor 6:  BENCH FAIL frame_carry: FRAME_ERRORS reads 20484 (00005004), expected 4100

Survivor 30 stays listed. It is not equivalent, but a run that reaches it
needs 65,536 faulty tiles, about 69 million cycles or over an hour at the
bench's speed on the RTL, and no such run was made.

Results
=======

``signoff run signoff/carambola_ipa.toml -j 4 --only
lock,design,bench,coverage,mutants``, before at 51675a5 and after at dcc7721.
The lock check is not applicable in this build, which has no locked files
beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants over all modules
     - 26 of 30
     - 29 of 30
   * - Mutants in control logic
     - 20 of 20
     - 20 of 20
   * - Coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
   * - Bench: tile_cycles, tile_end_cycles, review_tile_end_cycles
     - 1,056, 143, 167
     - 1,056, 143, 167
   * - Mutants check
     - 319 s
     - 1,231 s
   * - Coverage check
     - 73 s
     - 309 s

The third pass lengthens ``late_updates`` from 7,317 to 8,925 core cycles.
The extra run sets the new times. The mutants check runs it twice without a
mutant and then once for each mutant that the twelve runs miss (survivors 6 and
30), about 210 to 260 s each, and the coverage check runs it once more. At 4
cores the function step of CI grows from 5.3 to 20.5 minutes.

Open
====

- Survivor 30, the carry into bit 16 of FRAME_ERRORS.
- The function step now takes about 20 minutes at 4 cores, which is the aim
  for the whole of CI. Taking ``frame_carry`` out of the configuration gives the
  old time back and leaves survivor 6 listed again.
- ``frame_carry`` is not run on the netlists, and it counts for nothing at a
  release, where 28 of 30 are caught without it.
- The third pass of ``late_updates`` has not yet run on the synthesized and
  final netlists. The next full sign-off runs it there.
