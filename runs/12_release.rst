=====================================
Fourth full pass and release 1.0
=====================================

Release 1.0 is commit c360751 (tag ``v1.0``). Its layout was built from an
empty build folder at 8 threads, with ``ROUTE_THREADS`` = 12:

* ``make groute`` and ``make route`` at e1513b4, the first commit with the
  clock gate balance of run 11;
* ``make signoff SIGNOFF_FLAGS=--record`` at 8109384, which ran the hold ECO,
  the final stage, the views, the sign-off command and the own checks;
* ``make signoff SIGNOFF_FLAGS=--record`` again from a clean checkout of
  c360751 on the same build folder, followed by ``signoff run --release``.

None of the inputs of the stages from synthesis to detailed routing changed
between e1513b4 and c360751, and none from the ECO to the final stage between
8109384 and c360751, so make's content checks kept those databases and the
clean checkout rebuilt only the GDS copy and the views.

Stages
======

===============  ========  ============  =========================================
Stage            Time (s)  Memory (MB)   Result
===============  ========  ============  =========================================
Synthesis        73        531           63,645 cells, 16,887 registers
Floorplan        15        843           die 208.224 x 130.140 um, 47.90% start
Placement        313       2,212         setup -22.6 ps, ideal clocks (estimate)
Clock tree       759       1,959         spread 40.6 ps, setup +16.9, hold +9.6 FF
Global route     557       3,014         no overflow, setup -0.3, hold +7.5 FF
Detailed route   4,790     30,437        0 violations, 835,092 vias, 548,023 um
Hold ECO         164       2,412         no endpoint under 2 ps, nothing mended
Final            150       3,012         0 antenna violations
===============  ========  ============  =========================================

The flow's timing of the routed database, with the constraints read after the
parasitics as sign-off reads them::

   ECO func ss: setup WNS 9.8 ps TNS 0.0 ps, hold WNS 19.1 ps TNS 0.0 ps
   ECO func ff: setup WNS 269.0 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps
   ECO func: 0 hold endpoints under 2 ps

Sign-off
========

The sign-off command at 8109384, on the layout that the release keeps::

   PASS  slack        36 of 36 items passed, 264 s
   PASS  clocks       16 of 16 items passed, 859 s
   PASS  lvs          7 of 7 items passed, 328 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS carambola_ipa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run from the clean checkout of c360751 and ``signoff run --release`` are
given under Release below.

Own checks on the final layout:

==========  ========  ====================================================
Check       Result    Figures
==========  ========  ====================================================
Floorplan   22 of 22  frozen outline exact, 58.71% placed, 48 chains
Scan shift  50 of 50  every chain shifts its pattern, chain 47 on hclk
Reset       18 of 18  RTL and the final netlist, Icarus, four-state
Shares      5 of 5    SLVT 0.95%, clock-gated 98.83%, utilization 58.28%
Clock       5 of 5    clk spread 45.3 ps at SS (327.9 to 373.2 ps)
==========  ========  ====================================================

At 8109384 the floorplan check stopped in its signal layer test, which had
only ever met placed databases: it asked a routed wire for ``getShapes``, a
method that ``dbWire`` lacks. Commit ba60f36 reads the wires through the wire
path iterator. The check then passed 22 of 22 on this layout, and failed on a
copy with one M8 wire on a clock net (``FAIL signal_layers: 2 signal shapes
above M7``). ``make signoff`` at 8109384 therefore ended with exit 1 on that
crash alone. Utilization reads 58.71% in the floorplan check, which counts
taps, as sign-off does, and 58.28% in the shares check, which does not.

Worst paths
===========

Setup at SS in ``func``, the five worst in the ``clk`` group:

=========  ====================================  =============================================  ======
Slack      Start                                 End                                            Stages
=========  ====================================  =============================================  ======
+9.8 ps    ``u_merge.u_drain.drain_col[2]``      ``u_xbar.g_bank[1].g_slot[0].u_gate`` (ENA)    16
+13.0 ps   ``u_merge.u_drain.drain_col[1]``      ``u_xbar.g_bank[7].g_slot[1].u_gate`` (ENA)    22
+16.7 ps   ``u_core_counters.event_q[5]``        ``u_core_counters.counts[191]``                19
+17.4 ps   ``u_merge.u_drain.drain_col[1]``      ``u_xbar.g_bank[0].g_slot[2].u_gate`` (ENA)    20
+18.2 ps   ``u_merge.u_drain.drain_col[1]``      ``u_xbar.q_incr0[34]``                         22
=========  ====================================  =============================================  ======

