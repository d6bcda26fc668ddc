r19: both releases by make signoff, under the planned size of 52,000 cells
===========================================================================

What ran
--------

A fresh clone of cb48272 (limits copied from the specification's lock: ``cells = 52000``, so sign-off's
size check bars synthesis above 78,000 cells) with an empty build folder, ``make -j2 signoff THREADS=12
SIGNOFF_ARGS=--release``, started 04:30. Release 1.0's stages ran from empty. Under ``-j2`` the ECO
sub-make stopped at 07:13 on ``wire-stubs-check-bad``, whose log folder did not exist yet (a rule race;
release 1.0's own checks had all passed). 8d991d7 fixes that rule, runs ORFS with ``-j1`` (its
synthesis recipe had run twice at once into one folder, in both variants) and lets Verilator's build
take the thread count. The clone was moved to 8d991d7 and the same ``make -j2 signoff`` resumed in the
same folder at 07:17: no stage of release 1.0 reran (content stamps), and release 1.1's stages, its own
checks and both sign-off runs ran to the end (exit 0, 09:50). r19 is therefore one make from empty,
resumed once after a rule fix; it is not a single uninterrupted run.

Release 1.0's synthesized netlist from the double synthesis run equals, byte for byte, one made alone
with ``make synth`` at 8d991d7 in another folder (md5 407615c1094f03afb2fc2beeeb27e45f).

md5 sums: release 1.0 ``7_route.odb`` 9133579711863a6b459ec32f3ad9d284, ``6_final.odb``
6343f8d3112f6ae1d0f211c7a86a6f6b; release 1.1 ``6_final.odb`` c004e3e0ddc2db362b4bf881d0676854.

Stage times (``reports/runtime_*``, 12 threads)::

   release 1.0   1_synth 332 s  2_floorplan 22 s  3_pdn 75 s  4_scan 19 s  5_place 357 s  5_2_stitch 84 s
                 6_cts 548 s  7_route 5762 s  7_2_eco 223 s  6_final 140 s
   release 1.1   1_synth 376 s  eco_patch_plan 140 s  7_2_eco 2469 s  7_3_swap 318 s  6_final 200 s

Sign-off (make's own runs, ``--release``)
-----------------------------------------

::

   SIGNOFF PASS koel_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=65237 setup_slack_ns=0.034314 hold_slack_ns=0.010614 power_mw=37.137
   SIGNOFF PASS koel_dbf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: synth_cells=66339 setup_slack_ns=0.032553 hold_slack_ns=0.010052 power_mw=37.205

Release 1.0's figures equal run r13's record. Release 1.1: setup +32.6 ps at SS, hold +10.05 ps at FF,
shift-mode removal from ``rst_core_n`` +10.6 ps at FF, 331 cells added, 5,356 nets rerouted (goal
7,000), drop 0.78% on VSS and 0.68% on VDD, record 19 of 19 within its bands. The size check passed in
both (2 of 2 items) under the planned 52,000 cells.

The ECO's route
---------------

Violations after each pass of the ECO's detailed route: ``4760 247 107 6 5 5 0`` (r17: 4804 275 128 1
0; r18: 4984 304 132 2 1 1 0). The swap stage swapped 24 cells for hold, 46 for setup and 7 in the
shift-mode step.

Cause of the ECO's differing routes, measured in scratch folders on r19's release 1.0 database: the
ECO's synthesized netlists of two folders differ only in the ``src`` attributes (Yosys's reader
resolves the ``build`` link to the cache folder's path); OpenROAD does not read those. The databases
that the patch phase writes before detailed routing (``ECO_STOP=grt``) differ in two folders: the new
select nets list the same 16 pins in a rotated order, and the guides differ. ``eco/lane_enable.tcl``
sorts the 16 loads, and the nets to reroute, as lists of object handles, whose order follows memory
addresses. With both lists sorted by name (not committed: it changes release 1.1's route, which would
need a new route and sign-off), two folders, one with each folder's netlist, gave the same DEF, the same
guides and the same object order. Release 1.0's ECO stage (``flow/eco.tcl``) has the same sort of
nets to reroute; it has repeated byte for byte in every rebuild so far.

Own checks
----------

Every own check of both variants passed in make (scan shift simulation of every chain and chain 5
broken rejected, four-state reset, Vt share, utilization, port skew, tree report, hand-off views read
back, wire ends and release 1.0's database rejected), as ``make.log`` of the run shows.

The layout picture is ``runs/r19_patch.png`` (``scripts/eco_picture.tcl`` on r19's ECO database).
