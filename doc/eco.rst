===================
Engineering changes
===================

The layout of ``carambola_ipa`` is rebuilt by make from the RTL and the flow
scripts. Changes to the routed database come in two kinds. The hold ECO is a
stage of the flow and runs on every rebuild. A later change, functional or
metal-only, is kept apart from the flow, so that the checkout of the release
it starts from still rebuilds that release's database unchanged.

Setup and hold ECO stage
========================

Detailed routing moves clock arrivals and port wires by up to 20 ps from the
global-route estimate, so ``make eco`` times the routed database in both modes
(``flow/eco_timing.tcl``) and mends it in ``flow/eco.tcl``. It runs twice,
the second time on the database that the first wrote, because a move in the
clock tree changes the arrivals that the first round timed.

Clock leaves come first. Sign-off holds every clock pin to 60 ps at TT, which
the leaves read at about 0.97 of their slew at SS. A tree buffer whose loads
see more than 55 ps at SS is moved to the centre of its loads, and its input
and output nets are routed again. Timing repair after the clock tree can
leave a leaf buffer far from its flops, and then the wire sets the slew: on
the layout of release 1.2, one buffer of bank 2's S3 gate stood 40 um from its
19 flops (63.0 ps at SS, 61.1 ps at TT), where its SLVT twin gained only
1.3 ps. The move made those flops earlier, and the second round mended the
hold of the shift links that leave them.

Setup comes next. While the worst setup slack at SS is under 5 ps, the LVT or
RVT cell with the longest arc on the worst path takes its SLVT twin, which has
the same footprint and pins, so no wire changes. A swap is undone if the hold
slack through the cell falls under ``ECO_MARGIN``, or further where it already
was under it. The layout of release 1.2 needed two swaps (an ``OR4x1`` and an
``AOI211x1`` on the merge drain to crossbar paths), which took setup from
-5.7 to +5.2 ps.

Every hold endpoint under ``ECO_MARGIN`` (6 ps) is then mended. The driver of the endpoint's net first takes its
RVT twin, which has the same footprint and pins, so no wire changes. An
endpoint that the swap does not lift to the margin gets ``HB4xp67`` delay
cells on its own pin instead:

==============================================  ======
Figure                                          ps
==============================================  ======
Delay counted for one cell at SS                45
Delay counted for one cell at FF                25
Setup slack an endpoint must keep for a cell    60
==============================================  ======

The new cells are legalized with every other cell locked. Their nets, and the
signal nets of every cell within a row of a new cell, lose their wires and are
routed again by incremental global routing and a detailed route of the whole
die. Clock nets keep their wires, so the tree's arrivals stay as they were.
With no endpoint under the margin the routed database passes through as it is.

The detailed route of a routed database has two traps, and the stage handles
both.

* The router reads a routed net back without the taper that it gave the net's
  wires at its pins. The clock tree's root nets (524 of them) carry the tree
  builder's non-default rule of double spacing, so their pin wires would be
  checked at double spacing to the rails, about 2,200 violations across the
  die that the later passes leave in place. The stage takes the rule off every
  net that keeps its wires for this route and puts it back afterwards, so new
  wires keep only the default spacing to those nets (run 10).
* The router can stop on a pin that the edit did not touch with ``DRT-1231``
  (no access point). make then writes the pin to ``eco_access.txt`` and starts
  a new attempt in which that pin's net is routed again too, up to four
  attempts.

``make eco ECO_SWAPS=0`` leaves the drivers as they are, which tries the delay
cell path on an endpoint that a swap would mend.

Later changes
=============

A change asked for after sign-off leaves ``rtl/``, ``flow/``,
``constraints/`` and the flow's make targets as they are, and lives in
``eco/`` under a name of its own:

=====================================  =============================================
File                                   Contents
=====================================  =============================================
``eco/NAME.patch``                     RTL, testbench and test case changes, for
                                       ``patch -p1`` from the repository's root
``eco/NAME.tcl``                       the script on the signed-off database
``signoff/carambola_ipa_NAME.toml``    its own sign-off configuration
=====================================  =============================================

``make eco-apply ECO=NAME`` exports the committed checkout to
``build/eco/NAME`` and applies the patch there. It stops if the patch is
missing or does not apply cleanly. Everything the change builds then stays in
that copy and its own ``build/flow``. The patched RTL is synthesized and
simulated there, which gives the new netlist for equivalence and the bench
results for the change.

The script starts from the signed-off ``build/flow/final.odb`` of the
repository and follows the hold ECO stage. It removes the fillers, starts
incremental global routing, makes the edits, legalizes with the unchanged
cells locked, destroys the wires of every net whose pins changed or moved,
ends the incremental global route, lifts the clock rule from the nets that
keep their wires, and runs the detailed route. Fill, supply connections, the
GDS and the views then follow as in the final stage, written to the copy's
``build/flow``. No tool computes a functional patch, so the script copies the
fan-in cones of the changed registers from the new netlist into the database
(register names match, gate and net names do not) and removes the gates that
no longer drive anything. A metal-only change can only reconnect cells that
are already placed, because the layout has no spare cells.

