===========================
Carambola-IPA design review
===========================

The plan was reviewed against the requirements alone, by working concrete
cases through it. A second review then worked cases through the revised plan.
Each later change to the architecture gets the same review, in the last table.
Each row gives the failing case, its severity, the fix as the design now stands
(or the reason for none), and the test or run that covers it. Bench runs are
named by their plusarg.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A credit loop at the issue point, where modes are not yet known, admits
       one segment per loop, and without credits a small queue overflows.
     - serious
     - One registered stop holds every stage from the issue register to the
       crossbar output. Queues hold 4 segment entries and the stop comes from
       the next occupancy.
     - ``conflicts`` with the queue overflow assertion, ``workload`` rate
   * - 2
     - A flat block drains the stale counts of the busy block that used its
       slot before, and the first tile after reset drains unknown values.
     - serious
     - A fresh bit per word, set by reset and by the release of its set. A
       fresh word reads as zero without a read.
     - ``flat_after_busy``, four-state reset simulation
   * - 3
     - A double-buffered 16x16 store needs 130 words in a 128-word macro.
     - serious
     - Single-buffered streaming merge. Both memories are split by bank parity
       and use 88 of 128 words.
     - ``workload`` with back-to-back tiles, address range assertion in the
       macro models
   * - 4
     - Draining every word on top of an update read per segment oversubscribes
       a bank's read port on oriented texture.
     - serious
     - The first update of a fresh word needs no read, so a word updated n times
       costs n reads with its drain. Drain reads take free cycles and are urgent
       only by the rule in the specification, Drain.
     - ``workload`` rate and per-bank read report, ``conflicts``,
       ``late_updates`` (drains that wait out busy rows of bank 7)
   * - 5
     - Reading the merge store through one port cannot meet the tile-end table.
     - serious
     - Streaming merge over both memories, 88 cycles for block row 7. The
       tile-end table needs 160 of 192 cycles.
     - tile-end assertion in every run with ``cand_ready`` high
   * - 6
     - Modes 2 and 66 share bank 0, so noisy 45-degree texture needs two bank-0
       cycles a segment.
     - serious
     - Mode 66 lives in bank 7, word 2.
     - ``workload`` noisy 45-degree tiles, ``tests/test_model.py`` bank table
   * - 7
     - Framing by beat count never recovers after a core reset in mid-tile or a
       tile of the wrong length.
     - serious
     - Tiles are framed by ``tuser`` and ``tlast``. Faulty tiles are padded or
       cut, flagged and counted. After a core reset beats are dropped until
       ``tuser``.
     - ``frame_errors``, ``core_reset``
   * - 8
     - The first AHB transfer after a fabric reset is lost behind a reset
       synchronizer.
     - serious
     - ``hresetn`` is a synchronous input used through logic only.
     - ``fabric_reset``, write and read back in the first cycle after release
   * - 9
     - Synchronous resets miss flops behind closed clock gates, so ENABLE stays
       1 after a fabric reset.
     - serious
     - Each domain's reset is ORed into the enable of every gate that feeds
       reset flops.
     - four-state reset simulation, ``fabric_reset`` with ENABLE set
   * - 10
     - M6 and M8 both run east to west, so the lower grid never reaches the
       supply pins.
     - serious
     - M7 straps join M6 to M8 (every 7.2 um since the first full pass, for
       the drop at the macros).
     - signoff grid and ir
   * - 11
     - STATUS cannot show the core in reset, because the snapshot's core side is
       itself in reset.
     - minor
     - The core reset state crosses on its own synchronizer.
     - ``core_reset`` (STATUS read with ``rst_n`` low), ``registers``
   * - 12
     - The macro model's same-word read and write assertion fires on forwarding
       and during scan shift.
     - minor
     - No read is issued for a word in stage 2 or 3. The wrappers hold ``ren``
       and ``wen`` low while ``scan_en`` is high.
     - macro model assertions in every run, scan shift simulation
   * - 13
     - The stage budget leaves out the scan flop overhead, the clock path derate
       and the early macro clock.
     - minor
     - 760 ps for a flop-to-flop stage, 690 ps into a macro.
     - signoff timing
   * - 14
     - At 8 samples a cycle the window load takes 16.5 cycles, not 11.
     - minor
     - The gearbox takes up to 12 samples a cycle. The load is counted as 16
       issue steps, which leaves 72 cycles of margin in 600.
     - ``workload`` rate

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The tile-end budget leaves out block row 6, whose drain reads can be
       starved by the updates of block row 7.
     - serious
     - The drain of block row 6 is urgent once the tile's last segment is
       issued, and the drain of block row 7 always. The tile-end table counts
       the pending row-6 drain, 160 cycles, about 180 in the worst case.
     - ``review`` (block row 7 in bank 0 words 0 and 1 against a row-6
       drain in bank 0, 167 cycles), tile-end assertion in every run
   * - 2
     - Output back pressure does not reliably stop the pixel stream, so a set
       can be reopened before it has been drained.
     - serious
     - A set is released only after its drain, the issue point holds a block
       row until its set is released, and a full record queue holds selection,
       merge and drain.
     - ``review`` (single-mode ramps, output held for over 1,000 cycles),
       ``backpressure``
   * - 3
     - The frame-error bit changes a queued record and depends on output
       timing.
     - serious
     - The bit is set from block row E on, by input position only, and fixed
       when the block row is issued. Queued records never change.
     - ``review`` (early ``tlast`` taken while the tile's first record is
       held), ``frame_errors``, ``tests/test_model.py``
   * - 4
     - After a missing ``tlast``, the rules for excess beats and for a ``tuser``
       beat disagree.
     - serious
     - A ``tuser`` beat always ends the tile in flight, also while excess beats
       are dropped, and is beat 1 of the next tile. It is held while a short
       tile is padded.
     - ``review`` (long tile followed at once by a good tile, ``tuser`` as
       beat 200), ``frame_errors``

