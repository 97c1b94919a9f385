===============================
Carambola-IPA integration notes
===============================

Carambola-IPA is one flat hard macro, ``carambola_ipa``, with its ten register
files inside. The transcoder places two instances, and each one takes tiles
from its source and sends candidate records to four encoder cores. The die is
208.224 x 130.140 um and the core 203.904 x 125.820 um, fixed at RTL freeze
(Carambola-IPA specification, RTL freeze). Tiles enter on the north edge,
records leave on the east edge, the register bus, clocks and resets come in on
the south edge and the scan ports sit on the west edge. The ports and
registers are specified in Carambola-IPA ports and registers, and the function
in the Carambola-IPA specification.

The figures below come from the layout of release 1.2, recorded in the run
record Release 1.2: tile input repair, full run of the flow, on which the
sign-off command gave SIGNOFF PASS and every one of the project's own checks
passed. The pin, supply pin and ``scan_en`` figures are measured by
``scripts/pin_groups.tcl`` and ``scripts/scan_en_settle.tcl`` on that layout's
database and slow-corner SPEF. Both scripts take the database and SPEF from the
environment, so the same figures can be read off a later layout (see Rerunning
the figures).

Releases
========

Releases 1.0, 1.1 and 1.2 have the same ports, pins, pin order and outline, so
an instance of any of them fits the same place in the parent. Release 1.1 adds
the register TILE_END_MAX (0x20). Release 1.2 holds ``s_axis_tready`` low
behind a held ``tuser`` beat until the block starts its tile, and completes a
tile whose ``tuser`` beat was taken with no tile open at the port even if ENABLE
falls before the tile starts (Carambola-IPA ports and registers, Tile input). A
source that follows the AXI4-Stream handshake needs no change for it.

The firmware of each instance can read TILE_END_MAX to see how much of the
192-cycle slot the instance used since the last CLEAR, including the time its
records waited for ``cand_ready`` (Carambola-IPA ports and registers, Tile end
register). A read during traffic may lag a tile by up to 16 ``hclk`` cycles.

Placing two instances
=====================

Each instance is self-contained. No signal runs between the two, and they may
share ``clk``, ``hclk`` and both resets or have their own. Each needs its own
``hsel`` and a 4 KB window on the AHB-Lite bus, because the slave decodes
``haddr[11:0]`` only.

Every edge carries pins, so each instance needs a routing channel on all four
sides and the two cannot abut. The abstract obstructs every metal layer from M1
to M9 over the whole outline (see Routing over the block), so the channels
carry all of the parent's signals past the block.

The block is built for R0 and may also be placed in MX, MY or R180. Mirroring
moves the interfaces to the opposite edges, and mirroring about the vertical
axis (MY, R180) also reverses the order of VDD and VSS along x (see Power). It
must not be turned by 90 degrees, because the pins of the north and south
edges are on M5 and those of the east and west edges on M4, the layers that
leave each edge along their own direction.

Pins
====

Every signal pin is a 0.024 x 0.5 um rectangle at the die edge, on the layer
of its edge. The table is measured by ``scripts/pin_groups.tcl`` on the
database of release 1.2. Positions are along the edge from the south-west
corner of the die in R0, x on the north and south edges and y on the east and
west edges. The exact position of every pin is in the abstract LEF.

.. list-table::
   :header-rows: 1
   :widths: 18 26 8 7 13 18 10

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins (in, out)
     - Span (um)
     - Spacing (um)
   * - Tile input
     - ``s_axis_*``
     - north
     - M5
     - 132 (131, 1)
     - 36.156 to 172.092
     - 1.038
   * - Candidates
     - ``cand_*``
     - east
     - M4
     - 98 (1, 97)
     - 37.740 to 77.772
     - 0.413
   * - AHB-Lite slave
     - ``hsel`` to ``hresp``
     - south
     - M5
     - 86 (52, 34)
     - 3.180 to 26.316
     - 0.272
   * - Clocks and resets
     - ``hclk``, ``hresetn``, ``clk``, ``rst_n``
     - south
     - M5
     - 4 (4, 0)
     - 152.220 to 173.340
     - 7.040
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - 97 (49, 48)
     - 4.140 to 125.964
     - 1.269

