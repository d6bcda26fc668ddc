Koel-DBF verification
=====================

The reference is the Python model in ``model/koel_model.py``, written from the specification. It generates
the bench vectors (``python3 model/gen_cases.py`` into ``tests/cases``), and the self-checking testbench
``tb/koel_dbf_tb.sv`` replays them and compares every beat, cycle by cycle, and every register read. The
bench reads the engine count from ``ID`` and loads the cases for it. It was written from the specification
by another engineer than the RTL's.

Bench runs
----------

============= =======================================================================================
Run           What it covers
============= =======================================================================================
workload      960 samples four cycles apart across a set switch, loop on, extreme samples; throughput,
              datapath latency and the activity for power (R4)
loop          lanes at 90, 135, 183 and 270 degrees converge; loop latency measured by moving a probe
              sample; exact opposition raises the stall flag, override recovery (R1, S6)
blocks        back-to-back blocks of 8, length clamps, -512 samples, discard counts, seed and length
              written during a block, snapshot on request, override against a commit (R6, R7, S2, S3, S5)
symbols       56-symbol period with a long symbol, switches on both sides of it, a window opening
              mid-symbol, anchoring when armed mid-window, lengths 0 and 1 (R2, S4)
sets          weight writes refused for unknown, active and pending sets, stale learning, staging (R4)
reset_core    core reset in mid-traffic and at every phase of a read and a write handshake, 20 ns reset,
              first access after the reset, SET_SWITCH learning around the reset (R3, R5, S1)
reset_reg     register reset in mid-traffic and during a pending switch, 38 phases, first access after
              it (R3, S1)
spacing       samples one to three cycles apart, counter saturation, unmapped addresses, reset values,
              test-mode reset bypass
lane_edges    ``LANE_ENABLE`` field masks, a write landing on every edge from E1 to E10 of a sample with
              the timer stopped, dropped samples, all eight lanes off
lane_symbols  takes while the timer is armed and at the anchor sample, a mask and a set switch asked for
              in one symbol, writes at E1 and E2 of a symbol's last sample, a stop landing at E1 and E2
              of a sample with a mask pending
lane_loop     lanes 3 and 0 turned on mid-block, lane 0 off for several blocks, lane 3 turned on by the
              take just before a block and by its first two samples, the mask latched before the take of
              a block's last sample, a lane turned on at the edge of its update's commit and one edge
              either side, override and snapshot of a disabled lane
lane_resets   core reset and register-side reset with a mask pending, in mid-traffic and against a mask
              write at every phase
============= =======================================================================================

Every run prints ``FIGURE datapath_latency_cycles 13``. The workload prints ``FIGURE cycles_per_beam_set 4``
and the loop run ``FIGURE loop_latency_cycles 16``. The twelve runs take about 1 s of simulation together.

Writes at a given edge
----------------------

The register port is asynchronous to the core, so a case file cannot name the edge at which a core-side
write lands. In simulation the two clocks keep a fixed phase, and the write lag (from the first ``clk_core``
edge after ``reg_req`` rises to the edge at which the core register takes the value) is the same for every
write. The ``lane_*`` runs that need exact edges measure it first. Four coefficient overrides are launched at
a known ``clk_reg`` edge, with a probe sample every four cycles at a different phase for each, and every probe
is classified by its beats as corrected with the old or the new coefficient. Samples captured after the
write's edge use the new value, so the four phases together give the lag to one edge, and the bench fails if
the probes disagree. Later timed writes are launched on a ``clk_reg`` edge and their stream is started so
that the write lands on the edge that the case names, and the bench checks the launch against the measured
lag. The runs print ``FIGURE core_write_lag_cycles 5``.

Sign-off function checks
------------------------

