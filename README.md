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

The picture shows the placed design (commit 7aa52a2, 4 lanes): the eight bank macros in
four facing pairs along the south edge, the merge pair in the south-east
corner, the tile input pins on the north edge and the candidate pins on the
east edge.

The picture shows the routed block (commit e849338, 4 lanes).

## Targets and results

Figures come from `signoff run` on commit e849338 ([first full pass](runs/06_first_full_pass.rst), runs/signoff.csv). Macro paths use the typical-only model, so slack is an estimate.

| Target | Specification | Result |
|---|---|---|
| Pixel lanes, rate, tile end | 4 to 8; 1,200 cycles a tile at 4 lanes; 192 cycles | 4 lanes; 1,056; 143 (167 worst) |
| Setup and hold, func and shift, SS/TT/FF | met | met: setup +7.9 ps, hold +7.9 ps |
| Detailed route, DRC, LVS | clean | 0 violations, DRC and LVS pass |
| Outline | 1.6:1 at 48% starting utilization | die 208.224 x 130.140 um, core 203.904 x 125.820 um, 47.9% |
| Utilization, SLVT, clock-gated share | at most 70%, 32%, at least 98% | 58.3%, 0.99%, 98.83% |
| Scan | chains of at most 400 | 48 chains, 243 to 355 flops, shift passes through all |
| Static IR drop | at most 3% | 9.4% VDD, 8.6% VSS: missed |
| Slew | Liberty and SDC limits | 22 scan SI pins over 0.32 ns at SS: missed |
| Power (workload) | reported | 90.7 mW |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (electrical, ir) |

## Status

Closed: specification, model, RTL, bench (twelve runs, coverage 100% lines and
99.7% branches with no exclusions, mutant bars met), constraints for `func` and
`shift`, the flow to a routed GDS with views (`make final views`), and 26 of 28
sign-off checks. RTL freeze is declared at commit 7aa52a2 with the outline above
(Carambola-IPA specification, RTL freeze). The block is one level, so flat
timing across a hierarchy does not apply.

Open, each a row in `signoff/pending`: static IR drop (the M7 straps are too
sparse), slew on 22 scan links, scan_out unknown after reset on the netlist
(control outputs are all known), and the 84.9 ps spread of clk insertion against
the project's 60 ps. The design is not signed off. Four mutant survivors are
listed in runs and the bench: two performance-only drain mutants and two in the
FRAME_ERRORS carry at 4,095.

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
`make groute`, `make route`, `make final`, `make views`, `make signoff` (each stage saves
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
