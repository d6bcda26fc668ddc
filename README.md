# Koel-DBF

Koel-DBF is the receive beam combiner of one carrier and polarization in a millimetre-wave radio-unit
baseband chip. It takes eight subarray streams of complex int10 samples from the DFE at 245.76 Msps,
corrects each lane's gain and phase with a pilot-driven LMS loop, and forms four beams (one beam
engine) that leave as complex int16, two per 64-bit beat, toward the fronthaul framer. Beam weights sit
in eight 64x64 two-clock SRAMs, written from a register port on its own 200 MHz clock. The block is
hardened flat in ASAP7 as `koel_dbf`, for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Release 1.1
adds a lane enable (`LANE_ENABLE` at 0x105), made as a functional ECO on release 1.0's routed database.

![koel_dbf release 1.1, run r19, with the ECO's cells in green](runs/r19_patch.png)

Release 1.1 (run r19): a die of 298.08 x 79.92 um, lanes 0 to 7 from west to east with their SRAMs along
the north edge, the adder tree and the loop in the middle. The 331 cells of the ECO are drawn in green;
every cell of release 1.0 is where release 1.0 put it.

**Status: release 1.0 and release 1.1 are signed off: SIGNOFF PASS with `--release` from make's own sign-off runs in run r19 (commit 8d991d7), under the specification's planned size of about 52,000 cells.** r19 ran `make -j2 signoff THREADS=12 SIGNOFF_ARGS=--release` on a fresh clone with an empty build folder. It stopped once on a rule race under `-j2` (fixed in 8d991d7) after release 1.0 and its own checks were done, and was resumed in the same folder; no release 1.0 stage reran. So it is one make from empty resumed once, not a single uninterrupted run (`runs/r19_release.rst`). Release 1.0's figures equal run r13's record. Release 1.1: setup +32.6 ps at SS, hold +10.05 ps at FF in both modes, 331 cells added and 5,356 nets rerouted.

## Targets and results

Release 1.0's figures are from run r13 (`runs/r13_release.rst`), one `make signoff` on a fresh clone of
commit 5c89757 with an empty build folder. Release 1.1's are from run r18 (`runs/r18_release11.rst`), with run r19's (`runs/r19_release.rst`, 8d991d7) beside them where named: a
`make signoff` on a fresh clone with an empty build folder, which rebuilt release 1.0's database byte for
byte and made the ECO on it at commit 5248554 (the clone started at 558aca0; the record says what the pull
changed), and `signoff run signoff/koel_dbf_eco.toml --release` by hand on its database. Slack is sign-off's, on
its own extraction.

| Target | Specification | Release 1.0 (5c89757, r13) | Release 1.1 (5248554, r18) | State |
|---|---|---|---|---|
| clk_core at SS, setup | 1.0 ns, 30 ps uncertainty, 5% OCV | +34.3 ps (r13 and r19) | +33.1 ps at SS, after 43 SLVT swaps (routed: -34.7 ps); r19: +32.6 ps after 46 swaps | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +10.6 ps at FF (r13 and r19), +18.7 ps at TT, +24.9 ps at SS | +10.1 ps at FF, +16.6 ps at TT, +24.0 ps at SS, in both modes; r19: +10.05 ps at FF, shift removal +10.6 ps | met |
| Hold margin of the flow | 10 ps at FF | +10.5 ps in the ECO stage | +10.1 ps in sign-off, functional and shift mode (the ECO stage's own: +10.1 ps functional, +13.8 ps shift) | met |
| Scan shift mode | 100 MHz, both clocks | 17 chains, setup +6.49 ns at SS; shift simulation passes every chain, fails chain 5 broken | setup +6.43 ns at SS, removal from `rst_core_n` +11.7 ps at FF; shift simulation passes every chain of the patched netlist and fails chain 5 broken | met |
| Datapath latency | at most 14 cycles | 13 cycles | 13 cycles | met |
| Loop latency | at most 21 cycles | 16 cycles | 16 cycles | met |
| Throughput | four beams every four cycles | 4 cycles per beam set | 4 cycles per beam set | met |
| Cells | about 52,000 (estimate); sign-off's size check allows 1.5 times that, 78,000 after synthesis | 65,237 after synthesis (size check passes, r19) | 66,339 after synthesis (size check passes, r19) | met |
| Outline | die area at most 23,823 um2 (goal) | 298.08 x 79.92 um, 23,823 um2 | unchanged, 23,823 um2 | met |
| ECO size | goals from the patch plan, set before the route: at most 331 cells added, 7,000 nets rerouted | | 331 cells added, 0 removed, 43 resized, 0 moved; 5,377 nets rerouted | met |
| Frozen start | pins, their order, the outline and every start cell's place | | 0 changes to pins, pin order, outline and placement (`frozen` passes) | met |
| Utilization, SLVT share | 46% start; SLVT at most 25% of cells | 49.23%; SLVT 2.1% | 49.42% (own count); SLVT 2.1% | met |
| Port-register skew | within 30 ps of the mean | 10.6 ps (clk_core), 22.9 ps (clk_reg) | 22.8 ps worst; own report passes at SS and FF | met |
| Clock slew | 60 ps | 34.97 ps at TT | 34.97 ps at TT | met |
| DRC | no class beyond a stock block's | none beyond the stock rules, 48 of 240 windows drawn | none beyond the stock rules (31,678 stock markers, release 1.0 30,904), 48 of 240 windows drawn | met |
| Equivalence, RTL match, crossings, structure | sign-off's checks | pass | pass: 5,153 registers of the patched netlist proved against the release 1.1 RTL's synthesis | met |
| LVS, routing, grid, placement, parasitics | sign-off's checks | pass; 0 router violations | pass; 0 router violations, no database shape missing from the GDS | met |
| Gate-level simulation | the bench on both netlists | 16 of 16 | 24 of 24 on the synthesized and the final netlist | met |
| Static IR drop, power | 3% per rail, each SRAM counted as 2 mW | 0.78%, 37.1 mW | 0.78% on VSS, 0.68% on VDD, at 37.2 mW at TT on the workload | met |
| Four-state reset check | no control output unknown after reset | passes on RTL and final netlist | passes on the final netlist (0 X of 3,946 samples) | met |
| Hand-off views | GDS, LEF, Liberty early and late, both modes, SS and FF, netlist, SPEF, stand-alone SDCs | release 1.0's models late only, read back by group | built from the ECO's database; read back within 2 ps or 1%, early and late, port by port, in both modes at SS and FF; the stand-alone SDCs give the project SDC's port slacks; the bad inputs are rejected | met |
| Bench, coverage, mutants | sign-off's bars | 8 runs; lines 100%, branches 98.5%, mutants 29 of 30 and 19 of 20 | 12 runs; lines 100%, branches 98.54%, mutants 29 of 30 and 19 of 20 | met |

The SRAM views are the project's estimates, and every figure that rests on them (timing into and out of
the SRAMs, their power and the drop) is an estimate.

## Release 1.1

Release 1.1 is the database of run r19, from commit 8d991d7 (r18's, from 5248554, also signed off). It adds `LANE_ENABLE` (0x105): a pending
mask that the host writes and an active mask that takes it at a symbol boundary with the set switch, or
at the next sample while the symbol timer is not running (stopped or armed). A disabled lane adds nothing to any beam, its mask
travels with its sample, the loop latches the mask at a block's last sample, and a lane switched on
counts as an override of that lane. The rules are in the ports and registers document (lane enable) and
the specification's release 1.1 section.

It is made the way a late change to a hardened block is made. Release 1.0's RTL and stage scripts are
unchanged, so `make` still rebuilds release 1.0's database, and did so byte for byte in r16 and r18. The
RTL, model and bench changes are the patches in `eco/`, which make applies to a copy in `build/eco/src`.
The ECO is `eco/lane_enable.tcl` on release 1.0's final database: 48 scan flip-flops and 283 gates on
existing nets, each cut judged first against its net's release 1.0 slack (`make eco-plan`), every start
cell locked, routed with 0 router violations, degenerate wire ends removed (`eco/wire_stubs.tcl`), then
hold and setup repair by threshold-voltage swap in the functional and the shift mode
(`eco/setup_swap.tcl`). Its sign-off configuration is `signoff/koel_dbf_eco.toml`: the same locked limits,
a `[frozen]` table that holds pins, pin order, outline and every start cell's place, and goals on cells
added and nets rerouted from the patch plan, set before the route. The eco variant's results sit in
`build/flow/eco` under the base variant's file names.

Also in this release, from the review of release 1.0's hand-off views:

- The Liberty models come in pairs, late (the tool's) and early (`koel_dbf_<corner>_early.lib`, each
  clock-to-output moved to the earliest arrival), for the functional and the shift mode at SS and FF, each
  written in a session with only its corner loaded. The chip reads them with `read_liberty -max` and
  `-min`. The read-back compares every port early and late, and fails on an early library that holds the
  late arcs.
- The hand-off SDCs stand alone: they name the reference register that `at_mean_arrival` picks for each
  mode and corner, from the routed database with the SPEF read first (integration notes, stand-alone SDCs).
- The Makefile's default thread count is 12, the release runs' count.
- A route report reads the route stage's extraction before the SDC (`make route-report`). It reads FF hold
  6.6 ps where the route stage's own report, which release 1.0's script writes, reads 8.8 ps (r16).
- The specification's floorplan section describes the adder tree as built.

Closed in r17 and r18: the lane enable's specification and review rows L1 to L5, the model and the four bench runs (all passing), the patch plan with goals set before the route, the netlist patch with its equivalence proof, the ECO stage by make with the router's patches kept and degenerate wire ends removed, the scan and clock hook-up of the new flip-flops, the frozen start, hold at FF at the flow's 10 ps margin in both modes, every own check of the patched database, the hand-off corrections a to f read back on the ECO's database, and release 1.0 rebuilt byte for byte.

## Release 1.0

Version 1.0 is the database that run r13 built at commit 5c89757, tagged `v1.0`. Runs r16 and r18 rebuilt
it from empty folders with the same md5 sums (`7_route.odb`, `7_2_eco.odb`, `6_final.odb`).
`runs/r13_release.rst` records r13, and `runs/signoff.csv` holds its recorded figures beside release
1.1's. In r18, release 1.0's configuration gave SIGNOFF PASS with `--release`, 29 groups on the rebuilt database (r16: SIGNOFF PASS
with `--release`, 29 groups).

## RTL freeze

RTL freeze is declared at commit c540c7f. From here an RTL change needs a reason from a report, a review or
a failing test. Release 1.1's change is a late functional request with its own design review (rows L1 to L5), and it is a
patch in `eco/`, not a change of `rtl/`. The outline was frozen with it: a die of 298.08 x 79.92 um (23,823
um2) and a core of 293.76 x 75.60 um (22,208 um2) at (2.16, 2.16).

## Open items

`signoff/pending` is empty. Open or thin:

- r19 is one `make signoff` from an empty folder, resumed once after a rule fix (8d991d7); a single
  uninterrupted run at 8d991d7 or later has not been made.
- The ECO's route does not repeat between runs (r17, r18 and r19 differ in the router's passes, swaps and
  a few ps of slack). Cause found in r19: `eco/lane_enable.tcl` sorts two lists of object handles (the 16
  loads of each new select net, and the nets to reroute), which follow memory addresses. Sorted by name,
  the database before detailed routing came out the same in two folders; that change is not committed,
  because it changes release 1.1's route and needs a new route and sign-off. `flow/eco.tcl` has the same
  sort of nets, and release 1.0 has repeated byte for byte so far.
- Under `make -j2`, r19 met two rule races (fixed) and ORFS's synthesis running twice at once (now
  `-j1`); other races may remain, so plain `make signoff` is the safe form.
