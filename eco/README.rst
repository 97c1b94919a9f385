======================
Changes after sign-off
======================

This folder holds the changes made to a signed-off block after its RTL and
flow scripts were frozen. A change named NAME consists of:

=====================================  ==========================================
File                                   Contents
=====================================  ==========================================
``eco/NAME.patch``                     RTL, testbench and test case changes, for
                                       ``patch -p1`` from the repository's root
``eco/NAME.tcl``                       the script on the signed-off database
``signoff/carambola_ipa_NAME.toml``    its sign-off configuration, with the
                                       block's limits and a ``[frozen]`` table
=====================================  ==========================================

``make eco-apply ECO=NAME`` exports the committed checkout to
``build/eco/NAME`` and applies the patch there. It stops if the patch is
missing or leaves a reject. ``rtl/`` and ``flow/`` are never patched in
place, so make keeps rebuilding the signed-off database from them. The steps
of the script and the sign-off configuration are described in Engineering
changes, Later changes.

``tile_end_max`` (release 1.1) added the register TILE_END_MAX to the layout
of release 1.0. Its RTL now stands in ``rtl/`` and is laid out by the block's
own flow, so its patch no longer applies to this checkout. Its files stay here
as the record of that release and run from a checkout of commit da21597,
whose ``make signoff`` builds and signs off release 1.1.

``cones.py`` serves every functional change. It compares the synthesized
netlists of the frozen and the patched RTL and writes the edit list that the
change's script applies to the database. ``picture.py`` draws the die with the
change's cells marked.