The function checks of the full sign-off run r08 (commit c540c7f) passed: lines 100%, branches 98.5%,
mutants 29 of 30 over all modules and 19 of 20 in control logic. Gate-level simulation did not run in r08,
because the final netlist did not read (its clock padding nets bore their buffers' names). Run r09 is the
first with a readable final netlist.

With the lane enable of release 1.1, the function checks passed on that release's RTL and bench: lines 100%
(591 of 591), branches 98.54% (270 of 274, the four misses all in code that release 1.1 leaves as it was),
mutants 29 of 30 over all modules and 19 of 20 in control logic, with the two survivors described below.
A second draw (``--seed 1``) caught 29 of 30 and 20 of 20. Its survivor inverts the read enable of a
weight memory, which release 1.1 does not touch. The twelve runs took 1.0 s of simulation.

Crossings are listed in the sign-off configuration: the two resets (reset scheme, functional mode), the
register side's synchronizer on ``rst_core_n``, the bridge's request and acknowledge (two-flop
synchronizers), and the bridge's address, data and read data (held data, qualified by those
synchronizers). ``structure``, ``crossings``, ``equiv`` and ``rtl`` passed on the stitched database of
c540c7f. Two outputs are tied and listed: ``bm_index[0]`` and ``bm_index[2]`` are always 0 with one engine.

The two surviving mutants change nothing that the ports and registers document defines, so no test can
catch them:

- ``scan_en`` stuck at 1 on the clock gate of lane 2's corrected-sample register. The register is then
  clocked every cycle, but its input comes only from the partial-product registers, which load only with
  a new accepted sample, so every extra load stores the value it already holds.
- ``u_reset_bridge.release_second`` stuck at 1, so the core half of the bridge is never reset in functional
  mode. The only difference at the ports is whether a core-side write launched just before or after
  ``rst_reg_n`` falls takes effect, and the interface leaves that open (once or not at all).

Own checks
----------

These cover what the sign-off command does not measure. Each fails on the bad input named here.

======================= =========================================== ======================================= ========================
Script                  Checks                                      Bad input                               Last result
======================= =========================================== ======================================= ========================
check_reset_x.sh        no control output X or Z after reset,       ``tests/cases/bad_reset_x.v`` (37 X     PASS on the RTL and on the
                        Icarus, four-state, RTL or a netlist        samples)                                final netlist, r13
vt_share.tcl            SLVT at most 25% of cells                   ``tests/cases/bad_vt_share.v`` (75%)    PASS, 2.1%, r13
utilization.tcl         44 to 48% at floorplan and placement        ``tests/cases/bad_utilization.def``     49.23% final, r13
tree_report.tcl         every adder-tree level closes at SS, wire   ``tests/cases/bad_tree_report.v``       PASS, r13
                        and cell delay apart
port_skew.tcl           port registers within 30 ps of their mean   ``tests/cases/bad_port_skew.v``         PASS, r13
check_floorplan.tcl     frozen outline, macros, keep-outs, pins,    ``tests/cases/bad_floorplan.tcl``       PASS in CI
                        layers, scan flops
scan_shift_sim.sh       a pattern through every chain               chain 5 broken in a copy (63 of 129     PASS, 17 chains, r13
                        at the final netlist, Verilator             bits wrong)
tree_report.tcl         writes the adder-tree page, with every      ``tests/cases/bad_tree_report.v``:      PASS, r13
(``DOC_OUT``)           level and stage present and measured        fails and writes no page
check_handoff.tcl       late and early Liberty and abstract LEF     SS model with its slowest arc scaled    PASS in both modes at
                        against flat timing port by port, both      by 1.5; an early library holding the    SS and FF, r13
                        modes, SS and FF, 2 ps or 1%                late arcs; a missing model
handoff_sdc.tcl         stand-alone SDCs give the project SDC's     the FF corner's SDC at SS               PASS in both modes at
                        port slacks                                                                         SS and FF, r13
abstract_obstructions   abstract LEF with M8 and M9 straps kept     the SRAM's LEF, which has none          PASS, r13
.py
drc_markers.tcl         reads every marker of a router pass         ``tests/cases/bad_drc_markers.rpt``     used for run record r13
wire_stubs_check.tcl    no degenerate wire end (an end point 0 ext  release 1.0's database, which has four  PASS on the ECO's
                        within half a width of the point before     (fails, as it must)                     database, r17
                        it), and every wire written again by the
                        ECO's rewriter gives the same DEF
