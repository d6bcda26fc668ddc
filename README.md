# Koel-DBF

Koel-DBF is the receive beam combiner of one carrier and polarization in a millimetre-wave radio-unit
baseband chip. It takes eight subarray streams of complex int10 samples from the DFE at 245.76 Msps,
corrects each lane's gain and phase with a pilot-driven LMS loop, and forms four beams (one beam
engine) that leave as complex int16, two per 64-bit beat, toward the fronthaul framer. Beam weights sit
in eight 64x64 two-clock SRAMs, written from a register port on its own 200 MHz clock. The block is
hardened flat in ASAP7 as `koel_dbf`, for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![final koel_dbf, run r13](runs/r13_final.png)

The final layout of release 1.0 (run r13): a die of 298.08 x 79.92 um, lanes 0 to 7 from west to east
with their SRAMs along the north edge, the adder tree and the loop in the middle.

**Status: Signed off: SIGNOFF PASS at the frozen outline, and release 1.0.** Run r13 built the block
from an empty build folder on a fresh clone of commit 5c89757 in one `make signoff` (synthesis to GDS,
every own check, the adder-tree page and the hand-off views with their read-back check). That command's
last step, the sign-off run, refused to record figures and judge the release bars in one run, so sign-off
was run twice on the same database at the same commit: with `--release`, SIGNOFF PASS (29 groups, the
outline's goal and the record included), and with `--record`, SIGNOFF PASS (28 groups), which renewed
`runs/signoff.csv`. Thin and open points are listed below.

## Targets and results

Every figure below is from run r13 (`runs/r13_release.rst`): one `make signoff VARIANT=base THREADS=12
SIGNOFF_JOBS=6 SIGNOFF_ARGS="--record --release"` on a fresh clone of commit 5c89757 with an empty build
folder, unless a row names another run. Slack is sign-off's, on its own extraction.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| clk_core at SS, setup | 1.0 ns, 30 ps uncertainty, 5% OCV | +34.3 ps at SS (`u_block_ctrl/round_shift[1]` to `u_loop_estimator/copy_i[11]`) | 5c89757, r13 | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +10.6 ps at FF (a shift path into `g_lane[6]`'s `multiply_sum_q[2]` SI), +18.7 ps at TT, +24.9 ps at SS; the flow's ECO stage read +10.5 ps at FF | 5c89757, r13 | met |
| clk_reg | 5.0 ns, 150 ps setup uncertainty | met in the same setup check at SS (r11: +1.72 ns) | 5c89757, r13 | met |
| Scan shift mode | 100 MHz, both clocks | 17 chains; setup +6.49 ns at SS, hold +10.6 ps at FF; the shift simulation passes all chains at the final netlist and fails chain 5 broken (63 of 129 bits) | 5c89757, r13 | met |
| Datapath latency | at most 14 cycles | 13 cycles at the ports | 5c89757, r13 | met |
| Loop latency | at most 21 cycles | 16 cycles at the ports | 5c89757, r13 | met |
| Throughput | four beams every four cycles | 4 cycles per beam set | 5c89757, r13 | met |
| Cells | about 52,000, at most 104,000 | 65,237 after synthesis; 60,578 in sign-off's count (buffers and ties aside), 67,622 placed | 5c89757, r13 | met |
| Outline | die area at most 23,823 um2 (goal) | 298.08 x 79.92 um, 23,823 um2; core 293.76 x 75.60 um | 5c89757, r13 | met |
| Starting utilization | 46% | 46.19% at the floorplan, 49.23% final (own count) | 5c89757, r13 | met |
| SLVT share | at most 25% of cells | 2.1% (LVT 92.2%, RVT 5.7%) | 5c89757, r13 | met |
| Port-register skew | within 30 ps of the mean | sign-off's port skew 10.6 ps on clk_core and 22.9 ps on clk_reg at SS; own report passes at SS and FF | 5c89757, r13 | met |
| Clock slew | 60 ps | 34.97 ps at TT | 5c89757, r13 | met |
| Data slew | 0.32 ns | 0.291 ns at FF, worst pin | 5c89757, r13 | met |
| Port buffers | every digital port has a buffer or pad | 0 ports meet logic without one | 5c89757, r13 | met |
| DRC | no class beyond a stock block's | none beyond the 16 stock rules (30,904 markers there), 48 of 240 windows drawn | 5c89757, r13 | met |
| Equivalence, RTL match, crossings, structure | sign-off's checks | pass on the final netlist | 5c89757, r13 | met |
| LVS, routing, grid, placement, parasitics | sign-off's checks | pass; 0 router violations | 5c89757, r13 | met |
| Gate-level simulation | the bench on both netlists | 16 of 16 runs pass on the synthesized and the final netlist | 5c89757, r13 | met |
| Static IR drop, power | 3% per rail, each SRAM counted as 2 mW | 0.78% on VSS, 0.68% on VDD, at 37.1 mW at TT on the workload, 16.3 mW of it in the eight SRAMs | 5c89757, r13 | met |
| Four-state reset check | no control output unknown after reset | passes on the RTL and on the final netlist (0 X of 3,946 samples) | 5c89757, r13 | met |
| Adder tree | every level inside the 14-cycle bound | four levels, worst slack +308.0 ps (lane pairs), last beat at E13; page in `runs/r13_tree_report.rst` | 5c89757, r13 | met |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built by `make handoff`; read back within 2 ps or 1% at SS and FF | 5c89757, r13 | met |
| Bench, coverage, mutants | sign-off's bars | pass; lines 100%, branches 98.5%, mutants 29 of 30 and 19 of 20 | 5c89757, r13 | met |

