=================================
Carambola-IPA ports and registers
=================================

The block takes tiles on an AXI4-Stream input and gives candidate records on a
valid/ready output, both on the core clock ``clk``. An AHB-Lite slave on the
fabric clock ``hclk`` holds the control and status registers and the counters.
The two clocks are asynchronous. The function behind the ports (framing, frame
errors, record content and order) is given in the Carambola-IPA specification.

Ports
=====

Every port is timed on the rising edge of its clock. Every input goes to a flop
or a synchronizer first, and every output comes from a flop. The budget is the
part of the clock period that the outside may use, as input delay or output
delay, in mode ``func``. In mode ``shift`` every port has 4.0 ns. Timing assumes
a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load on every port.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 14 10 12 24

   * - Port
     - Direction
     - Width
     - Clock
     - Die edge
     - Budget
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - 1.0 ns
     - core reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     -
     - south
     -
     - fabric clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - 1.0 ns
     - fabric reset, active low, synchronous
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - north
     - 400 ps
     - 12 samples
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - north
     - 400 ps
     -
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - north
     - 400 ps
     - first beat of a tile
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - north
     - 400 ps
     - last beat of a tile
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - north
     - 400 ps
     -
   * - ``cand_data``
     - out
     - 96
     - ``clk``
     - east
     - 450 ps
     - one record
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - east
     - 450 ps
     -
   * - ``cand_ready``
     - in
     - 1
     - ``clk``
     - east
     - 450 ps
     -
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - south
     - 1.0 ns
     -
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - south
     - 1.0 ns
     -
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - south
     - 1.0 ns
     -
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - south
     - 1.0 ns
     -
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - south
     - 1.0 ns
     -
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - south
     - 1.0 ns
     -
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - south
     - 1.0 ns
     -
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - south
     - 1.0 ns
     -
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - south
     - 1.0 ns
     -
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - south
     - 1.0 ns
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - 1.0 ns
     - 0 in ``func``
   * - ``scan_in``
     - in
     - 48
     - ``clk``, bit 47 ``hclk``
     - west
     - 1.0 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 48
     - ``clk``, bit 47 ``hclk``
     - west
     - 1.0 ns
     - chain outputs

Tile input
==========

A beat transfers in a ``clk`` cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Sample i of a beat, for i = 0 to 11, is
``s_axis_tdata[10i+9:10i]``, an unsigned 10-bit value. Bits 127 to 120 are
ignored. There is no ``tkeep``, ``tstrb``, ``tid`` or ``tdest``, and a beat
always carries 12 samples. Tiles are framed by ``s_axis_tuser`` and
``s_axis_tlast`` as the specification gives in Tile input.

A tile is open at the port from the transfer of a ``tuser`` beat to the
transfer of the next beat with ``tlast``, so the excess beats of a long tile
still find it open. A ``tuser`` beat that transfers while a tile is open is
held until the block starts the tile that it opens.

``s_axis_tready`` is low

* during a core reset and in the first cycle after it, so a beat offered in
  that cycle waits and is never lost,
* while no tile is open at the port and the core sees ENABLE at 0,
* from the cycle after a held ``tuser`` beat transfers until the block starts
  its tile,
* while the two-entry input buffer is full. It fills when the gearbox has no
  room, because the issue point takes fewer samples a cycle than the input can
  deliver or is held by the stop, by a set that is not yet released or by
  output back pressure. It also fills with the beats that follow a short tile
  ended by ``tlast`` while that tile is padded.

While no tile is open at the port and the core sees ENABLE at 1,
``s_axis_tready`` is high unless one of the cases above holds, and a beat
without ``tuser`` is taken and dropped. The source may raise ``s_axis_tvalid``
at any time, and the block may raise ``s_axis_tready`` whether or not a beat
is offered.

Candidate output
================

A record transfers in a ``clk`` cycle in which ``cand_valid`` and
``cand_ready`` are both high. ``cand_data`` carries one record in the layout of
the specification, Records, and records leave in the order given there. Once
``cand_valid`` is high, it stays high and ``cand_data`` stays unchanged until
the transfer. ``cand_ready`` may change at any time. When the record queue is
full the block holds its input, so no record is ever dropped or changed by back
pressure. With ``cand_ready`` held high, the records of a tile leave within the
bound of the specification, Tile-end latency.