======================= =========================================== ======================================= ========================

The wire-end check is for release 1.1's ECO stage, which removes such ends after its detailed route
(``eco/wire_stubs.tcl``). An end point with extension 0 that lies within half a wire width of the point
before it adds no metal in the database, but the GDS writer's DEF reader joins it into the path and ends the
wire there, so the GDS lacks the rest of the extension. Run r16's database, written after the extraction,
had five such ends 3 units long, and sign-off's LVS failed ``gds/wires`` on them. Run r17's route, written
before the extraction, left none of that kind. Release 1.0's database has four, 9 units long, that the
reader passed without a warning; the ECO stage removes them too, and the check still counts them, because
the rule is about the database, and that is its bad input.

On the final netlist of r09 the four-state check and the bench failed on ``scan_out[15:0]``, which then
followed datapath flip-flops with no reset. Each ``scan_out`` now passes through an AND with ``test_mode``
beside its chain's last flip-flop (design review, gated scan outputs), so it is 0 in the functional mode.
The bench's check of ``scan_out`` was narrowed at the same time to what the interface states, 0 while
``test_mode`` is 0, because the spacing run raises ``test_mode`` to test the reset bypass and the gated
outputs then show the chains. The check skips the cycle in which ``test_mode`` changes, since the bench
drives it on the edge at which it samples. The narrowed check still rejects the r09 netlist (eight runs fail
at cycle 77), and the bench passes on the clock-tree netlist of the gated design. In run r10 sign-off's
gate-level simulation passed all 16 runs on the synthesized and the routed netlist (before the ECO stage,
an ``--only`` run), and the four-state check passed on the routed netlist with no unknown sample of 3,946. In run r11, the full sign-off run on the final database, gate-level simulation passed all 16 runs
on the synthesized and the final netlist, and the four-state check passed on the final netlist (0 of
3,946 samples unknown). Run r13, the release run from an empty build folder, repeated both results.

The four-state check failed once on the two-engine netlist, where ``block_count`` had no reset and its
mapped logic kept an unknown state. The register now resets synchronously.

Known weaknesses
----------------

- A lane at or near opposition to lane 0 (seen at 0.5 degrees with lane 0 on an axis) can decay and stall
  near zero. The stall flag shows it and the host recovers it by override.
- A lane near 90, 180 or 270 degrees at full scale overshoots into saturation and takes up to 265 blocks to
  settle (``model/convergence.py``).
- A core-side write in flight when ``rst_reg_n`` falls takes effect once or not at all.
- Timed writes rest on the coefficient override's edge. An RTL in which both ``COEFF`` and
  ``LANE_ENABLE`` acted one edge away from their rules, in the same direction, would move the measured lag
  and pass.
- The loop's latched lane mask is reset by a core reset, but every block end sets it before it is used,
  so no run can observe the reset value.
- The engine count comes from ``ID``, so sign-off, which builds ``N_ENGINES`` = 1, runs only the ``.n1``
  cases. The twelve ``.n2`` cases of release 1.1 passed against a two-engine build made outside sign-off.
- The SRAM views are the project's estimates, not a characterized memory.
- The early clock-to-output is a separate min library, since OpenSTA does not time two parallel arcs of
  one library apart. A chip flow that reads one library per corner sees the late figures only.
- The hand-off views and SDCs cover SS and FF. Sign-off's TT corner has no model and no stand-alone SDC.
- In shift mode the flow's libraries pick other ``clk_core`` reference registers than sign-off did on
  run r13's database, so the stand-alone shift SDCs reproduce the project's ``shift.sdc`` as the flow
  times it, not sign-off's figures. The cause was not isolated.
- The lane-pair registers of the adder tree were placed between x = 125 and 238 um (lane columns 3 to
  6) in r11 and r13, not beside the lane pairs as the floorplan section of the specification plans. Timing
  closes with over 300 ps to spare on these paths, and the placement was not constrained further.