Four of the five start at the drain column register in the merge unit and end
at the crossbar, where the drain's column picks the slot whose clock gate opens
for the update. They are set by logic depth (16 to 22 stages, about 770 ps of
cells) and by the clock gating check: it captures at the gate's clock pin,
which the tree reaches about 100 ps before the flops behind the gate. The wire
from the merge unit in the south-east to the crossbar in the west adds a
buffer or two (``place3928``, 91 ps). No macro is on these paths. The counter
path is a chain of 15 OR gates in the carry look-ahead of a 32-bit event
counter. The +8.6 ps of runs 07 and 08 was the same kind of path,
``drain_col[2]`` to the enable of ``u_xbar.g_bank[2].g_slot[2].u_gate``.

The margin would widen most on the gate enables. Driving the 87 flops of each
slot gate from the ICG through a smaller root would move the gate's clock pin
later for the same flop arrival, and SLVT on the enable cone is still free
(0.95% used of the 32% allowed), so a setup repair with a larger margin on
these endpoints alone is the next step. Retiming the slot select in the RTL
would need a reason from a report, and the RTL is frozen.

Hold at SS: +18.8 ps, ``scan_in[30]`` to the SI pin of
``u_select.b2_old[6]``, a port path set by the scan input budget and a short
wire. Hold at FF: +4.1 ps, ``g_bank[1].u_bank.s2_incr[9]`` to ``s3_incr[9]``
through one inverter, set by clock skew between two clock gates: the S3 gate
clocks its flop 40 ps after the S2 gate at FF (221.4 against 181.6 ps). The
balance of run 11 matches the gates at SS, and at FF this pair keeps a
difference that an inverter path barely covers. Runs 07 and 08 had the same
kind of path in bank 5 at +7.4 ps.

Bench on the final netlist
==========================

The sign-off command runs every bench run with three seeds and all-ones
initial values on the synthesized and on the final netlist. On the final
netlist the ``workload`` run measures 1,056 cycles a tile
(``FIGURE tile_cycles 1056``) at 4 lanes (``FIGURE lanes 4``), a tile end of
143 cycles (``FIGURE tile_end_cycles 143``), and ``noise`` 1,054 cycles a
tile. The worst tile end of any run with ``cand_ready`` held high is 167
cycles (``conflicts`` and ``review``), against 192. Power with the workload's
activity is 90.6 mW at TT, 75.2 mW of it in the register files, so it is an
estimate.

Release
=======

From a clean checkout of c360751, ``make signoff SIGNOFF_FLAGS=--record`` on
the same build folder rebuilt only the GDS copy and the views, and ended with
exit 0::

   views check: 22 passed, 0 failed
   SIGNOFF PASS carambola_ipa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   floorplan check: 22 passed, 0 failed
   scan check: 50 passed, 0 failed
   reset check: 18 passed, 0 failed
   shares check: 5 passed, 0 failed
   clock check: 5 passed, 0 failed
   own checks: 5 passed, 0 failed

``--record`` left ``runs/signoff.csv`` as committed. ``signoff run
signoff/carambola_ipa.toml --release`` then applied the release bars::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 607 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carambola_ipa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the extra ``frame_carry`` run does not count, so the mutants
check reads 28 of 30 over all modules (survivors 6 and 30, both in the
FRAME_ERRORS carry) and 20 of 20 in control logic, which still meets both
bars. The record check found every main figure within 2% of
``runs/signoff.csv``. Nothing is pending, and the configuration freezes
nothing and lists no rebuilt view or fault, which is why those are not
applicable.

Before and after
================

======================================  ===================  ===================
Figure                                  Run 08 (b9f026a)     This run (c360751)
======================================  ===================  ===================
Setup, func, SS                         +8.6 ps              +9.8 ps
Hold, func and shift, SS                +10.3 ps             +18.8 ps
Hold, func and shift, FF                +7.4 ps              +4.1 ps
clk spread at the flops, SS (own)       82.3 ps              45.3 ps
Sign-off clock skew figure              76.0 ps              42.3 ps
Port-register skew                      45.4 ps              17.8 ps
Mutants caught, all and control         26 of 30, 20 of 20   29 of 30, 20 of 20
Cell area                               12,533.7 um2         12,518.2 um2
Wire, vias                              548,153 um, 835,405  548,023 um, 835,092
Static IR drop, VDD                     1.89%                1.89%
Power (workload, estimate)              90.7 mW              90.6 mW
Pending rows                            1                    0
======================================  ===================  ===================

Not run
=======

No timing views of a parent were read against this block, and no GDS of the
register files exists, so DRC and LVS treat them as black boxes at their LEF
pins. The kit has no antenna rules. The mutant in the FRAME_ERRORS carry into
bit 16 survives (run 09). The ECO's delay cell path was routed clean on a copy
of run 08's database (run 10) and not on this one, where it had nothing to do.