Register slave
==============

A transfer starts at a rising ``hclk`` edge at which ``hsel`` and ``hready``
are high and ``htrans`` is NONSEQ or SEQ. The address phase is that cycle and
the data phase is the next. Only ``haddr[11:0]`` is decoded. ``hprot``,
``hburst`` and ``hmastlock`` are not ports, and a burst is served as a sequence
of single transfers.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Transfer
     - Response
     - Effect
   * - Word (``hsize`` = 2) read of one of the nine register offsets
     - OKAY, no wait state
     - ``hrdata`` gives the register
   * - Word write to CTRL
     - OKAY, no wait state
     - CTRL written
   * - Word write to a read-only register
     - OKAY, no wait state
     - none
   * - Any other ``hsize``, or any other address (an unaligned one or 0x24 to
       0xFFF)
     - ERROR
     - none
   * - ``htrans`` IDLE or BUSY, or ``hsel`` low
     - OKAY, no wait state
     - none

An ERROR response takes two cycles. In the first, ``hreadyout`` is low and
``hresp`` is high. In the second, both are high. In every other cycle
``hreadyout`` is high and ``hresp`` is low. ``hrdata`` is defined only in the
data phase of an OKAY read, and register bits that are not listed read 0.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE, bit 1 CLEAR
   * - 0x04
     - STATUS
     - RO
     -
     - bit 0 CORE_RESET, bit 1 BUSY, bit 2 ENABLED
   * - 0x08
     - TILES_IN
     - RO
     - 0
     - tiles started, counted at any time from the transfer of beat 1 to the
       tile's first record
   * - 0x0C
     - RECORDS_OUT
     - RO
     - 0
     - record transfers on ``cand_*``
   * - 0x10
     - FRAME_ERRORS
     - RO
     - 0
     - faulty tiles, one count per tile, counted after the beat that makes the
       tile faulty has transferred and before the tile's 64x64 record leaves
   * - 0x14
     - INPUT_STALLS
     - RO
     - 0
     - ``clk`` cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low,
       outside a core reset. Cycles within four ``clk`` cycles of either edge
       of ``rst_n`` may or may not count.
   * - 0x18
     - OUTPUT_STALLS
     - RO
     - 0
     - ``clk`` cycles with ``cand_valid`` high and ``cand_ready`` low
   * - 0x1C
     - BANK_STALLS
     - RO
     - 0
     - ``clk`` cycles in which the issue point has a segment ready but is held
       by the stop or by a set that is not yet released
   * - 0x20
     - TILE_END_MAX
     - RO
     - 0
     - bits 15:0 the largest tile end of a measured tile, saturating at
       0xFFFF, bits 31:16 read 0 (from release 1.1)

A write to CTRL sets ENABLE from bit 0 in every case. Writing 1 to CLEAR clears
all six counters and TILE_END_MAX once, and CLEAR always reads 0. A clear that must leave the
block running therefore writes 0x3. The core sees a new ENABLE within four
``clk`` cycles after the write's data phase ends, and while no tile is open at
the port ``s_axis_tready`` follows it one cycle later.

STATUS has no reset value, because each bit is a live level from the core
domain brought over by a two-flop synchronizer. A read returns each level as it
stood one to three ``hclk`` cycles before its address phase. CORE_RESET is 1
while the core domain is in reset. BUSY is 1 from the moment the block takes a
tile's ``tuser`` beat, or for a held one from the moment the tile starts, until
the last record of that tile has been transferred, and while any record waits
in the block. A held ``tuser`` beat that waits for ENABLE does not set BUSY,
and a core reset drops it. ENABLED is ENABLE as the core's synchronizer gives
it. It follows CTRL whether or not the core is in reset. The three bits cross
separately, so for a few cycles a read can show them out of step with each
other.

