====
Runs
====

Every run that decided something is listed here, newest last, with a record of
its own. Slack is at the SS corner in ``func`` with scan flops, clock gates,
5% derates and the setup uncertainty in. Before clock tree synthesis the clock
is ideal and wires are estimated from placement, so those figures are
estimates. The macro Liberty has a typical view only, so every figure that
includes a macro path is an estimate too.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instance area at placement, macros included (um2)
   * - `Bench rate and tile end <01_bench_rate.rst>`_
     - bca6f37
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Trial placement, 40 chains <02_trial_placement.rst>`_
     - before 46c4d58
     - placement
     - +9.2
     - 0
     - not run
     - 0
     - not run
     - 13,959
   * - `Placement, 48 chains <02_trial_placement.rst>`_
     - 46c4d58
     - placement
     - +17.6
     - 0
     - not run
     - 0
     - not run
     - 13,959
   * - `Four lanes <03_four_lanes.rst>`_
     - 7aa52a2
     - placement
     - +27.9
     - 0
     - not run
     - 0
     - not run
     - 12,411
   * - `Clock tree and first route <04_first_route.rst>`_
     - 7aa52a2
     - detailed route, second pass (not finished)
     - -13.0 (global route)
     - -30.7
     - +6.2 (FF)
     - 0
     - 22,720 (pass 2 at 40%)
     - 15,974 (after the clock tree)
   * - `Graded layer adjustments <04_first_route.rst>`_
     - 49ec8e4
     - detailed route, first pass
     - +0.2 (global route)
     - 0
     - +5.6 (FF)
     - 0
     - 27,048 (pass 1)
     - 15,974 (after the clock tree)
   * - `Graded adjustments, second pass <05_density_and_scan_order.rst>`_
     - c0bfadc
     - detailed route, third pass (stopped)
     - +0.2 (global route)
     - 0
     - +5.6 (FF)
     - 0
     - 4,026 (pass 2)
     - 15,974 (after the clock tree)
   * - `Density and scan order <05_density_and_scan_order.rst>`_
     - e849338
     - global route
     - +2.3 (global route)
     - 0
     - +10.1 (FF)
     - 0
     - see the next run
     - 15,062 (after the clock tree)
   * - `First full pass <06_first_full_pass.rst>`_
     - e849338
     - GDS and sign-off (SIGNOFF FAIL: electrical, ir)
     - +7.9 (sign-off SS)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 15,065 (final)
   * - `Second full pass <07_second_full_pass.rst>`_
     - a0be846
     - GDS and sign-off (SIGNOFF FAIL: slack, exceptions)
     - +8.6 (sign-off SS)
     - 0
     - -3.5 (sign-off SS, one endpoint)
     - 0
     - 0
     - 15,077 (final)
   * - `Third full pass, hold ECO <08_hold_eco.rst>`_
     - b9f026a
     - GDS and sign-off (SIGNOFF PASS)
     - +8.6 (sign-off SS)
     - 0
     - +7.4 (sign-off FF)
     - 0
     - 0
     - 15,077 (final)
   * - `Mutant survivors <09_mutant_survivors.rst>`_
     - dcc7721
     - RTL bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Hold ECO fallback, clock rule lifted <10_eco_fallback.rst>`_
     - ee92b73
     - hold ECO with one delay cell, detailed route (copy of run 08's database)
     - +8.6 (ECO timing SS)
     - 0
     - +7.4 (ECO timing FF)
     - n/a (incremental)
     - 0 (2,185 in run 08's second pass)
     - n/a (one HB4xp67 added)
   * - `Clock gate balance <11_clock_gate_balance.rst>`_
     - 63dda54
     - global route (trial build)
     - -0.3 (global route)
     - -0.3
     - +7.5 (FF)
     - 0
     - not run
     - 15,056 (after the clock tree)
   * - `Fourth full pass, release 1.0 <12_release.rst>`_
     - c360751
     - GDS and sign-off (SIGNOFF PASS, own checks pass)
     - +9.8 (sign-off SS)
     - 0
     - +4.1 (sign-off FF)
     - 0
     - 0
     - 15,061 (final)
   * - `FRAME_ERRORS carries and CI time <13_bench_carry.rst>`_
     - 910b0bc
     - RTL bench, coverage and mutants, CI through placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `TILE_END_MAX by functional ECO, and the clean rebuild <14_tile_end_max.rst>`_
     - 2cb2be0
     - 1.0 rebuilt to sign-off; 1.1 GDS and sign-off (SIGNOFF FAIL: two slew checks)
     - +6.9 (sign-off SS)
     - 0
     - +6.1 (sign-off FF)
     - 0
     - 0
     - 15,113 (final)
   * - `Release 1.1: TILE_END_MAX signed off, and CI in lanes <15_release_1_1.rst>`_
     - 4de418b
     - 1.0 rebuilt and 1.1 built from an empty build folder, both SIGNOFF PASS
     - +5.0 (sign-off SS)
     - 0
     - +6.2 (sign-off FF)
     - 0
     - 0
     - 15,115 (final)
   * - `Release 1.2, first attempt: one balance pass <16_release_1_2.rst>`_
     - 9c9adf7
     - global route; detailed route stopped (clk spread 60.7 ps after the clock tree)
     - -3.5 (global route)
     - -4.6
     - +6.2 (global route FF)
     - 0
     - not run
     - 15,136 (after the clock tree)
   * - `Release 1.2: tile input repair, full run of the flow <16_release_1_2.rst>`_
     - a236455
     - full run from an empty build folder, SIGNOFF PASS, own checks pass
     - +5.1 (sign-off SS)
     - 0
     - +6.2 (sign-off FF)
     - 0
     - 0
     - 15,118 (final)