The counts agree with the port widths in Carambola-IPA ports and registers,
Ports (128 data bits and four controls on the tile input, for example), and
the edges and layers with the Carambola-IPA specification, Pins. Each
interface lies next to the logic that uses it. The AHB-Lite pins are at the
west end of the south edge beside the slave, the clocks and resets in the gap
before the merge macros, and chain 47 (``hclk``) at the south end of the scan
pins.

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driving it and every
output with a 10 fF load, and the parent should stay within both. The pin
capacitances are in the Liberty views.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 18 30

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty (setup, hold)
     - Mean insertion at the port registers (SS, TT, FF)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
     - 345, 259, 212 ps
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - 60 ps, 8 ps
     - 198, 150, 123 ps

``clk`` is the 1.0 GHz core clock and ``hclk`` the 500 MHz AHB clock. They are
asynchronous, and the block needs no phase or frequency relation between them.
The insertion delays are sign-off figures of release 1.2. The Liberty views
carry them as clock tree paths, and the parent balances them against its own
tree. In scan shift both clocks run at 100 MHz. No chain mixes the two, so their phase
need not be controlled in shift either. Both clocks must run while their
resets are asserted, because every flop has a synchronous reset or none.

Apart from ``rst_n``, which enters only its synchronizer, and ``scan_en``, every
port is timed on one clock (Carambola-IPA ports and registers, Ports), so the
parent sees no crossing at the boundary. Inside, the crossings are those of the
sign-off configuration, and the sign-off run of release 1.2 found no other.

.. list-table::
   :header-rows: 1
   :widths: 40 16 30 14

   * - Crossing
     - Direction
     - Method
     - Paths
   * - ``rst_n`` into the core reset synchronizer
     - port to ``clk``
     - two-flop synchronizer, ``func`` only
     - 1
   * - ENABLE, the CLEAR request and the snapshot request
     - ``hclk`` to ``clk``
     - two-flop synchronizers
     - 3
   * - Core reset, BUSY, ENABLED and the snapshot and CLEAR acknowledges
     - ``clk`` to ``hclk``
     - two-flop synchronizers
     - 5
   * - Counter snapshot into the shadows
     - ``clk`` to ``hclk``
     - held data, loaded on the synchronized acknowledge
     - 208

The handshakes are described in the Carambola-IPA specification, Resets,
enable and crossings.

Resets
======

``rst_n`` resets the core domain and is asynchronous. It may fall and rise at
any time, and both edges pass a two-flop synchronizer on ``clk``. It must be
held low for at least four ``clk`` cycles. ``hresetn`` resets the AHB-Lite slave
and follows the AHB rule. It may fall at any time, must be held low for at
least two ``hclk`` cycles and must rise from a flop on ``hclk`` within the 1.0 ns
input budget, because it reaches the slave's flops through logic only.

Either reset may be used alone. At the ports, it does the following.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - Core reset alone (``rst_n`` low)
     - Fabric reset alone (``hresetn`` low)
   * - ``s_axis_tready``
     - Low from at most four ``clk`` edges after ``rst_n`` falls through the
       first cycle after the synchronized reset ends, so a beat offered in that
       cycle waits. Beats are then dropped until one with ``s_axis_tuser``.
     - Unchanged while the tile in flight completes, then low, because ENABLE
       is 0.
   * - ``cand_valid``, ``cand_data``
     - ``cand_valid`` low from at most four ``clk`` edges after ``rst_n``
       falls. The tile in flight and every queued record are dropped, and the
       tile number restarts at 0.
     - Unchanged. The tile in flight leaves with all its records.
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - Transfers are served. STATUS shows CORE_RESET, and the counters read
       their last snapshot.
     - From the first ``hclk`` edge with ``hresetn`` low, ``hreadyout`` is high,
       ``hresp`` low, ``hrdata`` undefined and transfers are ignored. The first
       address phase after the release is served.
   * - ``scan_out``
     - 0
     - 0