The six counters are 32 bits wide, count in the core domain and wrap from
0xFFFFFFFF to 0. A core reset and a CLEAR set them, and TILE_END_MAX, to 0.
The ``hclk`` side keeps a shadow of all seven and refreshes it continuously
through the snapshot handshake, and a read returns the shadow. All seven are
loaded into the core's holding register in the same ``clk`` cycle, but the
counts in one snapshot can differ by one cycle in the events they include,
because RECORDS_OUT and OUTPUT_STALLS take a port event one cycle sooner than
INPUT_STALLS does. Except during a reset and the 32 ``hclk`` cycles after it, a
shadow is never more than 16 ``hclk`` cycles old at the address phase of the
read. A read whose address phase comes at least 32 ``hclk`` cycles after a
CLEAR write, or after the end of a core reset, returns counts made after that
point. If a core reset begins within those 32 cycles after a CLEAR write, reads
return the last snapshot completed before the reset, which may be from before
the clear.

Tile end register
=================

TILE_END_MAX exists from release 1.1 on. It lets the firmware see how close
the block runs to its tile slot while the encoder cores hold ``cand_ready``
low. The tile end of a tile is the number of ``clk`` cycles from the handshake
of its last input beat to the handshake of its 85th record, which is its 64x64
record. If the last beat transfers at edge e0 and the 64x64 record at edge e1,
the tile end is e1 - e0. This is the figure that the specification's 192-cycle
bound limits, so with ``cand_ready`` held high the workload reads 143. With
``cand_ready`` low the records wait, and the tile end includes the wait.

Only normal tiles are measured, which are tiles with ``tuser`` on beat 1,
``tlast`` on beat 363 and no other ``tuser`` or ``tlast`` beat. Faulty tiles
are counted in FRAME_ERRORS and are not measured, for three reasons. A short
tile is padded inside the block after its last beat, so its records leave
about 1,200 cycles or more after that beat at 4 lanes, a time set by the
padding and not by the output. A tile ended by a ``tuser`` beat has no
``tlast`` beat. The ``tlast`` beat of a long tile comes after beat 363 and may
come after its records have left. The block frames the beats again as they
transfer at the port, by the rules of the specification, Tile input. A
``tuser`` beat opens a tile as beat 1, a ``tlast`` beat before beat 363 or a
``tuser`` beat inside a tile ends it as short, beat 363 ends it, and beats
outside a tile are dropped. A tile is measured when its beat 363 transfers
with ``tlast``. Stray beats, and the beats dropped after a core reset until
the next ``tuser`` beat, never start a measurement.

Records leave in tile order, so the first 64x64 record after the last beat of
a measured tile is that tile's own. At most one measured tile is between its
last beat and its 64x64 record at any time. The last beat of the next tile
can only transfer once that tile's block row 7 is being issued, which needs
its block row 5 drained, and that in turn needs the 50 records of its block
rows 0 to 4 built behind the earlier tile's 64x64 record. Selection and the
16-record queue cannot hold them, so the earlier tile's 64x64 record has
left. A faulty tile can overlap a measured one, for example a short tile whose
``tlast`` transfers while the records of a measured tile still wait behind
``cand_ready`` low. It starts no measurement, and its own 64x64 record is
ignored.

The count stops at 0xFFFF, so a tile whose 64x64 record leaves 65,535 or more
cycles after its last beat reads 0xFFFF. A CLEAR sets the register to 0 in the
same core cycle as the counters. A measured tile whose last beat came before
the clear and whose 64x64 record leaves after it is measured in full, because
its count does not stop. A snapshot taken while a measured tile is in flight
gives the largest tile end of the tiles completed before it, and the tile in
flight shows in the first snapshot after its 64x64 record.

Resets
======

