# Koel-DBF

Koel-DBF is the receive beam combiner of one carrier and polarization in a millimetre-wave radio-unit
baseband chip. It takes eight subarray streams of complex int10 samples from the DFE at 245.76 Msps,
corrects each lane's gain and phase with a pilot-driven LMS loop, and forms four beams (one beam
engine) that leave as complex int16, two per 64-bit beat, toward the fronthaul framer. Beam weights sit
in eight 64x64 two-clock SRAMs, written from a register port on its own 200 MHz clock. The block is
hardened flat in ASAP7 as `koel_dbf`, for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![routed koel_dbf, run r08](runs/r08_final.png)

The routed design (run r08): a die of 298.08 x 79.92 um, lanes 0 to 7 from west to east with their SRAMs
along the north edge, the adder tree and the loop in the middle.

**Status: not signed off.** The design is routed to GDS and the whole sign-off has been run on it. What
still fails stands in `signoff/pending`, a row each with its figure and cause, and is listed under open
items below.

## Targets and results

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| clk_core at SS, setup | 1.0 ns, 30 ps uncertainty, 5% OCV | +31.7 ps at SS, sign-off's extraction | c540c7f, r08 | met |
| Hold at SS and FF | 8 ps uncertainty | -4.6 ps at FF on four scan inputs, +3.2 ps at SS | c540c7f, r08 | open |
| clk_reg | 5.0 ns, 150 ps setup uncertainty | met in both modes | c540c7f, r08 | met |
| Scan shift mode | 100 MHz, both clocks | 17 chains; setup +6.5 ns; hold as above; shift simulation passes all chains on the stitched netlist and fails a broken one | c540c7f, r08; 77277c2 stitched | open (hold) |
| Datapath latency | at most 14 cycles | 13 cycles at the ports | c540c7f, r08 | closed |
| Loop latency | at most 21 cycles | 16 cycles at the ports | c540c7f, r08 | closed |
| Throughput | four beams every four cycles | 4 cycles per beam set | c540c7f, r08 | closed |
| Cells | about 52,000, at most 104,000 | 65,237 after synthesis | c540c7f, r08 | met |
| Starting utilization | 46% | 46.2% at the floorplan, 49.1% placed with the tree and repairs | c540c7f, r08 | met |
| Outline | strip of about 4:1 | core 293.76 x 75.6 um (3.9:1), die 298.08 x 79.92 um | c540c7f | frozen |
| SLVT share | at most 25% of cells | 2.1% | c540c7f, r08 | met |
| Port-register skew | within 30 ps of the mean | sa_* -4.9 to +6.1 ps, bm_* -2.3 to +4.8 ps at SS | c540c7f, r08 | met |
| Clock slew | 60 ps | 148.6 ps at TT on two clk_reg pins | c540c7f, r08 | open |
| Data slew | 0.32 ns | 0.342 ns at FF on the scan enable's tree | c540c7f, r08 | open |
| DRC | no class beyond a stock block's | 165 markers of M6.W.2 in the power grid | c540c7f, r08 | open |
| LVS, routing, grid, placement | sign-off's checks | pass | c540c7f, r08 | closed |
| Static IR drop | 3% per rail, 2 mW per SRAM | not measured: the final netlist of r08 did not read | | open |
| Tree report | every level inside the 14-cycle bound | four levels, slack from +308.8 ps, wire 24 ps of the worst pair path | c540c7f, r08 | met |
| Bench, coverage, mutants | sign-off's bars | pass; lines 100%, branches 98.5%, mutants 29 of 30 and 19 of 20 | c540c7f, r08 | closed |

The SRAM views are the project's estimates, and every figure that rests on them (timing into and out of
the SRAMs, their power and the drop) is an estimate.

## RTL freeze

RTL freeze is declared at commit c540c7f. From here an RTL change needs a reason from a report, a review or
a failing test. The outline was frozen with it: a die of 298.08 x 79.92 um (23,823 um2) and a core of
293.76 x 75.60 um (22,208 um2) at (2.16, 2.16), which `scripts/check_floorplan.tcl` holds in CI.

## Open items

Every failing item of the last full run stands in `signoff/pending`. The power-grid DRC markers, the
clock slew on the register side, hold at FF and data slew on the scan enable are open; run r08 says why
each failed and what has changed since.

## Using it

The project needs these tools on the path: the sign-off command `signoff`, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3. Only
`SIGNOFF PASS` from `signoff run signoff/koel_dbf.toml` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: bench, coverage and mutants under `signoff`, the flow through placement with its floorplan and constraint checks, early sign-off and the four-state reset check |
| `make place` | synthesis, floorplan, power grid, scan swap and placement into `build/flow/base` |
| `make finish` | on from placement: scan stitching, clock trees, routing, the ECO stage, fill and GDS |
| `make signoff` | every result from the committed files: the layout, the scan shift simulation and its broken chain, the four-state check on the final netlist, the Vt, utilization, tree and port-skew reports, then `signoff run` in full (several hours) |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases` from the reference model |
| `python3 scripts/sram_views.py` | regenerates the SRAM views in `views/` |

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the plan
reviews are in `doc/design_review.rst`, the bench and own checks in `doc/verification.rst`, and the
integration notes in `doc/integration.rst`. `runs/runs.rst` lists the flow runs.
