================================
FRAME_ERRORS carries and CI time
================================

Commits 235e7d2 and 910b0bc. Run 09 answered survivor 6, the carry at 4,095 in
FRAME_ERRORS, with the ``frame_carry`` run of 4,100 padded single-beat tiles as
an ``[[extra_bench]]``, and left survivor 30, the carry into bit 16, listed.
The mutants check runs an extra bench twice without a mutant and once for each
mutant that the main runs miss, and the coverage check runs it once more. The
4.3 million cycles were therefore simulated five times on every landing, the
function step of CI grew from 5.3 to 20.5 minutes at 4 cores, and the whole of
CI took about 30 minutes (README at 79418dc) against the 20 it aims at.

Cause
=====

A bench that loads the counter reaches both carries in about 12,000 cycles, but
the sign-off command cannot run it. In the main bench the design check refuses
the load. As an extra bench the mutants check cannot build it, because every
bench is built there on the flattened netlist of the mutated design, in which
the counter has no name::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/carambola_ipa_tb.sv:1403 dut.u_core_counters
   error run: the bench does not build: %Error: tb/counter_carry_tb.sv:157:9: Can't find definition of 'u_core_counters' in dotted scope/variable: 'dut.u_core_counters'

So inside the command only counting from reset can reach a carry, which costs
15 minutes a landing for the carry at 4,095 and over an hour for the carry into
bit 16.

Fix
===

Both carries are now tested by the project's own benches, outside the sign-off
command. ``frame_carry`` left the configuration and runs once in CI as a step
of its own (``tb/run_bench.sh frame_carry``), with the same tiles and checks.
The new ``tb/counter_carry_tb.sv`` loads FRAME_ERRORS to 4,093 and then to
65,533, sends four single-beat faulty tiles from each load, checks every record
against the model's and reads the register after every tile. ``make
check-counter-carry`` builds it with Verilator and runs it (about 12,000 core
cycles). ``make check-counter-carry-fault`` copies the RTL into the build
folder, holds the carry into bit 16 at 0 in the increment's prefix tree (the
bit of survivor 30) and requires the bench to fail on FRAME_ERRORS. Both are CI
steps. On copies of the RTL with each survivor put in by hand, outside the
repository::

   design:      FRAME_ERRORS after tile 7 reads 65536 (00010000)
                counter_carry: BENCH PASS
   survivor 6:  BENCH FAIL counter_carry: FRAME_ERRORS after tile 3 reads 20480 (00005000), expected 4096 (core cycle 4438)
   survivor 30: BENCH FAIL counter_carry: FRAME_ERRORS after tile 7 reads 0 (00000000), expected 65536 (core cycle 10218)

The hand-made mutants change the increment function, which all six counters
share, while the command's mutants sit in FRAME_ERRORS alone. The bench also
reads TILES_IN and RECORDS_OUT, which stay far below any carry it tests
(8 and 680), so this makes no difference to the verdict.

The sign-off runs in CI now take ``THREADS`` cores, where they took every core
of the machine before, and each step prints its time.

Results
=======

``signoff run signoff/carambola_ipa.toml -j 6 --only
lock,design,bench,coverage,mutants`` at 910b0bc::

   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 219 s
           note: survivor 6 (all): rtl/ipa_core_counters.v:84: 'ones[i] & ones[i-step]' stuck at 1, in the logic of u_core_counters.g_counter[2].value
           note: survivor 30 (all): rtl/ipa_core_counters.v:84: 'ones[i] & ones[i-step]' stuck at 0 in 'ones[i] & ones[i-step]', in the logic of u_core_counters.g_counter[2].value
   all       93.333 % (at least 85), 28 of 30 caught
   control   100 % (at least 70), 20 of 20 caught
   lines     100 % (at least 90), 1008 of 1008 covered
   branches  99.706 % (at least 90), 339 of 340 covered; not rtl/ipa_core_counters.v:110 (else)

The command's mutants figure is now the one it gave at the release, 28 of 30,
and both survivors are caught by the project's own benches.

``make ci`` ran from a clean clone of 910b0bc with an empty build folder and
``THREADS`` = 6, as the CI runner calls it (``CI=true``, a fresh ``HOME``,
``PYTHON=/usr/bin/python3``). It ended with ``ci: 12 passed, 0 failed, 18 min``
after 18 min 45 s.

=================================================  ========
Step                                               Time (s)
=================================================  ========
model                                              2
function (sign-off, 6 cores)                       207
frame_carry                                        298
counter_carry                                      18
counter_carry_fault                                17
place (synthesis 70, floorplan 14, placement 248)  336
floorplan                                          8
floorplan_fault                                    8
shares                                             1
reset                                              14
scan                                               132
early (sign-off, 6 cores)                          84
Total                                              1,125
=================================================  ========

The floorplan_fault step printed its end under the name ``macro_orientation``,
because its loop variable overwrote the step's name. Commit 70df352 makes the
variable local.

Before and after
================

==========================================  ======================  ======================
Figure                                      Run 09 (dcc7721)        This run (910b0bc)
==========================================  ======================  ======================
Mutants caught by the command, all          29 of 30                28 of 30
Mutants caught by the command, control      20 of 20                20 of 20
FRAME_ERRORS carries caught by own benches  at 4,095                at 4,095 and into bit 16
Coverage, lines and branches                100%, 99.7%             100%, 99.7%
Mutants check                               1,231 s at 4 cores      219 s at 6 cores
Coverage check                              309 s at 4 cores        40 s at 6 cores
Function step of CI                         20.5 min at 4 cores     3.5 min at 6 cores
frame_carry                                 inside the function     5.0 min, own step
Whole CI                                    about 30 min            18.8 min at 6 threads
==========================================  ======================  ======================

Not run
=======

CI before this change was not timed again at 6 threads, so the before column
mixes 4 and 6 cores. The machine was shared during both runs (load average 16
to 20 on 15 cores), so step times can vary by a minute or so. The lock check
is not applicable in these builds, which have no locked files beside them.
Neither ``frame_carry`` nor ``counter_carry_tb`` runs on the synthesized or
final netlist, where the counter has no name to load either. ``make signoff``
was not run again, because no RTL, flow or constraint changed.
