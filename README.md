# Koel-DBF

Koel-DBF is the receive beam combiner of one carrier and polarization in a millimetre-wave radio-unit
baseband chip. It takes eight subarray streams of complex int10 samples from the DFE at 245.76 Msps,
corrects each lane's gain and phase with a pilot-driven LMS loop, and forms four beams (one beam
engine) that leave as complex int16, two per 64-bit beat, toward the fronthaul framer. Beam weights sit
in eight 64x64 two-clock SRAMs, written from a register port on its own 200 MHz clock. The block is
hardened flat in ASAP7 as `koel_dbf`, for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![routed koel_dbf, run r09](runs/r09_final.png)

The routed design (run r09): a die of 298.08 x 79.92 um, lanes 0 to 7 from west to east with their SRAMs
along the north edge, the adder tree and the loop in the middle.

**Status: not signed off.** The design is routed to GDS and the whole sign-off has been run on it. What
still fails stands in `signoff/pending`, a row each with its figure and cause, and is listed under open
items below. The r09 database was built stage by stage with the committed scripts in a side build folder,
and `make signoff` has not yet been run end to end from a clean checkout.

## Targets and results

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| clk_core at SS, setup | 1.0 ns, 30 ps uncertainty, 5% OCV | +33.4 ps at SS, sign-off's extraction | 89c3f6f, r09 | met |
| Hold at SS and FF | 8 ps uncertainty | -3.0 ps at FF on two scan inputs from `scan_in[4]` | 89c3f6f, r09 | open |
| clk_reg | 5.0 ns, 150 ps setup uncertainty | met in both modes | 89c3f6f, r09 | met |
| Scan shift mode | 100 MHz, both clocks | 17 chains; setup +6.5 ns; hold as above; the shift simulation passes all chains at the final netlist and fails a broken one | 89c3f6f, r09 | open (hold) |
| Datapath latency | at most 14 cycles | 13 cycles at the ports | 89c3f6f, r09 | closed |
| Loop latency | at most 21 cycles | 16 cycles at the ports | 89c3f6f, r09 | closed |
| Throughput | four beams every four cycles | 4 cycles per beam set | 89c3f6f, r09 | closed |
| Cells | about 52,000, at most 104,000 | 65,237 after synthesis, 67,467 placed | 89c3f6f, r09 | met |
| Starting utilization | 46% | 46.2% at the floorplan, 49.1% final | 89c3f6f, r09 | met |
| Outline | strip of about 4:1 | core 293.76 x 75.6 um (3.9:1), die 298.08 x 79.92 um | c540c7f | frozen |
| SLVT share | at most 25% of cells | 2.1% | 89c3f6f, r09 | met |
| Port-register skew | within 30 ps of the mean | sa_* -4.9 to +5.8 ps, bm_* -2.4 to +5.2 ps at SS | 89c3f6f, r09 | met |
| Clock slew | 60 ps | 148.4 ps at TT on two clk_reg pins | 89c3f6f, r09 | open |
| Data slew | 0.32 ns | 0.383 ns at FF on the scan enable's tree, 101 pins | 89c3f6f, r09 | open |
| DRC | no class beyond a stock block's | 165 markers of M6.W.2 in the power grid, nothing else beyond the stock markers | 89c3f6f, r09 | open |
| Equivalence, RTL match, crossings, structure | sign-off's checks | pass on the final netlist | 89c3f6f, r09 | closed |
| LVS, routing, grid, placement, parasitics | sign-off's checks | pass | 89c3f6f, r09 | closed |
| Gate-level simulation | the bench on both netlists | passes on the synthesized netlist; fails on the final one at the bench's `scan_out` check | 89c3f6f, r09 | open |
| Static IR drop, power | 3% per rail, 2 mW per SRAM | not measured: the workload run fails on the final netlist at the same check | 89c3f6f, r09 | open |
| Four-state reset check | no control output unknown after reset | RTL passes; the final netlist gives X on `scan_out[15:0]` | 89c3f6f, r09 | open |
| Tree report | every level inside the 14-cycle bound | four levels, slack from +310.9 ps, wire 23 ps of the worst pair path | 89c3f6f, r09 | met |
| Bench, coverage, mutants | sign-off's bars | pass; lines 100%, branches 98.5%, mutants 29 of 30 and 19 of 20 | 89c3f6f, r09 | closed |

The SRAM views are the project's estimates, and every figure that rests on them (timing into and out of
the SRAMs, their power and the drop) is an estimate.

## RTL freeze

RTL freeze is declared at commit c540c7f. From here an RTL change needs a reason from a report, a review or
a failing test. The outline was frozen with it: a die of 298.08 x 79.92 um (23,823 um2) and a core of
293.76 x 75.60 um (22,208 um2) at (2.16, 2.16), which `scripts/check_floorplan.tcl` holds in CI.

## Open items

Every failing item of the last full run (r09) stands in `signoff/pending`, and `runs/r09_signoff.rst`
gives each figure and cause. In short:

- The power grid's via stacks from M5 to M8 leave M6 pads 1.6 um tall, against the 0.64 um maximum
  (M6.W.2). The grid is to connect through M7 straps.
- Hold misses by 3 ps at FF and the scan enable's tree exceeds the slew limit, because the ECO stage's
  detailed routing stops on DRT-1231 and its repairs are dropped.
- One leaf of the `clk_reg` tree spans 150 um and gives 148 ps of clock slew at TT.
- The bench and the four-state check expect `scan_out` to be 0 in the functional mode, which the
  interface promises only until stitching, so gate-level simulation, power and drop fail on the final
  netlist.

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
