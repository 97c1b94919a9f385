==========================
Third full pass: hold ECO
==========================

Commit b9f026a, built from an empty build folder with ``make route``, then
``make eco final views``, at 8 threads and ``ROUTE_THREADS`` = 12. The stages
up to detailed routing are those of run 07 with the ``scan_out`` false path
moved into the flow (d5f7591), and they gave the same database: the same timing
at every stage, the same 835,405 vias and 548,153 um of wire. Detailed routing
took 4,837 s and 30.3 GB on this machine and ended with no violations. Run 07
missed hold at SS by 3.5 ps at ``scan_in[0]``, the one open sign-off item.

Routed timing for the ECO
=========================

The new ``eco`` stage extracts the routed database as the final stage does, and
reads the constraints after the parasitics, so that the port budgets take their
reference register from the routed tree. That puts it within 0.3 ps of
sign-off on run 07's miss, where the final stage's report, which reads the
constraints first, gave -11.2 ps::

   ECO func ss: setup WNS 8.6 ps TNS 0.0 ps, hold WNS -3.2 ps TNS -3.2 ps
   ECO func ff: setup WNS 270.4 ps TNS 0.0 ps, hold WNS 3.9 ps TNS 0.0 ps
   ECO func: 1 hold endpoints under 2 ps

The ``shift`` timing found nothing under the margin because OpenSTA passes no
clock edge through a clock gate whose ``SE`` is held at 1, so the gated
registers, this one included, are untimed there. The ``func`` timing covers
them with the same clock arrivals and scan port budgets.

Mend
====

The first ECO put one ``HB4xp67`` on the SI pin and routed the touched nets
again. The router stopped ten minutes in on an untouched pin (``DRT-1231`` at
the SE pin of ``u_merge.u_drain.entry[1].sums[386]``). The second attempt, with
that net routed again too, ended its first two passes with 2,184 and 2,175
violations, all metal spacing between clock-net pin shapes and the M1 and M2
rails across the whole die, far from the edit, and it was stopped. The delay
cell path stays in ``flow/eco.tcl`` as the fallback, but it does not route clean
yet.

The stage now mends in place first. The port buffer that drives the SI pin,
``input5001`` (``BUFx4_ASAP7_75t_L``), takes its RVT twin, which has the same
footprint and pins, so no wire changes and the routed parasitics stay valid::

   ECO: g_bank[7].u_bank.last_write[15]$_DFF_P_/SI input5001 to BUFx4_ASAP7_75t_R, hold ss 10.59 ff 7.78 ps, setup WNS 8.6 ps
   ECO after swaps ss: setup WNS 8.6 ps TNS 0.0 ps, hold WNS 10.6 ps TNS 0.0 ps
   ECO after swaps ff: setup WNS 270.4 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps

Sign-off
========

``signoff run signoff/carambola_ipa.toml --record``: SIGNOFF PASS, 28 checks
passed, with frozen, antenna, rebuilt, levels, faults and record not
applicable.

==========================  ============  ============
Figure (sign-off)           Run 07        This run
==========================  ============  ============
Hold, func and shift, SS    -3.5 ps       +10.3 ps
Hold, func and shift, FF    +3.7 ps       +7.4 ps
Setup, func, SS             +8.6 ps       +8.6 ps
Exceptions matching a path  19 of 20      19 of 19
Static IR drop, VDD         1.89%         1.89%
Power (workload)            90.7 mW       90.7 mW
==========================  ============  ============

The hold figures at SS and TT are at ``scan_in[0]``, and the one at FF is
``g_bank[5].u_bank.s2_incr[27]`` to ``s3_incr[27]``. Power, IR drop and the
macro paths rest on the typical-only macro model, so they are estimates.

Own checks on the final layout: scan shift 50 of 50, reset 18 of 18, shares 5
of 5 (SLVT 1.0%), clock 4 of 5. The spread of clk insertion at the flops is
82.3 ps at SS against the project's 60 ps, as in run 07.

Clock spread
============

The spread's early end is set by a few clock gates. On this run's clock tree
(estimates after the tree), the bank 1 and bank 0 write gates clock their flops
at 322 and 325 ps and the bank 1 and bank 2 S3 gates at 328 and 333 ps, against
a mean of 368 ps, while the latest are small gates at 391 to 396 ps. The
builder balances the subtree below each gate, but not the gates against each
other. A trial of the clock tree stage put one ``BUFx4f`` in front of the clock
pin of every gate whose earliest flop arrives more than 25 ps before the mean
(seven gates)::

   CTS final clk (this run):  insertion at ss min 321.8 mean 368.4 max 395.8 ps, spread 74.1 ps
   CTS final clk (trial):     insertion at ss min 339.6 mean 369.1 max 395.8 ps, spread 56.2 ps
   Global route after repair ss (trial): setup WNS -0.2 ps, hold WNS 13.4 ps

The trial was then routed and finished in a build of its own, with the same
flow from global route on (detailed route 5,164 s, no violations; the ECO found
no hold endpoint under its margin). The flow's own figures on its routed
database (estimates)::

   Routed clk (this run):  insertion at ss min 299.0 mean 348.5 max 381.3 ps, spread 82.3 ps
   Routed clk (trial):     insertion at ss min 315.3 mean 346.9 max 379.4 ps, spread 64.1 ps
   Routed ss (trial): setup WNS 9.0 ps, hold WNS 6.1 ps; ff: hold WNS 3.0 ps

The trial takes 18 ps off the spread at no cost in timing, but it still misses
60 ps by about 4 ps, so it was neither signed off nor put in the flow. Its two ends
now lie 32 ps either side of the mean, so the late end, in small clock gates,
has to come in as well.

Open
====

- Clock spread (own check), 82.3 ps against 60 ps; 64.1 ps with the routed
  trial.
- The ECO's delay cell fallback stalls in detailed routing on spacing at
  clock-net pins away from the edit.
