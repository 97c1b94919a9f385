# Carambola-IPA

Carambola-IPA is the gradient-histogram intra direction pre-analyzer of a video
transcoder. It takes 64x64 luma tiles with their one-sample border on an
AXI4-Stream input, computes Sobel gradients for four samples a cycle, bins
each gradient to one of the 65 angular intra modes, and builds a histogram for
every 8x8, 16x16, 32x32 and 64x64 block in eight histogram banks and two merge
memories. For each of a tile's 85 blocks it emits the three heaviest modes on a
valid/ready stream. An AHB-Lite slave on its own clock holds enable, status
and counters. The block is one flat hard macro, `carambola_ipa`, on ASAP7 at
1.0 GHz, with ten fakeregfile macros.

![Routed layout](runs/final.png)

The picture shows the routed block of release 1.2: the die and core outlines,
the placed standard cells in grey, the clock gates in orange, the ten
register files with their names, and the pins by interface. Tiles enter on the
north edge and candidate records leave on the east edge. The AHB-Lite pins,
clocks and resets are on the south edge and the scan pins on the west edge.
The eight bank macros stand in four facing pairs along the south edge, with the
merge pair in the south-east corner.

## Releases

| Release | Commit | Content | Layout | Rebuild from a clean checkout |
|---|---|---|---|---|
| 1.2 | a236455 | tile input repair on the function of 1.1 | full run of the flow (run 16) | `make signoff` |
| 1.1 | da21597 (layout 4de418b) | TILE_END_MAX register | functional ECO on the 1.0 database (run 15) | `make signoff` at da21597 builds 1.0 and then the ECO |
| 1.0 | c360751 | first release | full run of the flow (run 12) | `make signoff` at c360751 |

The limits file of all three commits equals the locked one, so the lock
comparison passes at each. Releases 1.0 and 1.1 were not rebuilt after
release 1.2 was made.

Release 1.2 repairs two defects of the tile input that releases 1.0 and 1.1
share. A `tuser` beat that the port takes between tiles now starts its tile
whatever ENABLE does afterwards, and BUSY covers it from the moment it is
taken. Before, the framer looked at ENABLE again when the beat reached the
head of the input buffer, so a stop at a tile boundary, or during the padding
of a short tile, left two beats inside and the rest of the tile at the port
while STATUS read idle. A `tuser` beat that ends a short tile, or the excess
of a long tile, now holds `s_axis_tready` low until its tile starts, where
the buffer used to take the next beat during the padding. The rules are in
doc/interface.rst (Tile input, STATUS, Requests that meet) and the
specification (Tile input, Frame errors).

The TILE_END_MAX RTL of release 1.1 stands in `rtl/`, so release 1.2 is a full
run of the flow on the repaired RTL with the outline, pins and floorplan frozen
at release 1.0. The ECO files of release 1.1 (`eco/tile_end_max.*`,
`signoff/carambola_ipa_tile_end_max.toml`) stay in the tree as its record,
outside the build and CI, and run from a checkout of da21597.

## Targets and results

Figures come from `signoff run` and the project's own checks on the layout of
release 1.2 (run 16, a236455) and are in runs/signoff.csv. Macro paths,
power and IR drop use the typical-only macro model, so those figures are
estimates. The figures of releases 1.0 and 1.1 are in runs 12 and 15.

| Target | Specification | Release 1.2 |
|---|---|---|
| Pixel lanes, rate, tile end | 4 to 8; 1,200 cycles a tile at 4 lanes; 192 cycles | 4 lanes; 1,056 cycles; 143 cycles (167 worst); gate simulation passes on both netlists |
| Setup, func and shift, SS/TT/FF | met | met: +5.1 ps (SS, func) |
| Hold, func and shift, SS/TT/FF | met | met: +6.2 ps (FF), +12.8 ps (SS) |
| Detailed route, DRC, LVS | clean | 0 violations, DRC and LVS pass |
| Outline and pins | frozen at RTL freeze, at most 27,100 um2 | die 208.224 x 130.140 um (27,098 um2), core 203.904 x 125.820 um, 48.02% at the start, pins as in release 1.0 |
| Utilization, SLVT, clock-gated share | at most 70%, 32%, at least 98% | 58.5%, 1.0%, 98.80% |
| Scan | chains of at most 400 | 48 chains, 259 to 356 flops, shift passes through all |
| Reset | no control output unknown after reset | 18 of 18 on RTL and the final netlist |
| Static IR drop | at most 3% | 1.88% (13.2 mV) |
| Slew, capacitance, fanout | Liberty and SDC limits | met; clock pins 50.1 ps at TT against 60 ps |
| Clock spread at the flops (own) | at most 60 ps | 43.5 ps at SS, 30.5 ps at FF |
| Mutants | bars of the sign-off command | 28 of 30 (survivors 3 and 7), 20 of 20 in control logic |
| Power (workload) | reported | 90.7 mW at TT, 75.2 mW of it in the register files |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks), own checks pass |

## Status

