r11: make signoff to the end, with the hold ECO by threshold-voltage swap, and the full sign-off run
=================================================================================================

What ran
--------

The stages from scan stitching on ran again in r10's build folder at the scripts of commit 7ecc8fd:
``make cts VARIANT=base THREADS=12`` (stitching and clock trees), then ``make signoff VARIANT=base
THREADS=12 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` (routing, the ECO stage, fill and GDS, the own checks
and the full sign-off run). Synthesis, floorplan, power grid, scan swap and placement were not run
again: their inputs' content had not changed since r10 built them from an empty folder at 9745d93, so
their stamps held. The routing stage ran at the scripts of 7d7d227, which 7ecc8fd does not change.

The thread count was pinned at 12 for this run, not 8 as in r10: it was the only run on the machine's
15 cores, and detailed routing is most of the time. Results repeat at 12 threads, not at 8.

Changes since r10:

- The stitch stage puts a BUFx2 at each ``scan_out`` pin (7c0794d).
- The route stage repairs slew at global route with a 30% margin, not 15% (7d7d227): r10's extraction
  read 52 ``SE`` pins up to 0.346 ns against 0.32 behind a 15% repair.
- The ECO stage first swaps cells on hold paths under its 10 ps margin for their RVT twins, which have the
  same outline, pins and obstructions in the kit's LEF, so no wire moves (``flow/hold_vt_swap.tcl``,
  d8bbfb7). Buffers are then added only where the flow's view breaks a limit itself, hold under 0 ps or
  slew over 0.32 ns (7ecc8fd).

Stage times on 12 threads (``reports/runtime_*``)::

   5_2_stitch 90 s   6_cts 576 s   7_route 6237 s   7_2_eco 324 s

Detailed routing took 81 minutes: 17,228 violations after the first pass, 1,981, 1,315, 23, then none.

Clock trees and routing
-----------------------

The clock-tree summary is r10's figure for figure (``reports/cts_summary.rpt``)::

   clk_core registers 4892 arrival_ss_ps min 369.8 mean 384.8 max 409.0
   clk_reg registers 213 arrival_ss_ps min 371.4 mean 379.0 max 405.4
   func ss setup_wns_ps 23.9 setup_tns_ps 0.0 hold_worst_ps 17.1
   func ff setup_wns_ps 428.4 setup_tns_ps 0.0 hold_worst_ps 9.6

Global routing had no overflow (18.61% of the M2 to M7 resources, 437,640 um). The repair at global route
inserted 83 slew buffers in 73 nets with the 30% margin, resized 12 cells for setup and inserted 919 hold
buffers. Route stage (``reports/route_summary.rpt``)::

   global_route ss setup_wns_ps 5.8 setup_tns_ps 0.0 hold_worst_ps 30.9
   global_route ff setup_wns_ps 429.2 setup_tns_ps 0.0 hold_worst_ps 13.9
   routed ss setup_wns_ps 34.7 setup_tns_ps 0.0 hold_worst_ps 12.3
   routed ff setup_wns_ps 412.6 setup_tns_ps 0.0 hold_worst_ps 1.1

The routed database had no slew or capacitance violation in the flow's view, with ``scan_en`` and
``test_mode`` free; r10's had 52.

The ECO stage
-------------

``reports/eco_summary.rpt``::

   before ss setup_wns_ps 34.7 setup_tns_ps 0.0 hold_worst_ps 12.3
   before ff setup_wns_ps 412.6 setup_tns_ps 0.0 hold_worst_ps 1.1
   before slew_and_capacitance_violations 0
   vt_swap 4 cells
   after_vt_swap ss setup_wns_ps 34.7 setup_tns_ps 0.0 hold_worst_ps 12.5
   after_vt_swap ff setup_wns_ps 412.6 setup_tns_ps 0.0 hold_worst_ps 6.8

The swap (``reports/eco_vt_swap.rpt``) took ``input210`` (the ``sa_valid`` port buffer) and
``u_block_ctrl/_1093_`` on the path into ``u_block_ctrl/sample_age[1]``, ``scan_in_3_buffer``, and one
lane-2 product flop that launches a shift path. The buffer repair then found nothing, so no cell was
added or moved, no wire was touched, and the route stage's SPEF stands for the ECO's database.

A first ECO at d8bbfb7 also ran the buffer repair to the 10 ps hold margin and with a 5% slew margin. It
added three cells (two hold buffers for the last 3.2 ps on ``sample_age[1]``, one buffer on a net between
0.304 and 0.32 ns) and rerouted 221 nets with their neighbours. Its detailed routing stopped on
``[ERROR DRT-1231] Pin g_lane\[3\].u_lane/g_engine\[0\].active_weights\[2\]$_DFF_P_/SI does not have access
point`` after 55 minutes (1,819 violations after the first pass, 1,442 after the second), on a flop that
the ECO had not touched, as in r09 and r10. Its second try was stopped, and 7ecc8fd limits the buffers to
real violations.

Why input ports read better in the flow
---------------------------------------

The SDC budgets the ports against the register nearest the mean clock arrival (``at_mean_arrival`` of the
sign-off command's SDC helper). With both corners loaded, as in the flow's stages, the helper picks the
register nearest the mean at both corners; sign-off loads one corner and picks the one nearest that
corner's mean. On r10's routed database the flow's reference register arrived at 199.9 ps at FF and
sign-off's at 194.0 ps, so the hold of every input port read 5.9 ps better in the flow than in sign-off
(+0.4 against -5.6 ps on ``sa_valid`` to ``sample_age[1]``). The swap's 10 ps hold margin covers that
offset.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/koel_dbf.toml -D variant=base --out build/signoff/base -j 6
--record`` on the final database, both modes (``func``, ``shift``) at SS, TT and FF, every group, in 32
minutes. It gave::

   SIGNOFF FAIL koel_dbf (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Both groups failed only on their ``signoff/pending`` rows, which had nothing left under them::

   fail pending/slew/*: nothing fails under the pending row koel_dbf:electrical:slew/*: remove the row
   fail pending/port_buffers: nothing fails under the pending row koel_dbf:electrical:port_buffers: remove the row
   fail pending/hold/*/FF: nothing fails under the pending row koel_dbf:slack:hold/*/FF: remove the row

The three rows were removed (commit 18e7743, ``signoff/pending`` now empty), and the same command ran again
on the same database into ``build/signoff/r11b`` (``signoff run signoff/koel_dbf.toml -D variant=base
--out build/signoff/r11b -j 6 --record``, 31 minutes)::

   SIGNOFF PASS koel_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's but for the RTL simulation's run time, and it wrote
``runs/signoff.csv``.

Figures of the run (``build/signoff/base/report.json``; ``runs/signoff.csv`` holds the recorded ones):

=============== ===========================================================================================
Group           Figure
=============== ===========================================================================================
slack           setup +34.7 ps at SS (lane 2 ``negate[1]`` to ``correlation_i[21]``), clk_reg +1.72 ns;
                hold +1.0 ps at FF in both modes (``sa_valid`` to ``u_block_ctrl/sample_age[1]``), +10.9 ps
                at SS; shift mode setup +6.48 ns at SS
electrical      slew worst 0.310 ns at FF (``u_loop_estimator/_08388_/A1``, at most 0.32), none over; 0
                ports meet logic without a buffer; capacitance worst 10.9 fF of 23.04
clocks          clock slew 34.9 ps at TT (at most 60); port skew 10.4 ps on clk_core and 24.0 ps on clk_reg
                at SS (at most 50 and 250)
drc             0 violations of judged rules; 30,949 markers in the 16 rules that stock blocks break too
                (48 of 240 windows drawn)
power           37.11 mW at TT on the workload, 16.28 mW of it in the eight SRAMs (their views are
                estimates), 100% of 240,498 pins annotated
ir              0.68% on VDD (4.74 mV), 0.78% on VSS (5.43 mV), at most 3%
gatesim         16 of 16 runs pass, synthesized and final netlist, from three random starts and all ones
routing, lvs    0 opens, shorts or rule violations of 67,855 signal nets; the GDS matches the database
coverage        lines 100% (562 of 562), branches 98.5% (256 of 260)
mutants         29 of 30 caught over all modules, 19 of 20 in control logic; the two survivors are those
                that the verification document lists and explains
size            60,578 cells in sign-off's count, buffers and ties aside; 8,908.4 um2 of cells placed
=============== ===========================================================================================

Hold meets by 1.0 ps at FF on the port path that the flow reads 5.8 ps better (see above): the swap
reached 6.8 ps in the flow's view, and the buffer repair no longer adds the rest. That margin is thin and
is named under open items in the README.

Own checks on the final database
--------------------------------

``make signoff`` ran each own check on the final database before the sign-off command (logs in
``build/flow/base/logs`` and ``build/flow/base/final_checks``)::

   scan_shift_sim: PASS all 17 chains
   scan_shift_sim: FAIL 1 of 17 chains          (chain 5 broken in a copy; make expects the failure)
   reset_x: PASS netlist_6_final: 0 X or Z samples of 3946, 1627 beats, 103 acknowledges, 0 time-outs
   vt_share: 67499 standard cells: LVT 62360 (92.4%), RVT 3726 (5.5%), SLVT 1413 (2.1%)
   vt_share: PASS SLVT share 2.1% is within 25%
   utilization: 67499 standard cells 8908.4 um2, 8 macros 2015.5 um2, core 22208.3 um2
   utilization: PASS 49.19% (plan 46%), reported only after the clock tree
   tree_report: pairs  slack 308.3 ps  path 592.9 ps = cell 573.4 + wire 19.5 ps
   tree_report: quads  slack 346.9 ps  path 556.8 ps = cell 545.8 + wire 11.0 ps
   tree_report: root   slack 461.6 ps  path 469.3 ps = cell 467.1 + wire  2.2 ps
   tree_report: round  slack 366.9 ps  path 550.8 ps = cell 546.3 + wire  4.5 ps
   tree_report: PASS every level closes; last beat at E13, datapath latency 13 of 14 cycles
   port_skew (ss): sa_* -5.3 to +5.3 ps, bm_* -3.2 to +8.4 ps of their means (328.4, 327.2 ps): PASS
   port_skew (ff): sa_* -4.6 to +5.2 ps, bm_* -2.4 to +3.4 ps of their means (210.8, 212.5 ps): PASS

The shift simulation flushed its pattern through every chain and out of the new ``scan_out`` buffers,
and rejected the copy with chain 5 broken at ``u_core_regs/snapshot[113]``.

The layout picture of the final database is ``r11_final.png``.
