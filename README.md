# Koel-DBF

Koel-DBF is the receive beam combiner of one carrier and polarization in a millimetre-wave radio-unit
baseband chip. It takes eight subarray streams of complex int10 samples from the DFE at 245.76 Msps,
corrects each lane's gain and phase with a pilot-driven LMS loop, and forms four beams (one beam
engine) that leave as complex int16, two per 64-bit beat, toward the fronthaul framer. Beam weights sit
in eight 64x64 two-clock SRAMs, written from a register port on its own 200 MHz clock. The block is
hardened flat in ASAP7 as `koel_dbf`, for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![routed koel_dbf, run r10](runs/r10_route.png)

The routed design (run r10, before its ECO stage): a die of 298.08 x 79.92 um, lanes 0 to 7 from west to east with their SRAMs
along the north edge, the adder tree and the loop in the middle.

**Status: not signed off.** The last full sign-off run is r09 (commit 89c3f6f, SIGNOFF FAIL). Run r10
built the design again with `make signoff` from an empty build folder at commit 9745d93, through
synthesis, placement, stitching, clock trees and routing; the ECO stage was stopped in its detailed
routing after 1.5 hours, unfinished, so `make signoff` has not yet run end to end and r10 has no
verdict. Sign-off's layout groups (`--only`) on r10's routed database, with fill and GDS but without the
ECO, pass DRC, clocks, gate-level simulation, power and IR drop, which r09 failed. What still fails stands
in `signoff/pending`, a row each with its figure and cause, and is listed under open items below.

## Targets and results

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| clk_core at SS, setup | 1.0 ns, 30 ps uncertainty, 5% OCV | +33.4 ps at SS, sign-off's extraction; +31.1 ps in r10 before the ECO | 89c3f6f, r09; 9745d93, r10 | met |
| Hold at SS and FF | 8 ps uncertainty | -5.6 ps at FF on two endpoints from `sa_valid`, before the ECO stage that repairs hold | 9745d93, r10 (`--only`) | open |
| clk_reg | 5.0 ns, 150 ps setup uncertainty | met in both modes | 89c3f6f, r09 | met |
| Scan shift mode | 100 MHz, both clocks | 17 chains; setup +6.5 ns; hold as above; the shift simulation passes all chains at the r09 final netlist and fails a broken one | 89c3f6f, r09; 9745d93, r10 | open (hold) |
| Datapath latency | at most 14 cycles | 13 cycles at the ports | 89c3f6f, r09 | closed |
| Loop latency | at most 21 cycles | 16 cycles at the ports | 89c3f6f, r09 | closed |
| Throughput | four beams every four cycles | 4 cycles per beam set | 89c3f6f, r09 | closed |
| Cells | about 52,000, at most 104,000 | 65,237 after synthesis, 67,467 placed | 89c3f6f, r09 | met |
| Starting utilization | 46% | 46.2% at the floorplan, 49.1% final | 89c3f6f, r09 | met |
| Outline | strip of about 4:1 | core 293.76 x 75.6 um (3.9:1), die 298.08 x 79.92 um | c540c7f | frozen |
| SLVT share | at most 25% of cells | 2.1% | 89c3f6f, r09 | met |
| Port-register skew | within 30 ps of the mean | sa_* -4.9 to +5.8 ps, bm_* -2.4 to +5.2 ps at SS (own report); sign-off's port skew 9.0 ps on clk_core at SS in r10 | 89c3f6f, r09; 9745d93, r10 | met |
| Clock slew | 60 ps | 37.1 ps at TT | 9745d93, r10 (`--only`) | met |
| Data slew | 0.32 ns | 0.346 ns at FF on the scan enable's tree, 52 pins, before the ECO stage that repairs them | 9745d93, r10 (`--only`) | open |
| Port buffers | every digital port has a buffer or pad | the 17 `scan_out` ports are driven by their `test_mode` gates; the stitch stage now adds a buffer at each pin, not yet through a full run | 9745d93, r10 (`--only`) | open |
| DRC | no class beyond a stock block's | none beyond the stock markers (48 of 240 windows drawn) | 9745d93, r10 (`--only`) | met |
| Equivalence, RTL match, crossings, structure | sign-off's checks | pass on the final netlist | 89c3f6f, r09 | closed |
| LVS, routing, grid, placement, parasitics | sign-off's checks | pass | 89c3f6f, r09 | closed |
| Gate-level simulation | the bench on both netlists | 16 of 16 runs pass on the synthesized and the routed netlist | 9745d93, r10 (`--only`) | met |
| Static IR drop, power | 3% per rail, each SRAM counted as 2 mW | 0.75% on VSS, 0.68% on VDD, at 37.1 mW at TT on the workload, 16.3 mW of it in the eight SRAMs | 9745d93, r10 (`--only`) | met |
| Four-state reset check | no control output unknown after reset | passes on the RTL and on r10's routed netlist (0 X of 3,946 samples) | 9745d93, r10 | met |
| Tree report | every level inside the 14-cycle bound | four levels, slack from +310.9 ps, wire 23 ps of the worst pair path | 89c3f6f, r09 | met |
| Bench, coverage, mutants | sign-off's bars | pass; lines 100%, branches 98.5%, mutants 29 of 30 and 19 of 20 | 89c3f6f, r09 | closed |

The SRAM views are the project's estimates, and every figure that rests on them (timing into and out of
the SRAMs, their power and the drop) is an estimate.

## RTL freeze

RTL freeze is declared at commit c540c7f. From here an RTL change needs a reason from a report, a review or
a failing test. The outline was frozen with it: a die of 298.08 x 79.92 um (23,823 um2) and a core of
293.76 x 75.60 um (22,208 um2) at (2.16, 2.16), which `scripts/check_floorplan.tcl` holds in CI.

## Open items

`signoff/pending` holds what the r10 checks on the routed database still fail, and
`runs/r10_route_check.rst` gives each figure and cause; `runs/r09_signoff.rst` records the last full run.
Open:

- No full sign-off run since r09, and `make signoff` has not yet run end to end: on this machine detailed
  routing took 2.8 hours and the ECO stage's detailed routing had not finished after another 1.5 hours.
- Hold misses by 5.6 ps at FF on two endpoints and 52 pins of the scan enable's tree exceed the slew limit
  before the ECO stage, which repairs both; its result has not been signed off.
- The 17 `scan_out` ports have no port buffer. The stitch stage now adds one at each pin; the stages
  after it have not yet been run with this change.
- The own checks on the final database (scan shift simulation, Vt share, utilization, tree report,
  port skew) were last run on r09's.

## Using it

The project needs these tools on the path: the sign-off command `signoff`, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3. Only
`SIGNOFF PASS` from `signoff run signoff/koel_dbf.toml` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: bench, coverage and mutants under `signoff`, the flow through placement with its floorplan and constraint checks, early sign-off and the four-state reset check |
| `make place` | synthesis, floorplan, power grid, scan swap and placement into `build/flow/base` |
| `make finish` | on from placement: scan stitching, clock trees, routing, the ECO stage, fill and GDS |
| `make signoff` | every result from the committed files: the layout, the scan shift simulation and its broken chain, the four-state check on the final netlist, the Vt, utilization, tree and port-skew reports, then `signoff run` in full (five hours or more: detailed routing alone took 2.8 hours in r10) |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases` from the reference model |
| `python3 scripts/sram_views.py` | regenerates the SRAM views in `views/` |

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the plan
reviews are in `doc/design_review.rst`, the bench and own checks in `doc/verification.rst`, and the
integration notes in `doc/integration.rst`. `runs/runs.rst` lists the flow runs.
