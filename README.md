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

The picture shows the routed block of release 1.0: the die and core outlines,
the placed standard cells in grey, the 253 clock gates in orange, the ten
register files with their names, and the pins by interface. Tiles enter on the
north edge and candidate records leave on the east edge. The AHB-Lite pins,
clocks and resets are on the south edge and the scan pins on the west edge.
The eight bank macros stand in four facing pairs along the south edge, with the
merge pair in the south-east corner.

## Release 1.1

Release 1.1 adds the read-only register TILE_END_MAX (0x20), which holds the
largest tile end of any normal tile since the last core reset or CLEAR, so
that the firmware can see how close each instance runs to its tile slot while
the encoder cores hold `cand_ready` low. It is made as a functional ECO on the
signed-off routed database of release 1.0: `rtl/`, `flow/` and `constraints/`
stay as released, the RTL, bench and case changes are `eco/tile_end_max.patch`,
and `eco/tile_end_max.tcl` edits a copy of the 1.0 `final.odb`
([run 14](runs/14_tile_end_max.rst), doc/eco.rst). The register is specified
in doc/interface.rst, Tile end register. Release 1.1 is **not signed off
yet**. Its layout was built from committed files, on a build folder started
empty, and the sign-off command passes 26 checks on it, equivalence with the
synthesized patched RTL, the bench and gate simulation, mutants, DRC, LVS, IR
drop, slack and the frozen table among them. Two checks miss and stand in
`signoff/pending`: the slew of 100 pins of the new cones, which the ECO script
does not yet buffer, and the clock slew of two pins on a leaf that took three
new flops (run 14, layout of commit 2cb2be0). `signoff run --release` was not
run on release 1.1.

## Release 1.0

Release 1.0 is commit c360751 (tag `v1.0`). Its layout was built from an
empty build folder and, from a clean checkout of that commit, `make signoff`
gives SIGNOFF PASS at every mode and corner with every one of the project's
own checks passing, so the block is signed off. `signoff run --release` also
gives SIGNOFF PASS (29 checks, with the record within 2%) ([run
12](runs/12_release.rst)). A clean rebuild of the 1.0 layout from an empty
build folder at commit 5339169 reproduced every figure of run 12 (run 14), and
`make signoff` keeps rebuilding it unchanged.

## Targets and results

Figures of release 1.0 come from `signoff run` and the project's own checks on
the layout of commit c360751 (run 12, reproduced by the clean rebuild of run
14), and those of release 1.1 from the same on the ECO layout of commit
2cb2be0 (run 14). Both are in runs/signoff.csv. Macro paths, power and IR
drop use the typical-only macro model, so those figures are estimates.

| Target | Specification | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Pixel lanes, rate, tile end | 4 to 8; 1,200 cycles a tile at 4 lanes; 192 cycles | 4 lanes; 1,056 cycles; 143 cycles (167 worst), on the final netlist as on RTL | 4 lanes; 1,056 cycles; 143 cycles (167 worst); gate simulation passes on both netlists |
| Setup, func and shift, SS/TT/FF | met | met: +9.8 ps (SS, func) | met: +6.9 ps (SS, func) |
| Hold, func and shift, SS/TT/FF | met (1.1: at least 6 ps) | met: +4.1 ps (FF), +18.8 ps (SS) | met: +6.1 ps (FF), +19.9 ps (SS) |
| Detailed route, DRC, LVS | clean | 0 violations, DRC and LVS pass | 0 violations, DRC and LVS pass |
| Outline and pins | frozen at RTL freeze, at most 27,100 um2 | die 208.224 x 130.140 um (27,098 um2), core 203.904 x 125.820 um, 47.9% at the start | unchanged: the frozen check holds ports, pins, pin order, outline and the place of every untouched cell |
| Utilization, SLVT, clock-gated share | at most 70%, 32%, at least 98% | 58.3%, 0.95%, 98.83% | 58.48%, 0.95%, 98.81% |
| Scan | chains of at most 400 | 48 chains, 243 to 355 flops, shift passes through all | 48 chains, 259 to 374 flops, shift passes through all |
| Reset | no control output unknown after reset | 18 of 18 on RTL and the final netlist | 18 of 18 on RTL and the final netlist |
| Static IR drop | at most 3% | 1.89% (13.2 mV) | 1.89% (13.2 mV) |
| Slew, capacitance, fanout | Liberty and SDC limits | met | **missed**: 100 pins of the new cones over the 0.32 ns slew limit at SS (worst 0.371 ns), pending |
| Clock spread at the flops (own) | at most 60 ps | 45.3 ps at SS, 32.1 ps at FF | 53.6 ps at SS |
| Mutants | bars of the sign-off command | 28 of 30 (runs/13), 20 of 20 in control logic | 29 of 30 on the patched RTL (survivor 6), 20 of 20 in control logic |
| Change (1.1 goals) | at most 560 cells added, 160 removed, 3,200 nets rerouted | | 455 cells added, 125 removed, 3 resized, none moved, 2,858 nets rerouted |
| Power (workload) | reported | 90.6 mW at TT, 75.2 mW of it in the register files | 90.7 mW at TT, 75.2 mW of it in the register files |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks), own checks pass; `--release` 29 checks | **not signed off**: SIGNOFF FAIL, 26 passed, clocks (slew 62.4 ps at TT on 2 pins) and electrical missed, both pending |

## Status

