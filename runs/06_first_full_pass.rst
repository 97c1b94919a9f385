================
First full pass
================

Commit e849338 and its successors, built with ``make final views`` and
``ROUTE_THREADS`` = 12. Detailed routing took 6,444 s and 29.5 GB and ended
with no violations (passes: 27,348, 3,386, 2,279, 85, ..., 6, 0).

Routed timing with the flow's own extraction (estimates, typical-only macro
model)::

   Routed ss: setup WNS 7.9 ps TNS 0.0 ps, hold WNS 9.2 ps TNS 0.0 ps
   Routed ff: setup WNS 269.1 ps TNS 0.0 ps, hold WNS 7.9 ps TNS 0.0 ps
   Routed clk: 16644 registers, insertion at ss min 298.8 mean 348.6 max 383.7 ps, spread 84.9 ps

``signoff run signoff/carambola_ipa.toml --record``: SIGNOFF FAIL, 26 checks
passed (slack in both modes at SS, TT and FF, DRC, LVS, routing, gatesim,
equivalence, crossings, clocks, power 90.7 mW), two failed::

   fail slew/func/SS: 22 pins over; worst u_sync_control.stage1[1]$_DFF_P_/SI 0.4128 ns (at most 0.32)
   fail drop/VDD: 9.3989 % (at most 3), 65.8 mV at g_bank[3].u_bank.u_sram.u_macro
   fail drop/VSS: 8.5917 % (at most 3), 60.1 mV at g_bank[3].u_bank.u_sram.u_macro

Own checks on the final layout: scan shift 50 of 50, shares 5 of 5, reset 17
of 18 (scan_out unknown after reset on the netlist), clock check fails the
60 ps spread (84.9 ps at SS). All four misses stand in ``signoff/pending``.
The clock check's FF run was not read before this record was written.
