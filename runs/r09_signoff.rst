r09: routed database with the flow fixes, and the full sign-off run
====================================================================

The ``fix2`` variant took the stitched database of c540c7f through the clock-tree, route, ECO and finish
stages of commits 05ceb6c and 1197912 (clock padding nets named apart from their buffers, hold repaired
with 15 ps at global route, fillers of every flavour). Global routing had no overflow (18.7% of the M2 to M7
resources), and detailed routing ended with no violations after 60 minutes on 8 threads. Extracted
timing from the route stage::

   global_route ss setup_wns_ps 6.8 setup_tns_ps 0.0 hold_worst_ps 23.2
   global_route ff setup_wns_ps 427.1 setup_tns_ps 0.0 hold_worst_ps 14.6
   routed ss setup_wns_ps 33.4 setup_tns_ps 0.0 hold_worst_ps 4.1
   routed ff setup_wns_ps 399.7 setup_tns_ps 0.0 hold_worst_ps 1.9

The larger hold margin at global route did not carry through: detailed routing took 12.7 ps from the fast
corner here, against 6.7 ps in r08. No more SPEF warnings appeared (1,001 in r08).

The ECO stage found 101 slew and capacitance violations on the scan enable's tree and 3.1 ps of hold
short of its 5 ps margin. It inserted 39 slew buffers and 3 hold buffers and rerouted 2,760 nets, the
neighbours of the new cells included, but detailed routing stopped in its third pass on
``[ERROR DRT-1231] Pin u_loop_estimator/commit_values\[43\]$_DFF_P_/SI does not have access point``.
The routed database was passed on by hand, and ``eco.tcl`` now does the same when the router stops
(commit 89c3f6f), so ``make signoff`` reaches sign-off. The database of this run is what commit 89c3f6f builds.

``signoff run signoff/koel_dbf.toml -D variant=fix2 --record`` (6 jobs, about 30 minutes) gave SIGNOFF FAIL: 21 checks passed, drc, slack, clocks and electrical failed on rows of the
pending list, and gatesim, power and ir failed outside it, because their rows were added to
``signoff/pending`` only after the run had read it. ``runs/signoff.csv`` holds the figures it recorded.
Every check of the logic group passed on the final netlist this time (``equiv``, ``rtl``, ``structure``,
``crossings``), as did ``parasitics``, placement, grid, routing, LVS, macros, corners, constrained,
exceptions, sdc, size, bench and coverage. Setup met everywhere (+33.4 ps at SS). What failed:

=============== ============================================================ ==========================================
Check           Figure                                                       Cause
=============== ============================================================ ==========================================
slack           hold -3.0 ps at FF, ``scan_in[4]`` to a scan input, 2        the ECO's hold repair did not land
                endpoints, both modes
electrical      101 pins over the 0.32 ns slew limit at FF (worst 0.383      the ECO's slew repair did not land
                ns), 46 at SS, all on ``scan_en``'s tree
clocks          148.4 ps of clock slew at TT on two ``clk_reg`` pins          one register-side leaf spans 150 um
gatesim         the 8 runs fail on the final netlist from every start, at     the bench requires ``scan_out`` to be 0 in
                cycle 77: "scan_out is 1e2fa in the functional mode"; all     the functional mode, which the interface
                pass on the synthesized netlist                               promises only until stitching
power, ir       no activity: the workload run fails on the final netlist      the same ``scan_out`` check
drc             165 markers of M6.W.2, as in r08                              the power grid, unchanged since r08
=============== ============================================================ ==========================================

The four-state reset check on the final netlist failed as well: 3,290 of 3,946 samples unknown, all on
``scan_out[15:0]``, which after stitching follow datapath flip-flops that have no reset. A probe copy of
the check that does not sample ``scan_out`` (not committed) found no unknown sample on the functional
outputs of the same netlist. Both ``scan_out`` checks stay as they are and are listed as misses until the
bench and the check follow the interface.


Own checks on the final database::

   scan_shift_sim: PASS all 17 chains
   scan_shift_tb: chain 5 length 305 compared 129 bits, 63 mismatches: FAIL   (chain 5 broken on purpose)
   vt_share: 67467 standard cells: LVT 62339 (92.4%), RVT 3711 (5.5%), SLVT 1417 (2.1%)
   utilization: PASS 49.07% (plan 46%), reported only after the clock tree
   tree_report: pairs E6..E9  160 registers  slack   310.9 ps  path  590.5 ps = cell  567.1 + wire  23.4 ps
   port_skew: sa_*: 164 registers, mean arrival 339.0 ps, spread -4.9 to 5.8 ps
   port_skew: bm_*: 66 registers, mean arrival 338.5 ps, spread -2.4 to 5.2 ps