What every register reads during and after each reset is given in
Carambola-IPA ports and registers, Resets.

At power-up both resets are asserted with both clocks running, and ``hresetn``
must have been low for at least two ``hclk`` cycles before ``rst_n`` rises, so
that ENABLE and the CLEAR request are known when the core leaves reset. After
that either reset may be used alone, in mid-traffic.

Tile-end slot and rate
======================

The encoder's mode decision schedules each tile in a fixed slot. The block
guarantees that all 85 records of a tile have left within 192 ``clk`` cycles of
the handshake of its last input beat, as long as ``cand_ready`` is held high
(Carambola-IPA specification, Tile-end latency). The slot for tile n can
therefore start 192 cycles after the last beat of tile n was taken, plus the
parent's own delay from the block to the core. The sign-off
bench on release 1.2 measured 143 cycles on the workload and 167 in the
worst run, and every run with ``cand_ready`` high asserts the bound, on the RTL
and on the final netlist.

The bound holds only without back pressure. Records leave at up to one a
cycle, and the last block row of a tile alone gives 15 records in a row (eight
8x8, four 16x16, two 32x32 and the 64x64). So the parent's split of the record
stream over its four encoder cores must take a record in every cycle in which
``cand_valid`` is high, and buffer records for a busy core itself. Each record
carries its tile number, level and block position, which the split can use. If
``cand_ready`` falls, no record is lost, but the tile end moves by the stall
and the input stops once the block's 16-record queue is full.

At 4 lanes the block takes a tile in at most 1,200 ``clk`` cycles on the
workload (Carambola-IPA specification, Throughput), and the bench measured
1,056. A faster source is held off by ``s_axis_tready``.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - Ports
     - Clock
     - Budget in ``func``
     - Note
   * - ``s_axis_*``
     - ``clk``
     - 400 ps
     -
   * - ``cand_*``
     - ``clk``
     - 450 ps
     -
   * - AHB-Lite slave, ``hresetn``
     - ``hclk``
     - 1.0 ns
     -
   * - ``rst_n``
     -
     - 1.0 ns
     - to the synchronizer only
   * - ``scan_in``, ``scan_out``
     - ``clk``, bit 47 ``hclk``
     - 1.0 ns
     - setup timed only in ``shift``, at 4.0 ns
   * - ``scan_en``
     - both
     -
     - not timed (see Scan)

A budget is the share of the period that the parent may use outside the block,
counted from the mean clock arrival at the block's port registers. For an input
it is the latest arrival after that clock edge, and for an output the time the
parent needs after it. In ``shift`` every port has 4.0 ns.

Enable sequence
===============

#. Release both resets as given above.
#. Optionally write CTRL = 0x2 to clear the counters with the block still
   disabled.
#. Write CTRL = 0x1. Once the core sees it, STATUS.ENABLED reads 1.
#. Send tiles, each starting with a beat that has ``s_axis_tuser`` set.
#. To stop, write CTRL = 0x0. The tile in flight completes, and so does a
   tile whose ``tuser`` beat the block has already taken with no tile open at
   the port (Carambola-IPA ports and registers, Tile input). The block is idle
   once two STATUS reads, at least four ``hclk`` cycles apart, both show
   BUSY = 0 and ENABLED = 0.

``s_axis_tready`` stays low while the block is disabled between tiles, so a
source may offer the first tile before step 3 and it simply waits.

A single read is not an idle test. Because ``s_axis_tready`` follows the
core's ENABLE one ``clk`` cycle late, a ``tuser`` beat can still transfer in
the first cycle with ENABLE at 0. The core's BUSY flop rises one ``clk`` edge
after that transfer, and both levels can read 0 for up to two ``clk`` cycles
(one ``hclk`` cycle) while the tile is inside. A read samples both levels at
one ``hclk`` edge, through two synchronizer stages ahead of the ``hrdata``
flop, so two reads whose samples are two ``hclk`` cycles apart cannot both
fall in that window, and four cycles leave a margin.

