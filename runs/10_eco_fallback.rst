====================================
Hold ECO fallback: clock rule lifted
====================================

Commit ee92b73, ``make eco ECO_SWAPS=0`` on a copy of run 08's routed database
(``route.odb`` of b9f026a, whose flow is unchanged since), with the default
``ECO_MARGIN`` of 2 ps, 4 threads for timing and ``ROUTE_THREADS`` = 8. With
the swaps off, the one endpoint under the margin takes the delay cell path,
which is exactly the edit that stalled in run 08::

   ECO: g_bank[7].u_bank.last_write[15]$_DFF_P_/SI hold ss -3.16 ff 3.9 setup none, 1 delay cells
   ECO: 1 delay cells, 16 nets to route again

Cause
=====

Run 08's second attempt ended its first pass with the markers below, and its
second pass left 2,185 of them::

   [INFO DRT-0199]   Number of violations = 2200.
   Viol/Layer          M1     M2     M3     M4
   Metal Spacing     1043   1131      6      0
   Recheck              0      7      7      2
   Short                0      3      0      0
   eolKeepOut           0      0      1      0

   violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_xbar.g_bank\[0\].g_slot\[0\].u_gate.gclk
        bbox = (9.5620, 72.6390) - (9.5990, 72.6660) on Layer M2

The ECO's routing settings are those of the route stage. Both read the
database with ``read_db``, route signals on M2 to M7 and clocks on M4 to M7,
set no via-in-pin layers, leave pin access and tracks at their defaults, and
call ``detailed_route`` with the same options. The difference lies in the
wires. Every one of the 2,175 spacing markers of the second pass names one of
the 524 nets that the tree builder gave a non-default rule (``-apply_ndr
root_only``, ``CTS_NDR_*``, double spacing), and the other ten are Recheck
markers on ``net5275`` at the edit. The route stage tapered those clock wires
to the default rule at their pins. The router reads a routed net back from
the database without that taper, so in the ECO it checks the rule's 36 nm on
M1 and M2 right up to the pins, where pin shapes and vias stand closer than
that to the rails.
A fresh route never meets this, since it makes those wires itself.

Fix
===

Before the detailed route, ``flow/eco.tcl`` now takes the rule off every net
that keeps its wires and puts it back after the route, so the database keeps
its 524 rules. Those wires passed the route stage under the rule. Wires that
this route makes near a kept clock net get the default spacing to it, which
touches only the nets routed again around the edit. ``ECO_SWAPS`` (default 1)
was added so that the delay cell path can be tried on this database.

The first attempt stopped on the same untouched pin as in run 08, and the
make loop routed its net again in the second::

   [ERROR DRT-1231] Pin u_merge.u_drain.entry\[1\].sums\[386\]$_DFF_P_/SE does not have access point
   ECO: clock rule lifted from 524 routed nets
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 0 violations after detailed route

The timing after the route comes from ``flow/eco_timing.tcl`` on the new
database (extraction as in the final stage) and a report at the SI pin::

   ECO func ss: setup WNS 8.6 ps TNS 0.0 ps, hold WNS 14.6 ps TNS 0.0 ps
   ECO func ff: setup WNS 270.4 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps
   119.1  453.1 ^ eco_hold_09079/Y (HB4xp67_ASAP7_75t_L)

=====================================  ======================  ======================
Figure                                 Run 08, attempt 2       This run, attempt 2
=====================================  ======================  ======================
Violations after pass 1, 2, 3          2,200, 2,185, stopped   25, 10, 0
Hold at the SI pin, SS                 -3.16 ps                +88.02 ps
Hold at the SI pin, FF                 +3.9 ps                 +52.41 ps
Hold WNS in ``func``, SS and FF        -3.2, +3.9 ps           +14.6, +7.4 ps
Setup WNS in ``func``, SS              +8.6 ps                 +8.6 ps
Detailed route                         34:34 for two passes,   18:27 at 8 threads
                                       12 threads, stopped
Router peak memory                     30,910 MB               29,365 MB
=====================================  ======================  ======================

The delay cell gives 119 ps at SS against the 45 ps that the stage counts, so
the endpoint ends far above the margin. The RVT swap of run 08 mends the same
endpoint to +10.6 ps with no new cell, which is why the stage tries it first.
The whole make took 34:36 (timing 115 s and 72 s, the first attempt 7:17, the
second 24:06), with a peak resident size of 30,069,696 kB.

Not checked
===========

The new database was not taken through the final stage, the GDS, the DRC
deck, LVS or ``signoff``, and the sign-off routing check was not run on it,
so the lifted rule rests on the router's own check. The default flow, with
the swaps on, was not run again, since it never reaches the fallback on this
database. The cause of the DRT-1231 stop on an untouched pin was not found,
and the retry still costs about seven minutes. Run with ``ECO_MARGIN`` = 60 on the new database, ``flow/eco_timing.tcl``
stopped in ``func`` with ``STA-2201`` while writing its pin list (after 31,450
lines), so the endpoint's slack was read by a separate report. It has not been
seen at the default margin.
