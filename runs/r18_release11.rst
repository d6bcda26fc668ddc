r17 and r18: release 1.1 signed off
====================================

What ran
--------

Run r17 is the corrected ECO stage, run by ``make release11 THREADS=12`` in run r16's build folder, whose
release 1.0 databases have r13's md5 sums, at commit f407645. The route phase started with
``eco/wire_stubs.tcl`` as committed next in 5788c84 (placed in the clone before the route phase began:
f407645's copy could not read a wire's rectangles). At 558aca0 (goals from r17's patch plan, set before
its route) sign-off ran on r17's database with ``--record``, and its figures are the record of release
1.1 in ``runs/signoff.csv`` (886aa2a).

r17's sign-off passed but read the shift-mode removal check from ``rst_core_n`` at 9.8 ps at FF, under
the flow's 10 ps margin. The swap stage's shift-mode step (5248554) was tried on r17's routed database
in a scratch folder (r17b below: the swap stage and the finishing stage again, then sign-off's timing,
frozen, LVS and routing groups with ``--only``).

Run r18 is the release run: a fresh clone of 558aca0 with an empty build folder, one ``make signoff
THREADS=12`` (the default count). At 19:59, while release 1.0's route stage ran, commit 5248554 was
pulled into the clone. Between the two commits only ``eco/setup_swap.tcl`` and ``runs/signoff.csv``
differ (``git diff --stat 558aca0 5248554``), which only the ECO's swap stage and sign-off read, and make
had read neither yet. So every stage of r18 ran from the files of 5248554; the Makefile that make had
read is the same in both. The ECO's configuration ran by hand with ``--release`` on r18's finished
database while make ran the own checks. Make then stopped at its last own check on a rule bug (sign-off
of r18, below), so neither of its sign-off runs started, and release 1.0's configuration was run by hand
with ``--release`` after the rule's fix (6b1a59b). r18 is therefore not one clean ``make signoff``.

r18 began at 17:23. Release 1.0's stages rebuilt its databases byte for byte: ``7_route.odb`` and
``6_final.odb`` have r13's and r16's md5 sums. Stage times on 12 threads (``reports/runtime_*``), with
r17's sign-off on the machine at the same time during release 1.0's route::

   release 1.0   1_synth 445 s  2_floorplan 34 s  3_pdn 102 s  4_scan 31 s  5_place 485 s  5_2_stitch 112 s
                 6_cts 920 s  7_route 7181 s  7_2_eco 281 s  6_final 203 s
   release 1.1   1_synth 384 s  eco_patch_plan 161 s  7_2_eco 2470 s  7_3_swap 274 s  6_final 194 s

r18's ECO stage did not repeat r17's byte for byte. Its patch plan and patch phase gave the same counts
and the same global-route timing, but the detailed route's passes differ (below) and so do the swaps.
The one difference found in the inputs is the build folder's path, which the patched copy's synthesized
netlist carries in its ``src`` attributes (the netlists are equal with the path taken out); whether that
is the cause was not measured. Release 1.0's stages, whose netlist names the clone's own ``rtl/``, did
repeat.

The patch
---------

``make eco-plan`` writes the plan from release 1.0's timing before anything is saved::

   cells_added 331
   registers_added 48
   gates_added 283
   cuts 76
   cuts_tight 0
   taps 23

