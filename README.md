# Koel-DBF

Koel-DBF is the receive beam combiner of one carrier and polarization in a millimetre-wave radio-unit
baseband chip. It takes eight subarray streams of complex int10 samples from the DFE at 245.76 Msps,
corrects each lane's gain and phase with a pilot-driven LMS loop, and forms four beams (one beam
engine) that leave as complex int16, two per 64-bit beat, toward the fronthaul framer. Beam weights sit
in eight 64x64 two-clock SRAMs, written from a register port on its own 200 MHz clock. The block is
hardened flat in ASAP7 as `koel_dbf`, for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Release 1.1
adds a lane enable (`LANE_ENABLE` at 0x105), made as a functional ECO on release 1.0's routed database.

![koel_dbf release 1.1, run r16, with the ECO's cells in green](runs/r16_patch.png)

Release 1.1 (run r16): a die of 298.08 x 79.92 um, lanes 0 to 7 from west to east with their SRAMs along
the north edge, the adder tree and the loop in the middle. The 328 cells of the ECO are drawn in green;
every cell of release 1.0 is where release 1.0 put it.

**Status: release 1.0 is signed off; release 1.1 is built but not signed off.** In run r16 a fresh clone with an empty build folder rebuilt release 1.0's database byte for byte (r13's md5 sums), and release 1.0's configuration gave SIGNOFF PASS with `--release` on it. The release 1.1 ECO then ran on that database by make: 48 flip-flops and 280 gates on existing nets, every start cell in place, proved equivalent to the new RTL's synthesis, routed with 0 router violations, setup +33.0 ps at SS and hold +9.2 ps at FF. Its sign-off (`--record` run) passed 23 groups and failed six. Routing, DRC and the goal on nets rerouted failed because the ECO stage wrote its routed database after the extraction, which dropped the router's patches (51,352 nets counted as rerouted against a goal of 6,225). LVS failed because the GDS stream lost five 3 nm router stubs (`gds/wires`). Power and drop did not run, because the configuration named the workload wrongly, and ran on their own afterwards. The first cause is fixed in 46d79ea and not yet run, the second is open, and the third is fixed.

## Targets and results

Release 1.0's figures are from run r13 (`runs/r13_release.rst`), one `make signoff` on a fresh clone of
commit 5c89757 with an empty build folder. Release 1.1's are from run r16 (`runs/r16_release11.rst`): a
fresh clone with an empty build folder that rebuilt release 1.0's database byte for byte, then made the ECO
on it at commit 746acc1, with sign-off's `--record` run of the ECO's configuration (SIGNOFF FAIL, below). Slack is
sign-off's, on its own extraction.

