r10: the flow from an empty build folder, and sign-off's layout checks on the routed database
===========================================================================================

``make signoff VARIANT=base THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran on commit 9745d93 (the
scripts of 40a090c: power grid through M7 straps, gated scan outputs, own leaves for far clock sinks, ECO
routing retried on DRT-1231) from an empty ``build/flow/base``. Every stage ran from the committed files
in one make invocation up to the ECO stage, which was stopped in its detailed routing after 1.5 hours,
unfinished, so ``make signoff`` did not reach fill, the own checks or the sign-off
run, and this run has no sign-off verdict. Stage times on 8 threads (``reports/runtime_*``)::

   1_synth 403 s   2_floorplan 33 s   3_pdn 105 s   4_scan 30 s   5_place 519 s
   5_2_stitch 96 s   6_cts 649 s   7_route 10074 s

Detailed routing took 2.8 hours on this machine (17,232 violations after the first pass, none after the
fifth guide-tile pass). An earlier build of the same scripts on another machine, whose clock-tree and
route summaries were the same figure for figure, routed in 73 minutes (4,350 s) and was lost with that
machine; this one is slower.

Clock trees (``reports/cts_summary.rpt``)::

   clk_core registers 4892 arrival_ss_ps min 369.8 mean 384.8 max 409.0
   clk_reg registers 213 arrival_ss_ps min 371.4 mean 379.0 max 405.4
   pad_buffers 586
   shift ff setup_wns_ps 6863.1 setup_tns_ps 0.0 hold_worst_ps 10.0
   func ss setup_wns_ps 23.9 setup_tns_ps 0.0 hold_worst_ps 17.1
   func ff setup_wns_ps 428.4 setup_tns_ps 0.0 hold_worst_ps 9.6

The far-register step moved the registers more than 40 um from their leaf buffer onto leaves of their own,
which took the latest ``clk_reg`` arrival from 440 to 405 ps in its trial. Global routing had no overflow
(18.6% of the M2 to M7 resources). Route stage (``reports/route_summary.rpt``)::

   global_route ss setup_wns_ps 7.4 setup_tns_ps 0.0 hold_worst_ps 25.6
   global_route ff setup_wns_ps 427.3 setup_tns_ps 0.0 hold_worst_ps 12.7
   routed ss setup_wns_ps 31.1 setup_tns_ps 0.0 hold_worst_ps 3.9
   routed ff setup_wns_ps 424.2 setup_tns_ps 0.0 hold_worst_ps 0.4

Detailed routing ended with no violations and no antenna fault. The ECO stage found 52 slew and capacitance
violations on the scan enable's tree and 0.4 ps of hold at FF, short of its 10 ps margin
(``reports/eco_summary.rpt``), repaired them with 10 buffers, one resize and 6 hold buffers, and rerouted
984 nets. Its detailed routing had 3,106 violations after the first pass (34 minutes) and 1,393 in the
third pass when it was stopped.

Sign-off's layout checks on the routed database
-----------------------------------------------

To learn which of r09's misses the changes of 40a090c close, the finish stage (fill, GDS) was run by hand on
the route stage's database, without the ECO, into ``build/flow/route0``, and sign-off ran the groups that
r09 failed on it: ``signoff run signoff/koel_dbf.toml -D variant=route0 --only
drc,clocks,electrical,slack,gatesim,power,ir -j 6``. An ``--only`` run is no sign-off; it gave SIGNOFF FAIL,
on these items:

=============== ============================================================ ==========================================
Check           Figure (run r10, routed database before the ECO)             Compared with r09
=============== ============================================================ ==========================================
drc             0 violations of judged rules; 30,876 markers in the 16 rules  165 markers of M6.W.2: the grid through M7
                that stock blocks break too (48 of 240 windows drawn)         straps cleared them
clocks          every item passes: clock slew 37.1 ps at TT (at most 60),     148.4 ps on two ``clk_reg`` pins: the far
                port skew 9.0 ps on clk_core and 23.9 ps on clk_reg at SS     registers now have leaves of their own
gatesim         16 of 16 runs pass, synthesized and final netlist, from       failed at cycle 77 on ``scan_out``
                three random starts and from all ones
power           37.11 mW at TT on the workload, 16.28 mW of it in the eight   not measured
                SRAMs (their views are estimates); 100% of pins annotated
ir              0.68% on VDD, 0.75% on VSS (5.27 mV), at most 3%              not measured
slack           setup +31.1 ps at SS; hold -5.6 ps at FF in both modes,       hold -3.0 ps; the ECO repairs hold
                ``sa_valid`` to ``u_block_ctrl/sample_age[1]``, 2 endpoints
electrical      slew: 52 pins over 0.32 ns at FF (worst 0.346 ns), 18 at SS   101 pins; the ECO repairs slew
                and TT, all ``SE`` pins on the scan enable's tree
electrical      port_buffers: the 17 ``scan_out`` ports meet logic with no    new: the ``test_mode`` gates drive the
                buffer                                                        ports directly
=============== ============================================================ ==========================================

Each of drc, clocks, gatesim, power and ir failed only on its pending row ("nothing fails under the pending
row"), so those rows were removed from ``signoff/pending``. The own four-state reset check passed on the
same netlist (``scripts/check_reset_x.sh --netlist build/flow/route0/6_final.v``)::

   reset_x: PASS netlist_6_final: 0 X or Z samples of 3946, 1627 beats, 103 acknowledges, 0 time-outs, 3292.5 ns

The layout picture of this database is ``r10_route.png``.

The port buffers
----------------

Since 40a090c each ``scan_out`` is driven by an AND2x2 beside its chain's last register, whose output ran
straight to the port; every other port has a buffer at its pin. The stitch stage now adds a BUFx2 at each
``scan_out`` pin, fed by the gate, as it does at each ``scan_in`` pin. The changed stage was run alone on
the r10 placement into ``build/flow/stitchfix``: the chains came out as before (the same chain report),
and a query of the database found every output port driven by a buffer but ``bm_index[0]`` and
``bm_index[2]``, which are tied and listed. The own scan shift simulation on that stitched database
(``scripts/scan_shift_sim.sh``, 2 threads) flushed its pattern through every chain and out of the new
buffers::

   scan_shift_tb: chain 16 length 205 compared 229 bits, 0 mismatches: PASS
   scan_shift_sim: PASS all 17 chains

The stages after it have not been run with this change.

Hold and slew before the ECO stage
----------------------------------

A throwaway query of the routed database with the route stage's SPEF at FF, ``scan_en`` and ``test_mode``
free (not committed), counted the hold endpoints by slack: 2 under 5 ps, 5 under 10, 263 under 15, 2,540
under 20 and 5,692 under 30. A larger hold margin at global route would buffer thousands of endpoints to
spare the ECO stage six buffers, so the margins stay as they are and the ECO stage does the last repair.
The same query found 52 pins over the slew limit, worst 0.346 ns on ``SE`` pins of lane 2 and the
loop estimator, behind repeaters that ``repair_design`` placed at global route with a 15% margin.

Not run in r10: the ECO stage to its end, the finish stage on its output, the own checks on the final
database (scan shift simulation, Vt share, utilization, tree report, port skew) and the full sign-off run.
