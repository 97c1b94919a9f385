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

The picture shows the routed block (commit b9f026a, 4 lanes): M5 signal wires
in green, the M7 supply straps every 7.2 um in violet, the M8 straps across,
the tile input pins on the north edge, the candidate pins on the east edge and
the scan pins on the west edge. The eight bank macros stand in four facing pairs
along the south edge, with the merge pair in the south-east corner.

## Targets and results

Figures come from `signoff run` and the project's own checks on the layout of
commit b9f026a ([third full pass](runs/08_hold_eco.rst), runs/signoff.csv).
The layout is that of commit a0be846 with one port buffer swapped to its RVT
twin by the hold ECO. Macro paths, power and IR drop use the typical-only macro
model, so those figures are estimates.

| Target | Specification | Result |
|---|---|---|
| Pixel lanes, rate, tile end | 4 to 8; 1,200 cycles a tile at 4 lanes; 192 cycles | 4 lanes; 1,056; 143 (167 worst) |
| Setup, func and shift, SS/TT/FF | met | met: +8.6 ps (SS, func) |
| Hold, func and shift, SS/TT/FF | met | met: +7.4 ps (FF), +10.3 ps (SS) |
| Detailed route, DRC, LVS | clean | 0 violations, DRC and LVS pass |
| Outline | 1.6:1 at 48% starting utilization | die 208.224 x 130.140 um, core 203.904 x 125.820 um, 47.9% |
| Utilization, SLVT, clock-gated share | at most 70%, 32%, at least 98% | 58.3%, 1.02%, 98.83% |
| Scan | chains of at most 400 | 48 chains, 243 to 355 flops, shift passes through all |
| Reset | no control output unknown after reset | 18 of 18 on RTL and the final netlist |
| Static IR drop | at most 3% | 1.89% (13.2 mV) |
| Slew, capacitance, fanout | Liberty and SDC limits | met |
| Clock spread at the flops (own) | at most 60 ps | 82.3 ps at SS: missed |
| Power (workload) | reported | 90.7 mW |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on b9f026a (28 checks) |

## Status

Closed: specification, model, RTL, bench (twelve runs, coverage 100% lines and
99.7% branches with no exclusions, mutant bars met), constraints for `func` and
`shift`, the flow to a routed GDS with views (`make final views`), static IR
drop, slew, and setup and hold in both modes at every corner. RTL freeze is
declared at commit 7aa52a2 with the outline above (Carambola-IPA
specification, RTL freeze). The block is one level, so flat timing across a
hierarchy does not apply.

`signoff run` gives SIGNOFF PASS on the layout of b9f026a. One of the
project's own targets is missed and stands in `signoff/pending`: the spread of
clk insertion at the flops is 82.3 ps at SS against the project's 60 ps.
Because that check fails, the design is not signed off. A trial that delays the
earliest clock gates brought the routed spread to 64.1 ps with setup and hold
met (flow estimates), still over the target, so it is not in the flow
(runs/08).

Known weaknesses: the hold ECO mends in place by swapping a driver to its RVT
twin. Its fallback, delay cells with incremental routing, stalled on this
layout with about 2,200 spacing violations at clock pins (runs/08). With the
clock rule lifted for the route it now routes clean on a copy of the routed
database (runs/10), but that database has not been through sign-off. One
mutant survivor remains, the carry into bit 16 of FRAME_ERRORS, which first
shows at 65,536 faulty tiles (runs/09). The full pass's figures come from b9f026a.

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
`make groute`, `make route`, `make eco` (the hold ECO on the routed database), `make final`, `make views`, `make signoff` (each stage saves
its database in `build/flow/` and runs again only when the content of its
inputs changes), `make check-views` (the read-back of the hand-off views, also run by `make views`),
`make check-views-fault`, `make check-floorplan`, `make own-checks` (scan shift,
reset simulation, shares, and skew and insertion delay after the clock tree),
`make signoff-early`, `make eco-apply ECO=name` (applies `eco/name.patch` to
an export of the checkout for a change after sign-off), and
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
| `doc/` | specification, interface, integration notes, design review, engineering changes |
| `eco/` | changes after sign-off, as patches (none yet) |
| `runs/` | run table, run records and the layout picture |