A ``tuser`` beat that ended a short tile, or the dropping of a long tile's
excess beats, may still wait inside for ENABLE while the block reads idle
(Carambola-IPA ports and registers, Requests that meet). It starts its tile
when CTRL = 0x1 is written again, and a core reset drops it.

Scan
====

Full scan has 48 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 46 hold the 16,709 ``clk`` flops (355 or 356 each) and chain 47 the
259 ``hclk`` flops, so no chain mixes clocks. Shift runs at 100 MHz on both
clocks. The stitched netlist in the hand-off gives the order of every chain,
which follows the clock gates, so a chain may start and end anywhere in the
core.

``scan_en`` high selects shift at every scan flop, opens every clock gate and
holds the ``ren`` and ``wen`` inputs of the ten register files low, so chain
contents never reach an array. The register files are not in the chains and
have no test logic in the block. Each ``scan_out`` is gated by ``scan_en``, so it
shows its chain's last register only while ``scan_en`` is high and is 0
otherwise, also just after reset. In functional operation the parent holds
``scan_en`` low.

Both modes hold ``scan_en`` constant, so neither sign-off nor the Liberty views
time it (the views give only its pin capacitance). Its window comes from
``scripts/scan_en_settle.tcl``, which reads the shift constraints without that
constant and times every path from the port on the routed database and its SS
SPEF. On release 1.2 it reports::

   scan_en tree: 278 buffers, at most 24 in series, 17290 sinks, SS, final_ss.spef
   SINKS scan_flop_SE         16968  arrival max 2352.7 ps  transition max 258.3 ps
   SINKS clock_gate_SE          256  arrival max  734.5 ps  transition max 180.5 ps
   SINKS gate_input              66  arrival max  731.1 ps  transition max 183.3 ps
   SINKS register_file_enable    20  arrival max  824.5 ps  transition max  70.7 ps
   SINKS scan_out_port           48  arrival max  516.1 ps  transition max  39.7 ps
   SETTLE clk  scan_en must reach the port 2140.0 ps before a clk edge at the pin and hold until 344.0 ps after it
   SETTLE hclk scan_en must reach the port 577.9 ps before a hclk edge at the pin and hold until 19.2 ps after it
   BUDGET constraints/shift.sdc: scan_en at the port 4000.0 ps after the clock at
     u_sync_control.stage1[1]$_DFF_P_/CLK, 4380.9 ps after the clk pin edge, period 10000.0 ps

The sink names are cut here, and every pin is listed in the script's report.
Arrivals count from the port, and the window from the clock edge at the block's
clock pin.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Capture clock
     - ``scan_en`` at the port no later than
     - ``scan_en`` at the port no earlier than
   * - ``clk``
     - 2.14 ns before the capture edge
     - 0.34 ns after the previous edge
   * - ``hclk``
     - 0.58 ns before the capture edge
     - 0.02 ns after the previous edge

The repair buffers of ``scan_en`` form long chains across the core, so the last
scan flop sees a change 2.35 ns after the port. The clock gates and register
file enables follow within 0.83 ns. The shift constraints assume the
shift-mode port budget of Carambola-IPA ports and registers, Ports, which puts
``scan_en`` at the port at most 4.0 ns after the clock reaches the port
registers (4.38 ns after the ``clk`` pin edge at SS). With that input delay
``scan_en`` has settled everywhere by about 6.7 ns, and the worst setup slack in
the 10 ns period is 3.48 ns. The earliest change must wait until 344 ps after
the ``clk`` pin edge.

In a test with capture at the shift rate, ``scan_en`` can therefore change at
the port anywhere from 0.34 ns after the last ``clk`` shift edge to 7.86 ns
after it, and at least 0.58 ns before the next ``hclk`` edge. It cannot
change within one 1.0 ns ``clk`` period, so an at-speed test must lower it at
least 2.14 ns before the launch edge. The parent's own timing has to hold this
window, for example with a maximum and a minimum delay from its ``scan_en``
source to the block's pin.