Signed off: specification, model, RTL (frozen at commit 7aa52a2), bench
(twelve runs, coverage 100% of lines and 99.7% of branches with no exclusions,
and two FRAME_ERRORS carry benches run by CI), constraints for `func` and
`shift`, the flow from RTL to a routed GDS with the hold ECO stage and the
hand-off views, setup and hold in both modes at every corner, static IR drop,
slew and capacitance, DRC and LVS, and the project's own checks: floorplan and
scan targets, scan shift through every chain, reset simulation, shares and
clock spread. `signoff/pending` is
empty. The block is one level, so flat timing across a hierarchy does not
apply.

The clock spread, missed in runs 07 and 08 at 82.3 ps, now passes at 45.3 ps:
the clock tree stage moves the clock pin of each clock gate whose flops stray
more than 15 ps from the mean to a tree net of the right arrival (runs 11 and
12).

Open and known weak points:

- The sign-off command's mutants check reads 28 of 30 (commit 910b0bc,
  runs/13). Survivors 6 and 30 are the FRAME_ERRORS carries at 4,095 and into
  bit 16. The project's own benches catch both, as shown on hand-made mutants:
  the `frame_carry` run counts 4,100 faulty tiles from reset, and
  `tb/counter_carry_tb.sv` loads the counter below each carry. Neither fits the
  command. `frame_carry` is 4.3 million cycles, and the command's mutated
  netlist has no register names to load, so CI runs both benches on their own.
- The hold ECO stage's delay cells went through sign-off for the first time on
  release 1.1 (two cells, run 14).
- The tightest hold of release 1.0 is +4.1 ps at FF, between the S2 and S3
  clock gates of bank 1, and the tightest setup +9.8 ps on the crossbar's clock
  gate enables (runs/12). Release 1.1 lifts that hold path with an RVT driver.
- The CI run with the release 1.1 steps took 24 and 27 minutes at 8 threads from an
  empty build folder (commits 184d8e9 and 1da8b96), the first while the machine was routing at the
  same time; 18.8 minutes before the 1.1 steps were added, on a quieter one
  (runs/13).
- `eco/cones.py` judges changed registers only in the modules that the patch
  edits (`ipa_core_counters`, `ipa_ahb_regs`). The RTL of the others is the
  same, and the sign-off command's equivalence check of the whole final
  netlist against the synthesized patched RTL covers the rest.
- `scan_en` needs 2.26 ns to settle before a capture edge, so it cannot switch
  within one 1 ns `clk` cycle (doc/integration.rst).
- The register files have no GDS and a typical-only timing model, so DRC and
  LVS take them as black boxes and their paths, the power and the IR drop are
  estimates.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3 with NumPy and pytest. The ASAP7 kit is read at run time from
`$FLOW_HOME/platforms/asap7`.

## Use

The test command, run by CI on every landing (24 to 27 minutes at 8 threads from an
empty build folder, commits 184d8e9 and 1da8b96):

    make ci

It runs the model's tests, `signoff run signoff/carambola_ipa.toml --only
lock,design,bench,coverage,mutants`, the bench's `frame_carry` run
(`tb/run_bench.sh frame_carry`, 4,100 faulty tiles), the lock, model tests, bench, coverage and
mutants of release 1.1 in its patched copy, the FRAME_ERRORS carry
bench `make check-counter-carry` and its fault test `make
check-counter-carry-fault` (the carry into bit 16 held at 0 in a copy of the
counters, which must fail), the flow through placement, the floorplan
and scan check (and the same check on a deliberately bad floorplan, which must
fail), the project's own checks on the placed design (utilization, outline,
SLVT and clock-gated shares; a four-state reset simulation in Icarus; a shift
simulation through all 48 scan chains), and `signoff run --early` on the
placed database.

`make signoff` rebuilds every stage whose inputs changed (each stage saves its
database in `build/flow/` and runs again only when the content of its inputs
changes), writes and reads back the hand-off views, runs `signoff run` and
then the project's own checks on the final layout (floorplan and scan targets,
scan shift, reset simulation, shares, clock spread) and the pin and `scan_en`
figures of the integration notes, and then does the same for release 1.1 in
its patched copy, building the ECO layout first. `make signoff
SIGNOFF_FLAGS=--record` also writes both configurations' rows of
`runs/signoff.csv`. From an empty build folder it takes between about three
and five hours on a machine of this kind: the detailed route of release 1.0
took 4,131 s at 12 threads in run 14 and 8,097 s on another machine, the ECO's
route about 20 minutes and its hold ECO route about 12 more, each needing
about 30 GB, so nothing else large should run beside them. A clean checkout of
79418dc reproduced every figure of run 12 (run 14).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make groute`, `make route`, `make eco` (the hold ECO on the routed database),
`make final`, `make views`, `make check-views` (the read-back of the views,
also run by `make views`), `make check-views-fault`, `make check-floorplan`,
`make own-checks`, `make integration-figures`, `make signoff-early`,
`make eco-apply ECO=name` (applies `eco/name.patch` to an export of the
checkout for a change after sign-off), `make tile-end-max`, `make
tile-end-max-views` and `make tile-end-max-signoff` (release 1.1, also run by
`make signoff`), `make runs/14_tile_end_max.png`, and `tb/run_bench.sh [test]` for quick
bench runs. `python3 model/gen_cases.py` writes the test cases in
`tests/cases/`.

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
| `eco/` | changes after sign-off: the TILE_END_MAX patch and script of release 1.1, the cone tool and the change picture |
| `runs/` | run table, run records and the layout picture |