Each domain can be reset alone at any time. No port takes a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Core reset (``rst_n`` low)
     - Fabric reset (``hresetn`` low)
   * - ``s_axis_tready``
     - low, from at most four ``clk`` edges after ``rst_n`` falls through the
       first cycle after the synchronized reset ends
     - unchanged for the tile in flight, then low because ENABLE is 0
   * - ``cand_valid``
     - low, from at most four ``clk`` edges after ``rst_n`` falls until records
       of a new tile are ready
     - unchanged
   * - Data in flight
     - the tile in flight, every beat waiting inside and all queued records
       are dropped, the tile number restarts at 0
     - the tile in flight completes with all its records
   * - AHB-Lite slave
     - serves transfers
     - ``hreadyout`` high, ``hresp`` low, transfers ignored
   * - CTRL
     - kept
     - 0
   * - STATUS
     - CORE_RESET 1, BUSY 0, ENABLED follows CTRL
     - live levels, served again after the reset
   * - Counters and TILE_END_MAX
     - set to 0, counting stops until the reset ends, reads return the last
       snapshot completed before the reset
     - keep counting, shadows read 0 until the first snapshot after the reset
       completes, within 32 ``hclk`` cycles
   * - Tile end measurement
     - the measurement of the tile in flight is dropped with the tile, and the
       port framing restarts, so beats are dropped until a ``tuser`` beat
     - goes on, and the next snapshot shows the core's value again

After ``rst_n`` rises, a beat offered in the first cycle waits and is taken
later. After ``hresetn`` rises, the first address phase sampled at an ``hclk``
edge with ``hresetn`` high is served.

Requests that meet
==================

Where two requests can meet on one register, counter or port, the outcome is
as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A counter is cleared (CLEAR or core reset) in the cycle it counts
     - The clear wins and that count is lost.
   * - TILE_END_MAX is cleared in the cycle that a 64x64 record of a measured
       tile transfers
     - The clear wins and that tile end is lost.
   * - A CLEAR while a measured tile is between its last beat and its 64x64
       record
     - The tile is measured in full when its 64x64 record transfers.
   * - Two CLEAR writes back to back
     - Each clears the counters once. The second waits in the slave until the
       first has been acknowledged, so the counters are cleared twice a few
       cycles apart, and counts made between the two are lost.
   * - CLEAR written during a core reset, or still being acknowledged when one
       starts
     - The counters are cleared once more in the first few cycles after the
       reset ends.
   * - A fabric reset while a CLEAR is crossing
     - The clear is carried out once or lost. A fabric reset never clears the
       counters by itself.
   * - A read in the data phase of a write to the same register (the next
       address phase of a pipelined bus)
     - The read returns the written value, with CLEAR as 0. A write to a
       read-only register changes nothing, so the read returns the register.
   * - A write whose data phase ends at an ``hclk`` edge with ``hresetn`` low
     - The write is lost.
   * - A snapshot during a core reset, or a core reset during a snapshot
     - The shadows keep the last snapshot that completed before the reset. A
       copy never mixes counts from before and after the reset.
   * - A snapshot during a fabric reset
     - The handshake in flight is abandoned and the shadows read 0. The first
       handshake after the reset is skipped, so the first copy comes from a
       holding register loaded after the reset.
   * - ENABLE cleared while a tile is in flight
     - The tile completes with all 85 records, and so does a tile whose
       ``tuser`` beat transferred while no tile was open at the port, even if
       that beat still waits behind the previous tile. No further tile starts.
   * - ENABLE set while a ``tuser`` beat is offered and no tile is open at the
       port
     - The beat waits with ``s_axis_tready`` low until the core sees ENABLE,
       then starts a tile.
   * - A ``tuser`` beat ends a short tile
     - The beat is held and becomes beat 1 of the next tile. It may transfer at
       once or wait at the port, and no later beat is taken until the next tile
       has started. The block starts that tile once the short tile has been
       padded, and only while the core sees ENABLE at 1.
   * - A ``tuser`` beat while excess beats of a long tile are dropped
     - It ends the dropping, is held and becomes beat 1 of the next tile, which
       the block starts as soon as the core sees ENABLE at 1.
   * - A frame error is found while records of the same or an earlier tile wait
       in the record queue
     - Queued records never change. The error bit follows the error position
       alone (the specification, Frame errors).
   * - A core reset while a record is offered
     - A record that transferred before ``cand_valid`` went low was delivered
       once and is counted in RECORDS_OUT. The rest are dropped.
   * - A fabric reset while a tile is in flight
     - The tile completes. No further tile starts until ENABLE is written to 1.
   * - ``cand_ready`` held low while tiles arrive
     - The block fills its record queue and then stops its input with
       ``s_axis_tready`` low. Nothing is lost, and input resumes when records
       leave.