The change has its own sign-off configuration, a variant of the block that
includes the same locked limits and adds a ``[frozen]`` table against the
signed-off database, with goals of its own on what the change may add. It is
run in the patched copy, so that ``design.json``, the RTL and the bench are
the changed ones, and its paths are relative to the copy. For a metal-only
change it reads::

   include = "signoff/carambola_ipa.limits.toml"
   name = "carambola_ipa-NAME"
   design = "design.json"

   [files]
   synth = "build/flow/synth.v"
   odb = "build/flow/final.odb"
   gds = "build/flow/final.gds"

   [frozen]
   start = "../../../build/flow/final.odb"
   keep = ["ports", "pins", "outline", "clock_tree", "base_layers"]
   reason = "metal-only change"

   [[goal]]
   figure = "nets_rerouted"
   max = 40

The modes, macros, crossings and allowances are copied from
``signoff/carambola_ipa.toml``. ``base_layers`` holds every cell in its place
with the same fill. A functional change keeps ``placement`` instead, and lists
the removed gates under ``except`` with a reason, since the sweep removes
cells of the start database. ``frozen`` reports ``cells_added``,
``cells_removed``, ``cells_resized``, ``cells_moved`` and ``nets_rerouted``,
and the goals bound those that the change should not exceed. Once a change is
written, ``make signoff`` must build it and run its configuration after the
block's own.

TILE_END_MAX
============

Release 1.1 was made this way, on the layout of release 1.0. Its RTL now
stands in ``rtl/``, so the block's own flow builds it, and
``eco/tile_end_max.patch``, ``eco/tile_end_max.tcl``, ``eco/cones.py``,
``eco/picture.py`` and ``signoff/carambola_ipa_tile_end_max.toml`` are kept
as its record outside the build. They run from a checkout of commit da21597,
whose Makefile has the targets named below. There, ``make tile-end-max`` exports
the checkout with ``eco/tile_end_max.patch`` applied to
``build/eco/tile_end_max``, synthesizes the patched RTL there with the frozen
synthesis script, and then builds the layout in three stages, each of which
runs again only when the content of its inputs changes:

=========  =======================================================================
Stage      Work
=========  =======================================================================
route      ``eco/cones.py`` writes the edit list, and ``eco/tile_end_max.tcl``
           applies it to the signed-off ``final.odb`` and routes the changed nets
eco        the hold ECO stage of the flow, with a margin of 6 ps
final      the final stage of the flow: fill, extraction, netlist, constraints
=========  =======================================================================

``eco/cones.py`` looks at every register and clock gate input of the two
netlists, matched by register name without Yosys's cell-type suffix. ABC maps
the whole block afresh, so in the two edited modules (``ipa_core_counters``
and ``ipa_ahb_regs``) 130 inputs differ in structure. Yosys proves 96 of them
equal, which leaves 36 that changed function (the read data, the response and
error flops and the read data gate), and 81 new ones. Their cones, 368 logic
cells, are copied with the 78 new flops and three new clock gates. Outside the
two modules the RTL is the same, so the script does not look there.

The database script places each new cell at the centre of the pins it joins
and legalizes it with every other cell locked. A new flop behind an existing
gate takes the nearest leaf of that gate's tree, a flop on the bare clock the
nearest ungated leaf within 10 ps of the mean arrival, and no leaf takes more
than two new flops. Each leaf that took new flops is then judged at SS by its
signed-off worst clock pin slew plus the rise that the placement estimate of
its wires gives with the new flops against without them, and one that so
passes 50 ps gives its new flops to the next leaf: on the signed-off tree the
leaves read 0.86 to 0.96 of their SS slew at TT, where sign-off judges the
kit's 60 ps. The estimate alone reads the whole tree afresh and far above the
routed slews, about 51 ps on leaves signed off at 20 ps. A new gate moves to the ungated tree net within 40 um
whose signed-off arrival puts its flops on the mean, as the clock tree stage
does for every gate, and one with more than eight flops drives them through a
``BUFx12`` root at their centre, as the tree builder gave every gate of the
block. Each new flop takes the scan enable leaf of its nearest flop, two at
most a leaf. The new flops go into chains of their own clock: bits behind an existing gate between
two flops of that gate, and the flops of a new gate, or of the bare clock, as
one group at a boundary between two gates. The shift paths then cross the
tree near its root no more often than before. The patched netlist comes from
synthesis without buffers, so the script then repairs slew and capacitance on
the signal nets that the new cells connect to, as the global route stage does
for the block, with every other net and every cell of release 1.0 held by
``dont_touch``; the buffers it adds are legalized with the new cells. The
script writes the changed chain table for the shift simulation and a list of
the cells it added and removed.

``make tile-end-max-views`` writes the stream, the picture and the views in
the copy, and ``make signoff`` runs ``tile-end-max-signoff`` after the block's
own sign-off: the lock is compared from the repository's root, the rest of
``signoff/carambola_ipa_tile_end_max.toml`` runs in the copy, and the own
checks run there on the changed layout.
