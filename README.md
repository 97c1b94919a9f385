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
and `eco/tile_end_max.tcl` edits a copy of the 1.0 `final.odb` (doc/eco.rst).
The register is specified in doc/interface.rst, Tile end register.

Release 1.1 is tag `v1.1`. Its layout and records come from commit 4de418b;
the commit after it changes only the run records, documents and the make
rule of the committed picture. From a clean checkout beside the locked files
(made at 09ce0b3 with an empty build folder and moved forward to 4de418b,
with no input of a 1.0 stage changed on the way), `make signoff
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for both configurations (28 checks
each, the 1.1 configuration with its frozen table against the 1.0 database
and equivalence with the synthesized patched RTL) and every own check passed
on both layouts, so release 1.1 is signed off ([run
15](runs/15_release_1_1.rst)). `signoff run --release` gave SIGNOFF PASS for
release 1.1 (29 checks, the record within its bars) and again for release
1.0 (29 checks, lock compared).
[Run 14](runs/14_tile_end_max.rst) holds the first two builds of the change
and their two slew misses, which the script now repairs.

## Release 1.0

Release 1.0 is commit c360751 (tag `v1.0`). Its layout was built from an
empty build folder and, from a clean checkout of that commit, `make signoff`
gives SIGNOFF PASS at every mode and corner with every one of the project's
own checks passing, so the block is signed off. `signoff run --release` also
gives SIGNOFF PASS (29 checks, with the record within 2%) ([run
12](runs/12_release.rst)). A clean rebuild of the 1.0 layout from an empty
build folder reproduced every figure of run 12 twice, at commit 5339169 (run
14) and at 09ce0b3 (run 15), and `make signoff` keeps rebuilding it
unchanged.

## Targets and results

Figures of release 1.0 come from `signoff run` and the project's own checks on
the layout of commit c360751 (run 12, reproduced by the clean rebuilds of runs
14 and 15), and those of release 1.1 from the same on the ECO layout of commit
4de418b (run 15). Both are in runs/signoff.csv. Macro paths, power and IR
drop use the typical-only macro model, so those figures are estimates.

| Target | Specification | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Pixel lanes, rate, tile end | 4 to 8; 1,200 cycles a tile at 4 lanes; 192 cycles | 4 lanes; 1,056 cycles; 143 cycles (167 worst), on the final netlist as on RTL | 4 lanes; 1,056 cycles; 143 cycles (167 worst); gate simulation passes on both netlists |
| Setup, func and shift, SS/TT/FF | met | met: +9.8 ps (SS, func) | met: +5.0 ps (SS, func) |
| Hold, func and shift, SS/TT/FF | met (1.1: at least 6 ps) | met: +4.1 ps (FF), +18.8 ps (SS) | met: +6.2 ps (FF), +20.0 ps (SS) |
| Detailed route, DRC, LVS | clean | 0 violations, DRC and LVS pass | 0 violations, DRC and LVS pass |
| Outline and pins | frozen at RTL freeze, at most 27,100 um2 | die 208.224 x 130.140 um (27,098 um2), core 203.904 x 125.820 um, 47.9% at the start | unchanged: the frozen check holds ports, pins, pin order, outline and the place of every untouched cell |
| Utilization, SLVT, clock-gated share | at most 70%, 32%, at least 98% | 58.3%, 0.95%, 98.83% | 58.49%, 0.96%, 98.81% |
| Scan | chains of at most 400 | 48 chains, 243 to 355 flops, shift passes through all | 48 chains, 259 to 374 flops, shift passes through all |
| Reset | no control output unknown after reset | 18 of 18 on RTL and the final netlist | 18 of 18 on RTL and the final netlist |
| Static IR drop | at most 3% | 1.89% (13.2 mV) | 1.89% (13.2 mV) |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met: worst 0.289 ns at SS against 0.32 ns; clock pins 54.6 ps at TT against 60 ps |
| Clock spread at the flops (own) | at most 60 ps | 45.3 ps at SS, 32.1 ps at FF | 46.3 ps at SS, 32.7 ps at FF |
| Mutants | bars of the sign-off command | 28 of 30 (runs/13), 20 of 20 in control logic | 29 of 30 on the patched RTL (survivor 6), 20 of 20 in control logic |
| Change (1.1 goals) | at most 560 cells added, 160 removed, 3,200 nets rerouted | | 473 cells added, 125 removed, 2 resized, none moved, 2,975 nets rerouted |
| Power (workload) | reported | 90.6 mW at TT, 75.2 mW of it in the register files | 90.7 mW at TT, 75.2 mW of it in the register files |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks), own checks pass; `--release` 29 checks | SIGNOFF PASS (28 checks, frozen and equivalence among them), own checks pass; `--release` 29 checks |

## Status

Signed off, for release 1.0 and for release 1.1 on its patched RTL and
bench: specification, model, RTL (frozen at commit 7aa52a2), bench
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
- The tightest hold of release 1.0 is +4.1 ps at FF, between the S2 and S3
  clock gates of bank 1, and the tightest setup +9.8 ps on the crossbar's clock
  gate enables (runs/12). Release 1.1 lifts that hold path with an RVT driver;
  its tightest setup is +5.0 ps on the same kind of gate enable, and its
  tightest hold +6.2 ps at FF (run 15).
- Release 1.1's worst clock pin slew is 54.6 ps at TT against 60 ps, on a new
  flop of the port framing (`tile_end_open`) on an ungated leaf of the
  register tree: the bare clock has few leaves near the mean arrival, so the
  nearest one that qualifies can be far from the new flop. The ECO script keeps new flops off leaves of
  35 ps or more at SS, and a leaf of 15 ps took this one. A later change with
  more ungated flops would want a root buffer of its own for them, as the new
  gates have.
- The ECO script's clock checks rest on signed-off slews: the placement
  estimate that it first used read about 51 ps on leaves signed off at 20 ps,
  and no rise on the leaf that sign-off then failed (run 15).
- CI runs its steps in three lanes and took 12.1 minutes from a clean clone
  with an empty HOME at commit 4bab7e9, beside stages of a rebuild (run 15);
  run one after another they took 24 to 27 minutes (run 14).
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

The test command, run by CI on every landing (12 minutes from an empty build
folder at commit 4bab7e9, with the sign-off lanes at `CI_THREADS` = 6):

    make ci

It runs three lanes side by side, each printing its steps once all have
ended: the model's tests, `signoff run signoff/carambola_ipa.toml --only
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
took 4,131 s at 12 threads in run 14, 5,161 s in run 15 and 8,097 s on another
machine, the ECO's route 20 to 25 minutes and its hold ECO route about 10
more, each needing about 30 GB, and each sign-off run about 14 minutes at up
to 25 GB, so nothing else large should run beside them. In run 15, `make final
views` of release 1.0 took 2 hours 6 minutes, the change's stages 44 minutes,
and `make signoff` then 45 minutes. Clean checkouts of 79418dc (run 14) and 09ce0b3 (run 15)
reproduced every figure of run 12.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make groute`, `make route`, `make eco` (the hold ECO on the routed database),
`make final`, `make views`, `make check-views` (the read-back of the views,
also run by `make views`), `make check-views-fault`, `make check-floorplan`,
`make own-checks`, `make integration-figures`, `make signoff-early`,
`make eco-apply ECO=name` (applies `eco/name.patch` to an export of the
checkout for a change after sign-off), `make tile-end-max`, `make
tile-end-max-views` and `make tile-end-max-signoff` (release 1.1, also run by
`make signoff`), `make runs/15_tile_end_max.png`, and `tb/run_bench.sh [test]` for quick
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
