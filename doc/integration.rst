===============================
Carambola-IPA integration notes
===============================

Carambola-IPA is one flat hard macro, ``carambola_ipa``, with its ten SRAM
macros inside. Its die is 208.224 x 130.140 um and its core
203.904 x 125.820 um, from trial synthesis, and RTL freeze (commit 7aa52a2)
fixes that outline. Tiles enter on the north edge, candidate
records leave on the east edge, and the register bus, clocks and resets come in
on the south edge. The ports and registers are specified in Carambola-IPA
ports and registers, and the function in the Carambola-IPA specification.

Clocks
======

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz. The two are asynchronous,
and every crossing between them is a synchronized level or handshake, so they
need no phase or frequency relation. In scan shift both run at 100 MHz. Both clocks must run
while their resets are asserted, because every flop has a synchronous reset.
The block's Liberty view gives the clock insertion delay to the port registers,
which the parent balances against its own tree.

Resets
======

``rst_n`` may fall and rise at any time. Both edges go through a two-flop
synchronizer on ``clk``, so the core enters reset two to three ``clk`` edges
after ``rst_n`` falls and leaves it two to three edges after ``rst_n`` rises.
Hold ``rst_n`` low for at least four ``clk`` cycles. A beat offered in the
first cycle after the release waits and is never lost.

``hresetn`` is synchronous to ``hclk``. It may fall at any time and must be
held low for at least two ``hclk`` cycles. It must rise from a flop on
``hclk`` within the 1.0 ns input budget, because it reaches the slave's flops
through logic only. The first address phase after the release is served.

At power-up both resets are asserted with both clocks running, and ``hresetn``
must have been low for at least two ``hclk`` cycles before ``rst_n`` rises, so
that the ENABLE and CLEAR crossings are known when the core leaves reset. After
that either reset may be used alone.

Pins and budgets
================

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 20 28

   * - Ports
     - Die edge
     - Layer
     - Clock
     - Budget in ``func``
   * - ``s_axis_*``
     - north
     - M5
     - ``clk``
     - 400 ps
   * - ``cand_*``
     - east
     - M4
     - ``clk``
     - 450 ps
   * - AHB-Lite (``h*``)
     - south
     - M5
     - ``hclk``
     - 1.0 ns
   * - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - south
     - M5
     -
     - 1.0 ns for the resets
   * - ``scan_*``
     - west
     - M4
     - ``clk``, bit 47 ``hclk``
     - 1.0 ns

A budget is the share of the period that the parent may use outside the block,
counted from the clock at the block's port registers. For an input it is the
latest arrival after the clock edge, and for an output the time the parent
needs after it. In scan shift every port has 4.0 ns. The block was timed with a
``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on each output, and the
parent should keep within those. Each interface's pins lie on the part of its
edge next to the logic that uses them. The exact positions are in the abstract
LEF.

Power
=====

VDD and VSS are pins on the block's M9 straps. The parent connects to them from
above, with bumps or its own straps over the block, along their full length.
Inside the block the grid is M1 and M2 rails, M5 and M6 straps, sparse M7
straps, and M8 and M9 straps. Signals route on M1 to M7, and the parent routes
no signal over the block.

The block's grid holds the static IR drop within 3% of the supply on each rail,
measured from its M9 pins, at the workload's power with 2 mW added for each of
the ten macros (20 mW in all). The parent's own drop down to those pins adds to
this, so the chip's IR limit must be shared out between the levels. The parent
may use only what is left of the chip's limit after the block's 3%, and its IR
analysis must include the block's power with the same 2 mW a macro.

Enable sequence
===============

#. Release both resets as given above.
#. Optionally write CTRL = 0x2 to clear the counters with the block still
   disabled.
#. Write CTRL = 0x1. Once the core sees it, STATUS.ENABLED reads 1.
#. Send tiles, each starting with a beat that has ``tuser`` set. Beats without
   ``tuser`` before the first tile are dropped.
#. To stop, write CTRL = 0x0. The tile in flight completes, and the block is
   idle when STATUS reads BUSY = 0 and ENABLED = 0.

``s_axis_tready`` stays low while the block is disabled between tiles, so a
source may offer the first tile before step 3 and it simply waits.

Scan
====

Full scan has 48 chains of at most 400 flops each. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 46 are on ``clk`` and chain 47
holds the ``hclk`` domain, so no chain mixes clocks. ``scan_en`` high selects
shift, opens every clock gate and keeps the SRAM macros from reading or
writing. Shift runs at 100 MHz on both clocks. In functional operation the
parent must hold ``scan_en`` low. The stitched netlist in the hand-off defines
the order and length of every chain; the chains follow the clock gates, so a
chain may start and end anywhere in the core. Each ``scan_out`` is gated by
``scan_en``: it shows its chain's last register only while ``scan_en`` is high
and is 0 otherwise, also just after reset.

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