| Target | Specification | Release 1.0 (5c89757, r13) | Release 1.1 (746acc1, r16) | State |
|---|---|---|---|---|
| clk_core at SS, setup | 1.0 ns, 30 ps uncertainty, 5% OCV | +34.3 ps | +33.0 ps at SS, after 44 SLVT swaps (r16 routed: -33.4 ps) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +10.6 ps at FF, +18.7 ps at TT, +24.9 ps at SS | +9.2 ps at FF, +15.2 ps at TT, +22.1 ps at SS | met |
| Hold margin of the flow | 10 ps at FF | +10.5 ps in the ECO stage | +9.2 ps in the ECO stage (lane 5's `corrected_valid` scan link) | missed by 0.8 ps |
| Scan shift mode | 100 MHz, both clocks | 17 chains, setup +6.49 ns at SS; shift simulation passes every chain, fails chain 5 broken | setup +6.44 ns at SS, hold +9.2 ps at FF; shift simulation passes every chain of the patched netlist and fails chain 5 broken | met |
| Datapath latency | at most 14 cycles | 13 cycles | 13 cycles | met |
| Loop latency | at most 21 cycles | 16 cycles | 16 cycles | met |
| Throughput | four beams every four cycles | 4 cycles per beam set | 4 cycles per beam set | met |
| Cells | about 52,000, at most 104,000 | 60,578 in sign-off's count, 67,622 placed | 61,779 in sign-off's count, 67,950 placed; 66,339 after synthesis | met |
| Outline | die area at most 23,823 um2 (goal) | 298.08 x 79.92 um, 23,823 um2 | unchanged, 23,823 um2 | met |
| ECO size | goals from the patch plan: at most 328 cells added, 6,225 nets rerouted | | 328 cells added, 0 removed, 38 resized, 0 moved; 51,352 nets counted as rerouted, because the database lost the router's patches | cells met; nets open |
| Frozen start | pins, their order, the outline and every start cell's place | | pins, pin order, outline and placement unchanged (`frozen` passes) | met |
| Utilization, SLVT share | 46% start; SLVT at most 25% of cells | 49.23%; SLVT 2.1% | 49.42% (own count); SLVT 2.1% | met |
| Port-register skew | within 30 ps of the mean | 10.6 ps (clk_core), 22.9 ps (clk_reg) | 22.4 ps worst; own report passes at SS and FF | met |
| Clock slew | 60 ps | 34.97 ps at TT | 34.97 ps at TT | met |
| DRC | no class beyond a stock block's | none beyond the stock rules, 48 of 240 windows drawn | 19,582 markers beyond the stock rules (V1.M2.EN.2 18,245, M3.S.6 1,154, M2.S.6 177 and others) from the dropped patches; 5 database shapes missing from the GDS | open |
| Equivalence, RTL match, crossings, structure | sign-off's checks | pass | pass: 5,153 registers of the patched netlist proved against the release 1.1 RTL's synthesis | met |
| LVS, routing, grid, placement, parasitics | sign-off's checks | pass; 0 router violations | LVS fails `gds/wires` (5 router stubs); routing fails (24,104 markers, min-area and corner spacing from the dropped patches); grid, placement and parasitics pass | open |
| Gate-level simulation | the bench on both netlists | 16 of 16 | 24 of 24 on the synthesized and the final netlist | met |
| Static IR drop, power | 3% per rail, each SRAM counted as 2 mW | 0.78%, 37.1 mW | 0.78% on VSS, 0.68% on VDD, at 37.2 mW at TT on the workload (power and drop checks run on their own, `--only power,ir`, after the workload's name was corrected) | met |
| Four-state reset check | no control output unknown after reset | passes on RTL and final netlist | passes on the final netlist (0 X of 3,946 samples) | met |
| Hand-off views | GDS, LEF, Liberty early and late, both modes, SS and FF, netlist, SPEF, stand-alone SDCs | release 1.0's models late only, read back by group | built from the ECO's database; read back within 2 ps or 1%, early and late, port by port, in both modes at SS and FF; the stand-alone SDCs give the project SDC's port slacks; the bad inputs are rejected | met |
| Bench, coverage, mutants | sign-off's bars | 8 runs; lines 100%, branches 98.5%, mutants 29 of 30 and 19 of 20 | 12 runs; lines 100%, branches 98.54%, mutants 29 of 30 and 19 of 20 | met |

The SRAM views are the project's estimates, and every figure that rests on them (timing into and out of
the SRAMs, their power and the drop) is an estimate.

## Release 1.1

Release 1.1 is not yet a tag: its RTL, model, bench and ECO scripts are at 46d79ea and later, and its last database is run r16's. It adds `LANE_ENABLE` (0x105): a pending mask that the host writes and an
active mask that takes it at a symbol boundary with the set switch, or at the next sample while the symbol
timer is stopped. A disabled lane adds nothing to any beam, its mask travels with its sample, the loop
latches the mask at a block's last sample, and a lane switched on counts as an override of that lane. The
rules are in the ports and registers document (lane enable) and the specification's release 1.1 section.

It is made the way a late change to a hardened block is made. Release 1.0's RTL and stage scripts are
unchanged, so `make` still rebuilds release 1.0's database, and did so byte for byte in r16. The RTL, model
and bench changes are the patches in `eco/`, which make applies to a copy in `build/eco/src`. The ECO is
`eco/lane_enable.tcl` on release 1.0's final database: 48 scan flip-flops and 280 gates on existing nets,
each cut judged first against its net's release 1.0 slack (`make eco-plan`), every start cell locked,
routed with 0 router violations, then a setup repair by threshold-voltage swap (`eco/setup_swap.tcl`). Its
sign-off configuration is `signoff/koel_dbf_eco.toml`: the same locked limits, a `[frozen]` table that holds
pins, pin order, outline and every start cell's place, and goals on cells added and nets rerouted from the
patch plan. The eco variant's results sit in `build/flow/eco` under the base variant's file names.

Also in this release, from the review of release 1.0's hand-off views:

- The Liberty models come in pairs, late (the tool's) and early (`koel_dbf_<corner>_early.lib`, each
  clock-to-output moved to the earliest arrival), for the functional and the shift mode at SS and FF. The
  chip reads them with `read_liberty -max` and `-min`. The read-back compares every port early and late,
  and fails on an early library that holds the late arcs.
- The hand-off SDCs stand alone: they name the reference register that sign-off's `at_mean_arrival`
  picks for each mode and corner, from the routed database with the SPEF read first.
- The Makefile's default thread count is 12, the release runs' count.
- A route report reads the route stage's extraction before the SDC (`make route-report`). It reads FF hold
  6.6 ps where the route stage's own report, which release 1.0's script writes, reads 8.8 ps (r16).
- The specification's floorplan section describes the adder tree as built.

Closed: the lane enable's specification and review rows L1 to L5, the model and the four bench runs (all passing against the RTL patch), the patch plan, the netlist patch with its equivalence proof, the ECO stage through routing and repair by make, the scan and clock hook-up of the new flip-flops, the frozen start, and every own check of the patched database; the hand-off corrections a to f, read back on release 1.0's rebuilt database; release 1.0 rebuilt byte for byte and signed off again.

## Release 1.0

Version 1.0 is the database that run r13 built at commit 5c89757, tagged `v1.0`, and run r16 rebuilt it
from an empty folder with the same md5 sums. `runs/r13_release.rst` records r13, and `runs/signoff.csv` holds
its recorded figures (release 1.1 has none recorded yet). In r16, release 1.0's configuration gave SIGNOFF PASS with
`--release` (29 groups) on the rebuilt database.

## RTL freeze

RTL freeze is declared at commit c540c7f. From here an RTL change needs a reason from a report, a review or
a failing test. Release 1.1's change is a late functional request with its own design review (rows L1 to L5), and it is a
patch in `eco/`, not a change of `rtl/`. The outline was frozen with it: a die of 298.08 x 79.92 um (23,823
um2) and a core of 293.76 x 75.60 um (22,208 um2) at (2.16, 2.16).

## Open items

`signoff/pending` is empty. Open or thin:

- Release 1.1 is not signed off. The ECO stage of r16 wrote its routed database after `extract_parasitics`,
  which drops the router's patches. Sign-off's routing check then found 24,104 markers, DRC found 19,582
  beyond the stock rules, and the frozen check counted 51,352 nets as rerouted against the plan's 6,225.
  46d79ea writes the database before the extraction and moves the hold swap into the swap stage, whose
  session runs no extraction. The route phase's change has not been run.
- Five router stubs of about 3 nm with no end extension (`( 200640 * ) ( 200637 * 0 )` in the DEF) are lost
  when klayout streams the DEF to GDS ("Joining path ... because of short-edged begin or end segments"),
  and sign-off's LVS fails `gds/wires` on them. Release 1.0's GDS had none. Not fixed.
- Hold at FF is +9.2 ps after the ECO, 0.8 ps under the flow's 10 ps margin, on lane 5's `corrected_valid`
  scan link, which runs through a release 1.0 hold buffer, so the stage put no buffer of its own there.
- The ECO's `--release` run and a `--record` run that renews `runs/signoff.csv` are still to come; the r16
  `--record` run failed, and its figures were not committed.
- r16 was three make commands at three commits in one build folder, not one `make signoff`.
- The ECO stage's fallback, a full route from the guides, has not run at full size (r16 routed on the first
  try, with the clock rules taken off).