Three more cells than r16: a scan-hold buffer now goes also after a release 1.0 hold buffer on a select
register's scan link (32 in all), because r16 left lane 5's ``corrected_valid`` link, which runs through
``hold7053``, at 9.2 ps at FF. The patch phase then counts 513 nets with new pins and 6,322 nets to
reroute (the nets of every cell within 1 um of a new cell too); sign-off's goals were set from these,
331 cells and 7,000 nets (the planned 6,322 and 10% for the router's repair), before r17's route.

Routing
-------

The detailed route (clock rules off, as release 1.0's ECO stage routes) took 31.2 minutes at a peak of
27.5 GB in r17 and 26.5 minutes at 27.5 GB in r18, with these violation counts after each pass::

   r17   4804  275  128  1  0
   r18   4984  304  132  2  1  1  0

The fallback, a full route from the guides, did not run: it is still unproven at full size. After the
route the stage removes degenerate wire ends (below) and counts the nets whose wires changed. The
database is written before the extraction (46d79ea), so the router's patches stay. r17's summary
(``eco_summary.rpt``)::

   wire_end_stubs_removed 4 nets
   nets_rerouted 6667
   routed ss setup_wns_ps -32.1 hold_worst_ps 21.2
   routed ff setup_wns_ps 408.4 hold_worst_ps 1.1
   hold_swap 26 cells
   before_setup_swap ff setup_wns_ps 408.4 hold_worst_ps 10.1
   setup_swap 39 cells
   after_setup_swap ss setup_wns_ps 32.9 hold_worst_ps 22.6
   after_setup_swap ff setup_wns_ps 408.4 hold_worst_ps 10.1

r18's summary::

   wire_end_stubs_removed 4 nets
   nets_rerouted 6666
   routed ss setup_wns_ps -34.7 hold_worst_ps 21.5
   routed ff setup_wns_ps 408.6 hold_worst_ps 1.1
   hold_swap 28 cells
   before_setup_swap ff setup_wns_ps 408.6 hold_worst_ps 10.1
   setup_swap 43 cells
   after_setup_swap ss setup_wns_ps 33.1 hold_worst_ps 24.0
   after_setup_swap ff setup_wns_ps 408.6 hold_worst_ps 10.1
   shift_before_port_swap ff setup_wns_ps 6843.6 hold_worst_ps 12.7
   shift_port_swap 6 cells
   shift_after_port_swap ff setup_wns_ps 6841.3 hold_worst_ps 13.8

The stage's count of nets rerouted includes every planned net and the four nets whose ends were
cleaned; sign-off's ``nets_rerouted`` counts only wires that differ from release 1.0's (5,340 in r17).
The routed setup miss at SS (-32.1 and -34.7 ps) runs through ``block_end`` into the loop mask, as in
r16, and the setup swap (SLVT twins on every path under 0 ps, keeping 10 ps of hold at FF) closes it.

Degenerate wire ends
--------------------

r16's GDS lost five 3-unit end segments with extension 0 (``( 200640 * ) ( 200637 * 0 )``), which
klayout's DEF reader joins into the path and cuts short; sign-off's LVS failed ``gds/wires``. r16's
database had been written after the extraction, and r17's route, written before it, left none of that
kind. It did carry release 1.0's own four, 9 units long, on nets the patch did not touch. Such an end lies
inside the extension of the segment before it, so it adds no metal in the database. The route phase now
rewrites each wire that has one without it (``eco/wire_stubs.tcl``: decode, drop the end, encode), and
``make wire-stubs-check`` checks the final database: no such end, and every wire rewritten unchanged gives
the same DEF (107 MB). It rejects release 1.0's database (4 ends). klayout streamed r17's DEF with no
"short-edged" warning.

Shift-mode removal
------------------

r17's sign-off read hold at FF 10.1 ps in the functional mode and 9.8 ps in the shift mode, on the
removal check from ``rst_core_n`` to ``u_reset_core/release_first`` (release 1.0: 10.7 ps). That check
counts from the port budget's reference register, which ``at_mean_arrival`` picks from the mean clock
arrival; the patch's new clock loads moved sign-off's shift-mode pick on ``clk_core`` at FF to
``g_lane[2].u_lane/coefficient_q[0]``, clocked 3.3 ps earlier than the flow's pick, so the flow read the
same check at 13.1 ps. The swap stage times only the functional SDC, so it did not see it.

5248554 adds a second session to the swap stage, on the shift SDC: port buffers and hold buffers
(``input*``, ``hold*``) on shift-mode hold and removal paths from an input port under 15 ps at FF take
their RVT twins, where every pin keeps 40 ps of functional setup (listed by the functional session).
On r17's database it swapped six port buffers (``input47`` on ``rst_core_n`` and five others), and
sign-off's removal check then read 11.8 ps (r17b, ``--only slack,corners,frozen,lvs``: all pass; shift
hold at FF 10.1 ps).

Sign-off of r17 (``--record``)
------------------------------

::

   SIGNOFF PASS koel_dbf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================== ======= ===========================================================================
Group                       Result  What it read
=========================== ======= ===========================================================================
bench, coverage, mutants    pass    16 items; lines 100%, branches 98.54%, mutants 29 of 30 and 19 of 20
gatesim                     pass    24 of 24 runs on the synthesized and the final netlist
equiv, rtl                  pass    5,153 registers' next states, clocks and resets proved
frozen                      pass    pins, pin order, outline and placement: 0 changes; 331 cells added,
                                    0 removed, 36 resized, 0 moved
goals                       pass    ``cells_added`` 331 of at most 331; ``nets_rerouted`` 5,340 of at most
                                    7,000; 4 cycles a beam set, latencies 13 and 16, die 23,823 um2
slack, corners              pass    setup +32.9 ps at SS; hold +10.1 ps at FF in the functional mode,
                                    +9.8 ps in the shift mode (removal from ``rst_core_n``), +15.4 at TT,
                                    +22.6 at SS; shift setup +6.44 ns
clocks, electrical, sdc     pass    clock slew 34.97 ps at TT, port skew 22.5 ps (clk_reg at SS)
routing                     pass    0 violations, 0 opens, 0 shorts of 68,309 signal nets
drc                         pass    0 markers beyond the stock rules (31,744 stock markers; release 1.0
                                    30,904); the GDS holds every wire, via and pin of the database
lvs                         pass    ``gds/wires`` 0 missing; 0 opens, 0 shorts
power, ir                   pass    37.21 mW at TT on the workload; drop 0.77% on VSS, 0.68% on VDD
record                      n/a     17 figures written to ``runs/signoff.csv``
=========================== ======= ===========================================================================

Sign-off of r18 (``--release``)
-------------------------------

``make signoff`` did not reach its sign-off runs. It stopped at its last own check, ``make
wire-stubs-check-bad``: the check rejected release 1.0's database (4 ends) as it must, but the rule ran it
under ``pipefail`` without expecting its failure. 6b1a59b fixes the rule, and the rule then passed in
r18's folder. The ECO's configuration was run by hand with ``--release`` on r18's finished database,
started while make ran the own checks::

   SIGNOFF PASS koel_dbf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

=========================== ======= ===========================================================================
Group                       Result  What it read
=========================== ======= ===========================================================================
frozen                      pass    pins, pin order, outline and placement: 0 changes; 331 cells added,
                                    0 removed, 43 resized, 0 moved
goals                       pass    ``cells_added`` 331 of at most 331; ``nets_rerouted`` 5,377 of at most
                                    7,000; 4 cycles a beam set, latencies 13 and 16, die 23,823 um2
slack, corners              pass    setup +33.1 ps at SS; hold +10.1 ps at FF in both modes (removal from
                                    ``rst_core_n`` in shift mode +11.7 ps), +16.6 at TT, +24.0 at SS;
                                    shift setup +6.43 ns
clocks                      pass    clock slew 34.97 ps at TT, port skew 22.8 ps
routing, lvs                pass    0 router violations; no database shape missing from the GDS
drc                         pass    0 markers beyond the stock rules (31,678 stock markers)
power, ir                   pass    37.2 mW at TT on the workload; drop 0.78% on VSS, 0.68% on VDD
bench, coverage, mutants    pass    lines 100%, branches 98.54%, mutants 29 of 30 and 19 of 20
gatesim, equiv, rtl         pass    24 of 24; 5,153 registers proved
record                      pass    19 of 19 items within their bands of r17's record (hold 10.1 against
                                    9.8 ps, setup 33.1 against 32.9 ps)
