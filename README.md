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

![Placed layout](runs/place.png)

The picture shows the placed design (commit 7aa52a2, 4 lanes): the eight bank macros in
four facing pairs along the south edge, the merge pair in the south-east
corner, the tile input pins on the north edge and the candidate pins on the
east edge.

## Targets and results

Figures come from commit 7aa52a2 (the block built with `LANES` = 4). Slack is
at the SS corner in `func` after placement, with estimated wires and an ideal
clock, and rests on the typical-only macro model, so it is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Pixel lanes | 4 to 8, sized for about 50,000 cells | 4 | [four lanes](runs/03_four_lanes.rst) |
| Throughput, workload | at most 4,800 / lanes = 1,200 cycles a tile | 1,056 cycles a tile | bench `workload` |
| Tile-end latency | at most 192 cycles | 143 (workload), 167 worst (`conflicts`, `review`) | bench, every run with `cand_ready` high |
| Records | bit-exact against the reference model | all twelve runs bit-exact | `signoff run --only lock,design,bench` |
| Size | about 50,000 placed cells (limit 100,000 logic cells) | 63,655 synthesized, 65,851 placed | [four lanes](runs/03_four_lanes.rst) |
| Outline | 1.6:1 at 48% starting utilization | die 208.224 x 130.140 um, core 203.904 x 125.820 um, 47.9% | [four lanes](runs/03_four_lanes.rst) |
| Core clock | 1.0 GHz at SS, 5% OCV | WNS +27.9 ps, TNS 0 (placement, estimate) | [four lanes](runs/03_four_lanes.rst) |
| Scan | chains of at most 400 flops | 48 chains, 243 to 355 flops | [four lanes](runs/03_four_lanes.rst) |
| Routing layers | signals M1 to M7, grid on M8 and M9 | global route 0 overflow, M7 0.35% used | [four lanes](runs/03_four_lanes.rst) |
| SLVT share | at most 32% of cells | 0% (LVT only so far) | synthesis |
| Static IR drop | at most 3% per rail | not measured yet | |
| Clock tree | skew at port registers, macros about 40 ps early | spread at the flops 50.4 ps (SS), 33.1 ps (FF); insertion 389 ps mean at SS; register files 22 to 48 ps early | [first route](runs/04_first_route.rst) |
| Setup and hold after global route | met at SS and FF | SS setup +0.2 ps, hold +23.4 ps at SS and +5.6 ps at FF, with graded layer adjustments (estimate) | [first route](runs/04_first_route.rst), commit 49ec8e4 |
| Detailed route | no violations | not finished: 27,048 violations after the first pass (graded adjustments) | [first route](runs/04_first_route.rst) |
| Sign-off | SIGNOFF PASS | not run as a whole | |

At 8 lanes the same RTL gives 75,563 cells, 585 cycles a tile and a worst tile
end of 171 cycles ([four lanes](runs/03_four_lanes.rst)).

## Status

Closed: the specification and reference model, the full RTL of every unit, the
self-checking testbench (twelve runs, all passing, coverage and mutant bars met),
the constraints for `func` and `shift`, and the flow from synthesis through
floorplan, power grid, scan insertion and detailed placement, with the
floorplan and scan targets held by a check in CI.

The clock tree is built and repaired at both corners, and global routing
leaves no overflow with setup and hold met at both corners (estimates).

Open: detailed routing (it converges too slowly with the present layer
adjustments, see [the first route](runs/04_first_route.rst)), the GDS and the
hand-off views, the full `signoff run` in every mode and corner (`make
signoff`), and the project's own checks on the routed layout. The design is not
signed off. RTL freeze
has not been declared, so the outline above can still move with the netlist.
Four mutants of the draw survive and are listed here: two make drain reads
urgent more often (the tile-end flag of the drain in `ipa_merge_drain`, and
`issue_wait[1]` stuck at 1), which only makes the block faster within every
bound the specification sets, and two break the FRAME_ERRORS carry at a count
of 4,095, which no short run reaches. The mutant bars are met (26 of 30, and
20 of 20 in control logic). Even at 4 lanes the cell count is
27% above the customer's figure of about 50,000, mostly in the crossbar
queues, the merge buffering and the selection trackers, which do not scale
with the lanes.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3 with NumPy and pytest. The ASAP7 kit is read at run time from
`$FLOW_HOME/platforms/asap7`.

## Use

The test command, run by CI on every landing:

    make ci

It runs the model's tests, `signoff run signoff/carambola_ipa.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan
and scan check (and the same check on a deliberately bad floorplan, which must
fail), the project's own checks on the placed design (utilization, outline,
SLVT and clock-gated shares; a four-state reset simulation in Icarus; a shift
simulation through all 48 scan chains), and `signoff run --early` on the
placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final` (each stage saves
its database in `build/flow/` and runs again only when the content of its
inputs changes), `make check-floorplan`, `make own-checks` (scan shift,
reset simulation, shares, and skew and insertion delay after the clock tree),
`make signoff-early`, and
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
| `scripts/` | CI script, floorplan and scan check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