The SRAM views are the project's estimates, and every figure that rests on them (timing into and out of
the SRAMs, their power and the drop) is an estimate.

## Release 1.0

Version 1.0 is the database that run r13 built at commit 5c89757, tagged `v1.0`. Its figures are the
table's above, `runs/r13_release.rst` records the run, and `runs/signoff.csv` holds its recorded figures.
The commits after 5c89757 change documents, run records, a Makefile comment and the scripts that
drew the run record's pictures, and no input of a flow stage or of a check that `make signoff` runs.

The top-level owner takes the views from `make handoff` (`build/flow/base/handoff`): GDS, the abstract LEF,
late and early Liberty at SS and at FF in the functional and shift modes, the final netlist, the SPEF of
the signed-off extraction and a stand-alone SDC of each mode and corner. They are built, not committed.
`make check-handoff` reads the LEF and the models back under a one-instance top and compares them port by
port with flat timing of the final database, and times the database with each stand-alone SDC. The integration notes (`doc/integration.rst`)
give the pins, clock insertion, resets, test, power and the SRAM views to replace, and the adder-tree page
for the top level is `runs/r13_tree_report.rst`, generated by `scripts/tree_report.tcl`.

Closed in this release: sign-off at the frozen outline from an empty folder, the port hold that the flow
now reads as sign-off does (+10.5 ps in the ECO stage, +10.6 ps in sign-off at FF), the cause of the ECO
stage's router stop and its fix in the stage, which routed added cells clean in run r14, the hand-off
views with their check, and the tree page.

## RTL freeze

RTL freeze is declared at commit c540c7f. From here an RTL change needs a reason from a report, a review or
a failing test. The outline was frozen with it: a die of 298.08 x 79.92 um (23,823 um2) and a core of
293.76 x 75.60 um (22,208 um2) at (2.16, 2.16). The floorplan stage writes these figures, the limits hold
the die area as a goal, and `scripts/check_floorplan.tcl` holds the outline in CI.

## Open items

`signoff/pending` is empty. Open or thin:

- The ECO stage's route with the clock rules taken off routed 3 added hold buffers clean on r13's whole
  database in run r14 (239, 18, 1, then no marker, 23 minutes), started by hand from the stage's own
  global-route database. Its fallback, a full route from the guides, is shown only on a window of r11's
  database, and a larger ECO (249 buffers) was stopped for memory before it finished.
- The one `make signoff` of r13 stopped at its last step, because sign-off takes `--record` and `--release`
  only in runs of their own. The two sign-off runs were started by hand on the same database.
- The route stage's own timing report still counts port budgets from the register picked on the
  global-route estimate, and read the fast corner's hold 2.2 ps better than the ECO stage and sign-off.
- DRC drew 48 of the die's 240 windows, sign-off's default, also at the release; the others were not drawn.
- The SRAM views are estimates, and so are the figures that rest on them.
- The Liberty models hold the latest clock-to-output only (13.3 ps late for hold at SS), carry no scan arcs,
  and the read-back check compares the worst figure of each port group only.
- The adder tree's lane-pair registers were placed in lane columns 3 to 6, not beside their lane pairs as
  the specification's floorplan plans; those paths keep over 300 ps of slack.
- Results repeat at 12 threads, which r11 and r13 used; the Makefile's default is 8.

## Using it

The project needs these tools on the path: the sign-off command `signoff`, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3. Only
`SIGNOFF PASS` from `signoff run signoff/koel_dbf.toml` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: bench, coverage and mutants under `signoff`, the flow through placement with its floorplan and constraint checks, early sign-off and the four-state reset check |
| `make place` | synthesis, floorplan, power grid, scan swap and placement into `build/flow/base` |
| `make finish` | on from placement: scan stitching, clock trees, routing, the ECO stage, fill and GDS |
| `make signoff` | every result from the committed files: the layout, the scan shift simulation and its broken chain, the four-state check on the final netlist, the Vt, utilization, tree and port-skew reports, the adder-tree page, the hand-off views and their read-back check, then `signoff run` in full. From an empty folder it took about 2 h 45 min to the sign-off step on this machine at `THREADS=12` in r13 (route stage 108 minutes), and sign-off 26 minutes more. Give `SIGNOFF_ARGS=--record` or `SIGNOFF_ARGS=--release`, not both, and pin the thread count: results repeat only at the same count |
| `make handoff`, `make check-handoff` | the hand-off views into `build/flow/base/handoff`, and their read-back against flat timing |
| `make tree-doc` | the adder-tree page for the top level, `build/flow/base/tree_report.rst` |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases` from the reference model |
| `python3 scripts/sram_views.py` | regenerates the SRAM views in `views/` |

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the plan
reviews are in `doc/design_review.rst`, the bench and own checks in `doc/verification.rst`, and the
integration notes in `doc/integration.rst`. `runs/runs.rst` lists the flow runs.