=========================== ======= ===========================================================================

Release 1.0's configuration with ``--release`` on r18's rebuild of release 1.0's database (the same md5
sums as r13's, which r16 signed off with ``--release``)::

   SIGNOFF PASS koel_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of the ECO's database
--------------------------------

All in r18's folder, by make, on the eco variant (release 1.0's own checks ran first and passed):

=========================== =====================================================================================
Check                       Result (r18, eco variant)
=========================== =====================================================================================
scan shift simulation       PASS, 17 chains of 315, 307, 313, 309, 318, 307, 305, 307, 305, 305, 305, 307, 307,
                            307, 307, 306 and 205 flip-flops; chain 5 broken in a copy fails
four-state reset            PASS on the final netlist, 0 X or Z of 3,946 samples
utilization, Vt share       49.42% own count; SLVT 2.1%
port-register skew          PASS at SS and FF
adder-tree report           PASS, four levels, last beat at E13
hand-off views              PASS, read back early and late, port by port, in both modes at SS and FF; the
                            stand-alone SDCs give the project SDC's port slacks; every bad input rejected
wire ends                   PASS, 0 degenerate ends on 68,308 nets, every wire rewritten gives the same DEF;
                            release 1.0's database (4 ends) rejected
=========================== =====================================================================================

The layout picture with the patch's 331 cells in green is ``runs/r18_patch.png`` (``scripts/eco_picture.tcl``
on r18's ECO database).