- The ECO stage's fallback, a full route from the guides, has not run at full size (r17 and r18 routed on
  the first try, with the clock rules taken off).
- The shift-mode removal check from `rst_core_n` moved with sign-off's pick of the port budget's reference
  register (9.8 ps in r17, before the shift-mode swap). The swap stage allows 5 ps for the difference
  between the flow's shift-mode pick and sign-off's; a later change that moves the picks further could
  need more. The flow's and sign-off's picks differ in shift mode on clk_core (integration notes).
- There is no TT hand-off model.
- DRC drew 48 of the die's 240 windows, sign-off's default. The SRAM views are estimates, and so are the
  figures that rest on them.
- The adder tree's lane-pair registers stand in lane columns 3 to 6, not beside their lanes as the plan
  first drew them (the specification describes the tree as built).
- The wire-end cleanup (`eco/wire_stubs.tcl`) rewrites wires through Tcl's wire decoder and encoder. It is
  checked by rewriting every wire of a database unchanged and comparing the DEF, on release 1.0's and the
  ECO's databases; it has not met a wire with colours, properties or virtual wires, and fails on them.

## Using it

The project needs these tools on the path: the sign-off command `signoff`, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, `patch` and Python 3. Only
`SIGNOFF PASS` from `signoff run signoff/koel_dbf.toml` (release 1.0) and `signoff run
signoff/koel_dbf_eco.toml` (release 1.1) counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: bench, coverage and mutants of both releases under `signoff`, the flow through placement with its floorplan and constraint checks, early sign-off and the four-state reset check |
| `make place`, `make finish` | release 1.0 into `build/flow/base`: synthesis to placement, then clock trees, routing, the ECO stage, fill and GDS |
| `make release11` | release 1.1 on release 1.0's final database: the patched copy, its synthesis, the ECO plan, the ECO, the hold and setup swaps, fill and GDS into `build/flow/eco`, and the same own checks and hand-off views as release 1.0, with the wire-end check |
| `make VARIANT=eco eco-plan` | the patch plan alone (`build/flow/eco/reports/eco_patch_plan.rpt`), after `make eco-src` |
| `make signoff` | every result of both releases from the committed files, then both sign-off runs side by side. r18 took 5 h 06 min to its last own check from an empty folder at `THREADS=12` (release 1.0 to its own checks 2 h 43 min to release 1.0's final database, and 3 h 26 min with its own checks). Give `SIGNOFF_ARGS=--record` or `SIGNOFF_ARGS=--release`, not both, and pin the thread count: results repeat only at the same count |
| `make VARIANT=eco wire-stubs-check` | no degenerate wire end in the ECO's final database, the wire rewriter exact (part of `make release11`) |
| `make handoff`, `make check-handoff` | the hand-off views of `build/flow/$(VARIANT)` into its `handoff` folder, and their read-back |
| `make route-report` | extracted timing of the routed database with the SPEF read before the SDC |
| `make tree-doc` | the adder-tree page for the top level |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases` from the reference model (in the patched copy too) |

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the plan
reviews are in `doc/design_review.rst`, the bench and own checks in `doc/verification.rst`, and the
integration notes in `doc/integration.rst`. `runs/runs.rst` lists the flow runs.