Architecture changes
====================

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 34 24

   * - No.
     - Case that could break the change
     - Severity
     - Answer
     - Covered by
   * - 1
     - No final-count capture. On texture that keeps a bank's read port busy
       every cycle, drain reads never find a free cycle and the set is never
       released.
     - serious
     - The drain turns urgent when the issue point waits for its set, and then
       runs at the pace of the merge. The holds this costs come out of the
       72-cycle margin, and the bench reports them.
     - ``conflicts``, ``workload`` rate
   * - 2
     - Bank-parallel beats in Z order and merge memories split by bank parity.
       Block row 7 needs six reads a pair step, and the next tile's first block
       row could overwrite a pair sum not yet read.
     - serious
     - The tile-end table counts 88 cycles for block row 7. The merge runs in
       block row order, so the last read of a word comes before the next write.
     - tile-end assertion in every run, macro model assertions,
       ``tests/test_model.py`` parent sums and mode 66
   * - 3
     - Release after drain and the issue hold. With ``cand_ready`` low for a
       long time, the issue point waits for a set whose drain waits for a full
       record queue.
     - serious
     - The chain of waits ends at ``cand_ready`` alone, so the input stops
       with nothing lost and resumes when records leave.
     - ``backpressure``, ``gaps``
   * - 4
     - Frame-error bit by position and the ``tuser`` rule. A ``tuser`` beat
       arrives while a short tile is padded and its records are queued.
     - serious
     - The held beat starts the next tile after the padding, and queued records
       are never touched.
     - ``frame_errors``, ``core_reset``
   * - 5
     - Queues of 4 segment entries with a registered stop. A queue at 3 entries
       takes a push in the cycle the stop is computed.
     - serious
     - The stop is computed from the next occupancy, so that push is the last
       one, and the held stages keep every segment in flight.
     - ``conflicts`` with the queue overflow assertion, ``workload`` rate
   * - 6
     - 48 scan chains in place of 40. Trial synthesis gave 17,673 flops on
       ``clk`` at 8 lanes (16,644 at 4), so 39 core chains would hold up to
       455 flops each, above the limit of 400.
     - serious
     - The scan ports grow to 48 chains. At 4 lanes the 47 core chains hold
       354 or 355 flops and chain 47 the 243 ``hclk`` flops.
     - floorplan and scan check in CI (``chain_lengths``), scan shift
       simulation
   * - 7
     - Drain urgency for block row 7. The next tile's block row 0 is open
       while row 7 drains, so without urgency row 7's drain loses every cycle
       to updates in banks loaded with two or three words a segment, and the
       tile end reaches 227 cycles.
     - serious
     - The drain of block row 7 is always urgent, so the updates of the next
       tile wait instead.
     - ``conflicts`` tile-end assertion (171 cycles)
   * - 8
     - 4 pixel lanes in place of 8. At 8 lanes synthesis gave 75,563 cells
       against about 50,000, and the lane count is the size the customer lets
       us choose. At 4 lanes a tile takes 1,056 issue cycles, and forwarding in
       the banks is used on every pair of segments of one block.
     - serious
     - The block is built with LANES = 4 (63,655 cells). The rate target is
       4,800 / 4 = 1,200 cycles a tile, and the bench measures 1,056.
     - ``workload`` rate, every run bit-exact, tile-end assertion
   * - 9
     - Drain start. A drain that starts when the row descriptor arrives, before
       the banks report the block row done, reads a word whose last update is
       still queued.
     - serious
     - The drain of a block row starts only when every bank has set its done
       bit for that set.
     - ``late_updates`` (a backlog in bank 7 at the end of every block row)