Power
=====

VDD and VSS are pins on the block's M9 and M8 straps. ``scripts/pin_groups.tcl``
gives their shapes on release 1.2 (edges in um from the block's origin in
R0, k counting from 0).

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 14 10 28 24

   * - Net
     - Layer
     - Shapes
     - Direction
     - Width (um)
     - Lower edges (um)
     - Span (um)
   * - VSS
     - M9
     - 10
     - vertical
     - 1.6
     - x = 6.76 + 21.6 k
     - y 2.151 to 127.989
   * - VDD
     - M9
     - 10
     - vertical
     - 1.6
     - x = 9.96 + 21.6 k
     - y 2.151 to 127.989
   * - VSS
     - M8
     - 6
     - horizontal
     - 1.6
     - y = 6.76 + 21.6 k
     - x 2.160 to 206.064
   * - VDD
     - M8
     - 6
     - horizontal
     - 1.6
     - y = 9.96 + 21.6 k
     - x 2.160 to 206.064

Inside the block the grid is M1 and M2 rails along the rows, M5 and M6 straps
every 5.4 um, a VDD and VSS pair of M7 straps every 7.2 um, and M8 and M9 pairs
every 21.6 um, with M5 straps every 1.08 um over the register files
(Carambola-IPA specification, Power grid). The M8 shapes lie under the M9
obstruction and are reached only through the block's own vias.

The parent connects on M9. The Pad layer is free over the block, so the parent
can run its own horizontal Pad straps across the block, or place bumps, and
drop V9 vias onto every one of the 20 M9 shapes. The shapes repeat every
21.6 um in pairs 3.2 um apart, VSS to the west of VDD in R0. In MY and R180
the order is reversed (VDD at x = 2.264 + 21.6 k from the mirrored origin), so
a parent pattern drawn for one orientation does not fit the other.

Static IR drop
==============

The specification allows a static drop of 3% on each rail, and since the drops
of the two levels add, that 3% is shared between the block and the parent. The
sign-off run of release 1.2 measured the block's own share, from its M9 pins
to the cells, with every M9 shape taken as an ideal source along its full
length. The supply is 0.70 V (TT) and the power is that of the workload, with
2 mW added to each register file.

.. list-table::
   :header-rows: 1
   :widths: 10 22 38 30

   * - Rail
     - Specification
     - Block, M9 pins to cells (estimate)
     - Left for the parent, supply to M9 pins
   * - VDD
     - 3% (21.0 mV)
     - 1.88% (13.2 mV), at register file ``g_bank[3]``
     - 1.12% (7.8 mV)
   * - VSS
     - 3% (21.0 mV)
     - 1.65% (11.5 mV), at the same register file
     - 1.35% (9.5 mV)

So the parent's drop from its supplies to each M9 pin shape must stay within
1.12% on VDD and 1.35% on VSS, along the whole length of every shape, since the
block's figure assumes each shape is at one voltage. The parent's analysis
must draw each instance's 90.7 mW through its M9 shapes, with the same 2 mW a
register file (181 mW for both instances). The block's share rests on the
typical-only register file model, so the split is an estimate and moves when
the block's drop does.

Routing over the block
======================

The block routes signals and clocks on M2 to M7 and puts no signal wire on M1,
M8 or M9. The sign-off run of release 1.2 counted 0 nets above M7 and most
of the wire on M2 to M4, with 2,633 um on M7, where the grid straps take about
a fifth of the tracks. The supply grid uses M1, M2 and M5 to M9, and meets the
register files' own M4 stripes.

The abstract LEF is written with the occupied layers bloated, so it obstructs
M1 to M9 over the whole outline. The parent routes no signal over the block on
any of them and reaches the block only at its edge pins. Only the Pad layer
(and V9 down to the supply pins) is free over the block.

Views
=====