Release 1.2 is signed off. Its layout was built in one build folder that
started empty, each stage when the commits of run 16 changed its inputs, and
no stage input changed after commit a236455. On that layout `make signoff
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS
(28 checks) and every one of the project's own checks passed: floorplan and
scan targets, scan shift through every chain, the reset simulation, shares and
clock spread ([run 16](runs/16_release_1_2.rst)). The commit after a236455
changes only the run records, documents and the layout picture.
`make signoff` was not run as one command from a clean checkout of a236455,
and `signoff run --release` was not run on release 1.2. `signoff/pending` is
empty. The block is one level, so flat timing across a hierarchy does not
apply.

Signed off: specification, model, RTL, bench (twelve runs, coverage 100% of
lines and 99.7% of branches with no exclusions, and two FRAME_ERRORS carry
benches run by CI), constraints for `func` and `shift`, the flow from RTL to a
routed GDS with the setup and hold ECO stage and the hand-off views, setup and
hold in both modes at every corner, static IR drop, slew and capacitance, DRC
and LVS, and the project's own checks.

Open and known weak points:

- The sign-off command's mutants check reads 28 of 30. Survivor 7 is the
  FRAME_ERRORS carry in `ipa_core_counters`, which the project's own benches
  catch: the `frame_carry` run counts 4,100 faulty tiles from reset, and
  `tb/counter_carry_tb.sv` loads the counter below each carry (CI runs both,
  and the carry bench's fault test). Survivor 3 is the buffer tail's term of
  the input unit's BUSY share in `ipa_stream_in`. A scratch k-induction proof
  of that module (not committed) showed that the term is 1 only when BUSY is
  already 1 from its other terms, so no test can catch the mutant. The term is
  redundant logic of a few gates, kept in this layout.
- The bench's stop sweep in the `registers` run (CTRL = 0x0 around a tile's
  `tuser` beat) aims its writes by fixed `hclk` waits. A change of the input
  timing moves the points, and the run then fails on its own guard until the
  waits are aimed again. The twelve runs take about 36 to 38 s of the command's
  40 s.
- The tightest setup is +5.1 ps on the merge drain to crossbar paths, after two
  SLVT swaps in the ECO stage, and the tightest hold +6.2 ps at FF (run 16).
- `scan_en` needs 2.14 ns to settle before a capture edge, so it cannot
  switch within one 1 ns `clk` cycle (doc/integration.rst).
- The register files have no GDS and a typical-only timing model, so DRC and
  LVS take them as black boxes and their paths, the power and the IR drop are
  estimates.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3 with NumPy and pytest. The ASAP7 kit is read at run time from
`$FLOW_HOME/platforms/asap7`.

## Use

The test command, run by CI on every landing (12 minutes from a clean clone of
commit a262fa5 with an empty HOME, with the sign-off lane at `CI_THREADS` = 6):

    make ci

It runs three lanes side by side, each printing its steps once all have
ended. The first runs the model's tests and `signoff run
signoff/carambola_ipa.toml --only lock,design,bench,coverage,mutants`. The
second runs the bench's `frame_carry` run (`tb/run_bench.sh frame_carry`, 4,100
faulty tiles), the FRAME_ERRORS carry bench `make check-counter-carry` and its
fault test `make check-counter-carry-fault` (the carry into bit 16 held at 0 in
a copy of the counters, which must fail). The third runs the flow through
placement, the floorplan and scan check (and the same check on a deliberately
bad floorplan, which must fail), the project's own checks on the placed design
(utilization, outline, SLVT and clock-gated shares; a four-state reset
simulation in Icarus; a shift simulation through all 48 scan chains), and
`signoff run --early` on the placed database.

`make signoff` rebuilds every stage whose inputs changed (each stage saves its
database in `build/flow/` and runs again only when the content of its inputs
changes), writes and reads back the hand-off views, runs `signoff run` and
then the project's own checks on the final layout (floorplan and scan targets,
scan shift, reset simulation, shares, clock spread) and the pin and `scan_en`
figures of the integration notes. `make signoff SIGNOFF_FLAGS=--record` also
writes the rows of `runs/signoff.csv`. From an empty build folder it takes
about three hours on a machine of this kind: in run 16 the detailed route took
5,453 s at 12 threads and about 30 GB, and the sign-off run about 17 minutes
at up to 25 GB, so nothing else large should run beside them.

Releases 1.0 and 1.1 are rebuilt from clean checkouts of their commits
(c360751 and da21597) with an empty build folder, by `make signoff` there. At
da21597 it builds the layout of 1.0 and then the ECO of 1.1 in its patched
copy, and signs off both.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make groute`, `make route`, `make eco` (the setup and hold ECO on the routed
database), `make final`, `make views`, `make check-views` (the read-back of the
views, also run by `make views`), `make check-views-fault`, `make
check-floorplan`, `make own-checks`, `make integration-figures`, `make
signoff-early`, `make eco-apply ECO=name` (applies `eco/name.patch` to an
export of the checkout for a change after sign-off), `make runs/final.png`, and
`tb/run_bench.sh [test]` for quick bench runs. `python3 model/gen_cases.py`
writes the test cases in `tests/cases/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench, macro and clock-gate simulation models |
| `model/` | Python reference model and test case generator |
| `tests/` | model tests, `tests/cases/` generated test inputs |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | CI script and the own checks: floorplan, scan, reset, shares, clock, views, integration figures |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, engineering changes |
| `eco/` | changes after sign-off: the TILE_END_MAX patch and script of release 1.1 (run at da21597), the cone tool and the change picture |
| `runs/` | run table, run records and the layout picture |