Later changes
=============

TILE_END_MAX (release 1.1) was reviewed before its patch was written, from the
requirements and the change's plan alone: its specification text, the RTL
structure, and how the change is placed, scanned, routed and signed off on the
layout of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Hold repaired only before routing. Detailed routing moves an arrival or
       a long port wire by up to 20 ps, so a new shift link repaired to +6 ps
       on estimates can end at -14 ps at FF.
     - serious
     - The ECO's routed database goes through the hold ECO stage of the flow
       (routed extraction, both modes, both corners) with a 6 ps margin, then
       the final stage.
     - routed timing of release 1.1, run 14
   * - 2
     - The ``registers`` run of 1.0 expects ERROR at 0x20.
     - minor
     - The patched bench takes 0x20 as mapped and 0x24 as the first ERROR.
     - ``registers``
   * - 3
     - The 1.0 documents keep "eight register offsets", ERROR from 0x20, "all
       six" counters and shadows, and the reset and request tables without the
       new register.
     - minor
     - Interface and specification edited for the nine registers, with a
       section of their own for the tile end register.
     - documents
   * - 4
     - Every register of the two edited modules taken as changed would tear out
       the six incrementers and the read mux, about 600 endpoints.
     - minor
     - ``eco/cones.py`` compares each register and gate input of the two
       netlists and proves the restructured ones with Yosys: 130 differ in
       structure, 36 in function, 81 are new.
     - ``equiv`` of release 1.1, goals ``cells_added`` and ``cells_removed``
   * - 5
     - New scan flops scattered between flops of other gates add up to 124 shift
       links that cross the tree near its root.
     - minor
     - Bits behind an existing gate go between two flops of that gate, and the
       flops of a new gate or of the bare clock as one group at a boundary
       between two gates of a chain of their clock.
     - scan shift check of release 1.1, routed hold
   * - 6
     - Clock pins of the new flops left open. The three port event flops have
       no gate; 16 new bits on one leaf double its load; the new gates drive up
       to 16 flops without a root buffer.
     - minor
     - Ungated flops join the nearest ungated leaf within 10 ps of the mean.
       No leaf takes more than three new flops. A new gate with more than eight
       flops drives them through a BUFx12 root, and its clock pin goes to the
       ungated net within 40 um whose arrival puts its flops on the mean.
     - own clock check, sign-off ``clocks`` and ``electrical``
   * - 7
     - The window gate's enable has no reset term.
     - minor
     - None needed. The gate feeds only the window count, which has no reset.
       The window flag itself is a plain flop with a reset.
     - four-state reset simulation
   * - 8
     - The reason for not measuring short tiles gave "about 1,100 cycles". A
       single-beat tile is padded through 1,056 issue cycles and then takes the
       tile-end path.
     - minor
     - The text gives about 1,200 cycles or more.
     - documents
   * - 9
     - End-of-run reads miss a wrong measurement that stays below the maximum:
       ``tlast`` on beat 362 then a stray ``tlast``, a single-beat tile as beat
       363, 363 stray beats after a core reset, ``tlast`` on beat 364, and the
       saturation boundary.
     - minor
     - Each case runs alone after a CLEAR, must read 0, and a normal tile
       behind it must read its exact tile end. Tiles are held to exactly
       65,534, 65,536 and 65,535 cycles.
     - ``registers``
   * - 10
     - The wider index can alias: a write to 0x20 taken as CTRL, the read of
       0x20 behind a CTRL write, small transfers at 0x21 to 0x23, addresses
       that alias 0x20 in the low bits.
     - minor
     - The decode was right as written. Each case is tested.
     - ``registers``
   * - 11
     - The 6 ps hold margin reaches every endpoint of 1.0, with no count.
     - minor
     - Counted on the routed database of 1.0: one endpoint is under 6 ps in
       either mode (bank 1, +4.1 ps at FF). The goal on added cells allows for
       it.
     - goal ``cells_added``
   * - 12
     - The frozen table cannot hold neighbours' wires, resized or swapped
       drivers, clock arrivals, the grid or the fillers.
     - minor
     - Placement, ports, pins, pin order and outline are kept, fillers are
       excepted by name, and the gates that the sweep removes are listed. Wires
       and arrivals are judged by the timing and clock checks.
     - ``frozen``, goal ``nets_rerouted``
   * - 13
     - The overlap argument counted 48 records for block rows 0 to 4. They are
       50 (40 8x8, 8 16x16 and 2 32x32).
     - minor
     - The figure is 50. The argument holds.
     - bench overlap assertion in every run
   * - 14
     - The sign-off plan left out crossings and port skew, which the change
       touches (16 new holding-register bits, new loads on the tile ports).
     - minor
     - The crossings entry names the holding register and the shadow as a
       whole, so the new bits are listed. Both checks run on release 1.1.
     - ``crossings``, ``clocks`` of release 1.1
   * - 15
     - Underspecified: when a CLEAR takes effect, as seen at the ports.
     - minor
     - The bench accepts either outcome for a tile that completes within five
       core cycles of the CLEAR write, as for the counters.
     - ``registers``

The tile input repair of release 1.2 changes no unit or interface of the plan,
only when the input port takes a beat and when a taken ``tuser`` beat starts
its tile. It was reviewed from the requirements, Carambola-IPA ports and
registers and the RTL of ``ipa_stream_in``, by working one-beat tiles in every
position, ``tuser`` beats in a row, long tiles with and without ``tlast``,
ENABLE changing in the cycle of a push or a start, a core reset in each state
and back pressure at a tile boundary through the RTL, and by a random
simulation of the unit against a model of its port at 4 and 8 lanes. The RTL
showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The ports and registers document gave no ``s_axis_tready`` rule for a
       ``tuser`` beat that ends a long tile's excess, said that BUSY rises when
       beat 1 is taken, and said that no tile starts after ENABLE is cleared.
       A one-beat tile taken behind two others starts after ENABLE falls.
     - minor
     - The document defines a tile open at the port and a held ``tuser`` beat,
       and gives BUSY and the stop rule for both kinds of ``tuser`` beat.
     - ``registers``, ``frame_errors``, ``review``