``make views`` writes the hand-off views into ``build/flow/views/`` from the
final database and reads them back.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``carambola_ipa.gds``
     - Routed layout, with the register files as empty cells
   * - ``carambola_ipa.lef``
     - Abstract: outline, pins, obstructions
   * - ``carambola_ipa_ss.lib``, ``carambola_ipa_ff.lib``
     - Timing models at the slow and the fast corner, mode ``func``
   * - ``carambola_ipa.v``
     - Final netlist, with the scan chains stitched
   * - ``carambola_ipa_ss.spef``, ``carambola_ipa_ff.spef``
     - Extracted parasitics of the final netlist
   * - ``carambola_ipa_func.sdc``, ``carambola_ipa_shift.sdc``
     - Constraints of each mode, for timing the block on its own

The abstract LEF gives the outline, every signal pin with its layer and
position, the VDD and VSS pins on the M8 and M9 straps, and obstructions over
the whole outline on M1 to M9, so the parent reaches the block only at its
pins.

The Liberty views model the block at its ports: setup and hold of each input
against its clock, clock-to-output of each output, pin capacitances and the
clock insertion delay. They are written from the routed block with extracted
parasitics at two corners, slow (SS, 0.63 V, 100 C) for setup and fast (FF,
0.77 V, 0 C) for hold, in mode ``func``, each in a session with only its own
corner loaded. VDD and VSS are supply pins (``pg_pin``). The inputs are
modelled without a driving cell, because the parent's own driver times that
part of the path. ``scan_en`` has no arc, since ``func`` holds it at 0. The
SRAM macros have only a typical Liberty view, which sign-off derates by 10%,
so the figures of paths through a macro are estimates.

The SDC views are the committed constraints of each mode, read on the routed
block with its extracted parasitics and written out as plain SDC. Every port
delay counts from the clock pin of a named register inside the block
(``-reference_pin``), the one nearest the mean clock arrival at both corners.
They serve to time the block with its netlist and SPEF. At the parent the
Liberty view stands for the block, and the budgets in the table above apply.

The read-back (``make check-views``, run by ``make views``) fails when a view
is missing or empty, when the LEF or a Liberty view lacks a port of the
netlist or has one more, when a LEF pin is on another edge or layer than the
floorplan gives its interface, when the LEF lacks VDD or VSS on M8 and M9 or
the obstruction of M1 to M7, and when an SDC view holds anything but plain SDC
commands or gives a warning as it is read on the final netlist.
``make check-views-fault`` feeds it an abstract without ``hsel`` and with
``cand_valid`` on M6, and the shift constraints as committed, and passes only
when the read-back fails on all three.

Estimates
=========

The register files have only a typical Liberty view, which sign-off derates by
10%. These figures rest on it and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Part that rests on the register file model
   * - Power, 90.7 mW a block on the workload at TT
     - 75.2 mW of it is in the ten register files (their Liberty power and
       the 2 mW added to each)
   * - Static IR drop, 1.88% and 1.65%, and the parent's share
     - the drop gathers at the register files and follows their power
   * - Setup and hold inside the block on paths to or from a register file
     - read data, setup and hold of the typical view derated by 10%

The port arcs of the Liberty views start or end at flops, and the ``scan_en``
window is set by scan flops, so neither rests on the model.

Rerunning the figures
=====================

``make integration-figures``, which ``make signoff`` runs, reads them off the
final layout into ``build/checks/integration/``. By hand, from the repository
root, on any routed database and its SS SPEF::

   PINS_DB=build/flow/final.odb openroad -no_init -exit -threads 4 scripts/pin_groups.tcl
   SETTLE_DB=build/flow/final.odb SETTLE_SPEF=build/flow/final_ss.spef \
     openroad -no_init -exit -threads 4 scripts/scan_en_settle.tcl

The second reads ``constraints/shift.sdc`` unless ``SETTLE_SDC`` names another
file, and writes every sink to ``build/checks/scan_en/sinks.rpt`` unless
``SETTLE_REPORT`` names another. Each ends with a FAIL line and exit status 1
when its database or SPEF is missing, when ``scan_en`` or the supply pins are
not found, when a pin is off the die edge, or when the SPEF does not cover the
``scan_en`` tree.