- The shift-mode hand-off SDCs pick other reference registers on clk_core than sign-off does; the functional
  picks match. There is no TT model.
- DRC drew 48 of the die's 240 windows, sign-off's default. The SRAM views are estimates, and so are the
  figures that rest on them.
- The adder tree's lane-pair registers stand in lane columns 3 to 6, not beside their lanes as the plan
  first drew them (the specification now describes the tree as built).

## Using it

The project needs these tools on the path: the sign-off command `signoff`, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, `patch` and Python 3. Only
`SIGNOFF PASS` from `signoff run signoff/koel_dbf.toml` (release 1.0) and `signoff run
signoff/koel_dbf_eco.toml` (release 1.1) counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: bench, coverage and mutants of both releases under `signoff`, the flow through placement with its floorplan and constraint checks, early sign-off and the four-state reset check |
| `make place`, `make finish` | release 1.0 into `build/flow/base`: synthesis to placement, then clock trees, routing, the ECO stage, fill and GDS |
| `make release11` | release 1.1 on release 1.0's final database: the patched copy, its synthesis, the ECO plan, the ECO, the setup swap, fill and GDS into `build/flow/eco`, and the same own checks and hand-off views as release 1.0 |
| `make VARIANT=eco eco-plan` | the patch plan alone (`build/flow/eco/reports/eco_patch_plan.rpt`), after `make eco-src` |
| `make signoff` | every result of both releases from the committed files, then both sign-off runs side by side. r13 took 2 h 45 min to the sign-off step for release 1.0; release 1.1 adds about 1 h 10 min at `THREADS=12` (r16). Give `SIGNOFF_ARGS=--record` or `SIGNOFF_ARGS=--release`, not both, and pin the thread count: results repeat only at the same count |
| `make handoff`, `make check-handoff` | the hand-off views of `build/flow/$(VARIANT)` into its `handoff` folder, and their read-back |
| `make route-report` | extracted timing of the routed database with the SPEF read before the SDC |
| `make tree-doc` | the adder-tree page for the top level |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases` from the reference model (in the patched copy too) |

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the plan
reviews are in `doc/design_review.rst`, the bench and own checks in `doc/verification.rst`, and the
integration notes in `doc/integration.rst`. `runs/runs.rst` lists the flow runs.
