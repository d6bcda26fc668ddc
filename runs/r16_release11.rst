r15 and r16: release 1.1, the lane enable as a functional ECO on release 1.0's database
========================================================================================

What ran
--------

Run r16 is the release run of 1.1. A fresh clone of commit 255c08c with an empty build folder ran ``make
route THREADS=12``, which built release 1.0's stages from synthesis to routing. At commit 8b95cbf the same
folder ran release 1.0's own checks with ``make -j3 THREADS=12``, which took release 1.0's ECO and finishing
stages first. At commit 746acc1 (sign-off goals from 1cfd7c0) ``make release11 THREADS=12`` made the
patched copy of the RTL, model and bench, synthesized it with release 1.0's settings, and ran the ECO
(``eco/lane_enable.tcl``, then ``eco/setup_swap.tcl``) on release 1.0's final database, then finishing, the
own checks and the hand-off views of the eco variant. Sign-off ran by hand on that folder: release 1.0's
configuration with ``--release`` on release 1.0's database, and the ECO's configuration with ``--record``
and then with ``--release`` on the ECO's database.

So r16 is not one ``make signoff``. It is three make commands at three commits in one build folder that
started empty, and three sign-off runs. No stage of release 1.0 ran twice, because none of their inputs
changed between the commits. Release 1.0's databases rebuilt byte for byte: ``7_route.odb``,
``7_2_eco.odb`` and ``6_final.odb`` have the md5 sums of r13's.

Run r15 is the ECO stage's first full try, at commit 54830e5 on a copy of r13's final database in a
working folder. It routed clean and missed timing. Its two causes were fixed in f3ee155 (below), and the
setup repair that r16 needed in 746acc1.

Stage times on 12 threads (``reports/runtime_*``), with other runs on the machine at the same time::

   release 1.0   1_synth 343 s  2_floorplan 29 s  3_pdn 99 s  4_scan 25 s  5_place 381 s  5_2_stitch 81 s
                 6_cts 536 s  7_route 7306 s  7_2_eco 348 s  6_final 173 s
   release 1.1   1_synth 388 s  eco_patch_plan 154 s  7_2_eco 2803 s  7_3_swap 188 s  6_final 170 s

The patch
---------

``make eco-plan`` applies the patch in memory to release 1.0's final database and writes
``eco_patch_plan.rpt`` before anything is saved. Every inserted cell is listed with the release 1.0 net
that it cuts, if any, and that net's release 1.0 slack (setup at SS and hold at FF through its driver, from
release 1.0's extraction). A cut is judged to fit when it leaves 25 ps of setup slack for a two-input gate
and its wire. From r16's plan::

   cells_added 328
   registers_added 48
   gates_added 280
   cuts 76
   cuts_tight 0
   taps 23

   cell                           master                 purpose            cut_net                      setup     hold verdict
   eco_lane_select_0_corrected_valid OR2x2_ASAP7_75t_L   weight select      g_lane\[0\].u_lane/_0089_     82.6     48.7 fits
   eco_lane_select_7_corrected_valid OR2x2_ASAP7_75t_L   weight select      g_lane\[7\].u_lane/_0089_     92.9     33.0 fits
   eco_lane_read_0                OR2x2_ASAP7_75t_L      read data          access_rdata\[0\]            156.7     86.7 fits

================= ===== =======================================================================
Purpose           Cells Where
================= ===== =======================================================================
weight select     32    an OR2 on each of the four select registers' outputs in each lane
lane mask         39    the E2 and E3 registers of each lane, the driver and 7 repeaters
active mask       32    8 registers and their take logic
pending mask      24    8 registers, their write logic and the 0x105 decode
loop mask         33    8 registers and their block-end load
rise strobe       24    8 registers and their rise logic
override terms    42    the rise as an override in the estimator
commit, stall     28    the latched mask and the rise on ``commit_load`` and ``stall_event``
read data         33    the AND-OR of 0x105 into the read data
scan hold         29    a BUFx2 on each select register's direct scan link
take, write       12    the take in parallel copies, the write strobe
================= ===== =======================================================================

The 76 cuts are the 32 weight selects (release 1.0 setup slack 82.6 ps and more), the 16 read-data bits,
the 7 ``commit_load`` and 14 override registers' inputs and the 7 ``stall_event`` nets. The 23 taps add
loads to ``core_reset``, ``sample_accept``, ``timer_running``, ``block_end``, the bridge's access strobes,
address and write data, and the next state of ``symbol_done``. Sign-off's equivalence check proves the
patched netlist against the synthesized release 1.1 RTL, register by register.

Every start cell is locked while the new cells are legalized (largest move from the planned place 4.5 um),
the new registers hang on the nearest leaf of their reference register's tree (release 1.0's
``sample_age[1]`` for the core, each lane's correction registers for the lane's two), and each new register
goes into a core chain between two registers of its own leaf (48 of 48). The nets whose pins changed
(507) and the nets of every cell within 1 um of a new cell are rerouted, 6,225 in all; their wires are
removed before the incremental global route.

Routing
-------

The detailed route ran with the clock nets' non-default rules taken off, as release 1.0's ECO stage does.
It took 31.6 minutes at a peak of 23.1 GB, with these violation counts after each pass::

   6767  461  190  13  2  1  1  0

The fallback, a full route from the guides, did not run. It is still unproven at full size.

What r15 showed, and the fixes
------------------------------

r15 routed the first form of the patch clean, and its extraction read::

   routed ss setup_wns_ps -46.3 hold_worst_ps -0.9
   routed ff setup_wns_ps 408.4 hold_worst_ps -12.2
   after_vt_swap ff setup_wns_ps 408.4 hold_worst_ps -3.8

Setup missed through the take, which is decided behind the symbol timer's compare: ``symbol_done``'s next
state arrived at 1,056 ps, and the take, its inverter and two more gates added 244 ps on the way to the
rise strobe. f3ee155 buffers the timer's next state once, forms the take in three copies and its inverse
in two from the same inputs, and lets each copy meet only the last gate of its group.

Hold missed on lane 6's ``beam_phase[1]`` scan link. The register had lost 16 of its loads to the new
select gates, so its output got faster, and that link was already release 1.0's tightest hold path (10.6
ps at FF in r13). f3ee155 puts a BUFx2 on each select register's direct scan link.

r16's route then read::

   routed ss setup_wns_ps -33.4 hold_worst_ps 21.5
   routed ff setup_wns_ps 408.8 hold_worst_ps 0.5
   vt_swap 26 cells
   after_vt_swap ff setup_wns_ps 408.8 hold_worst_ps 9.2

Setup now missed through ``block_end``, which arrives late from the block counter's compare (1,046 ps) and
reached the loop mask through an added inverter and two gates. The setup swap stage (746acc1) swaps the
cells on every path under 0 ps for their SLVT twins, where hold at FF keeps 10 ps through each of their
pins. Twins have the same outline and pins, so no wire changes and the route's extraction stays valid::

   setup_swap 44 cells
   after_setup_swap ss setup_wns_ps 33.0 hold_worst_ps 22.1
   after_setup_swap ff setup_wns_ps 408.8 hold_worst_ps 9.2

19 of the 44 are cells of the patch and 25 are release 1.0 cells on the same paths (resized in place).
After the swap the worst setup path at SS is release 1.0's own (``round_shift[1]`` to ``copy_i[11]``).

Hold at FF stays at +9.2 ps, 0.8 ps under the flow's 10 ps margin, on lane 5's ``corrected_valid`` scan
link. That register's link already ran through a release 1.0 hold buffer, so the stage added no buffer of
its own there, and the swap can do no more. This is a listed miss against the margin; sign-off's bar is 0
with 8 ps of uncertainty.

Sign-off
--------

Release 1.0's configuration on r16's rebuild of release 1.0's database, with ``--release``::

   SIGNOFF PASS koel_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's configuration (``signoff/koel_dbf_eco.toml``) on the ECO's database, with ``--record``::

   SIGNOFF FAIL koel_dbf-eco (not signed off): 23 passed; failed: routing, power, ir, drc, lvs, goals

=========================== ======= ===========================================================================
Group                       Result  What it read
=========================== ======= ===========================================================================
bench, coverage, mutants    pass    12 runs; lines 100%, branches 98.54%, mutants 29 of 30 and 19 of 20
gatesim                     pass    24 of 24 runs on the synthesized and the final netlist
equiv, rtl                  pass    5,153 registers' next states, clocks and resets proved
frozen                      pass    pins, pin order, outline and placement unchanged; 328 cells added,
                                    0 removed, 38 resized, 0 moved
structure, crossings        pass    2,568 crossings, every one under a listed scheme
slack, corners              pass    setup +33.0 ps at SS; hold +9.2 ps at FF, +15.2 at TT, +22.1 at SS;
                                    shift setup +6.44 ns
clocks, electrical, sdc     pass    clock slew 34.97 ps at TT, port skew 22.4 ps
placement, grid, macros     pass
parasitics, exceptions      pass
routing                     fail    24,104 markers: min-area on M2 to M5 (16,917 on M2) and corner spacing
                                    on M2 to M6; "no wire has a patch"
drc                         fail    19,582 markers beyond the stock rules (V1.M2.EN.2 18,245, M3.S.6 1,154,
                                    M2.S.6 177 and others), and 5 database shapes missing from the GDS
lvs                         fail    ``gds/wires``: 5 wires or vias of the database missing from the GDS
goals                       fail    ``nets_rerouted`` 51,352 against at most 6,225; ``cells_added`` 328 of
                                    at most 328
power, ir                   error   the configuration named the workload ``test=workload +cases=...``, and
                                    sign-off names the run ``test=workload,cases=cases``
record                      n/a     figures written, not compared; the file was not committed
=========================== ======= ===========================================================================

The routing, DRC and goal failures have one cause. The ECO stage's route phase wrote its database after
``extract_parasitics``, which drops the router's patches, as release 1.0's route stage notes and avoids.
Every patch of the die was gone, so sign-off's routing check found the min-area and spacing markers that
the patches had covered, the deck found the V1 enclosures they had provided, and the frozen check counted
every net that had a patch as rerouted. 46d79ea writes the database before the extraction, and moves the
hold swap into the swap stage, which runs no extraction. That change has not been run.

The LVS failure has a second cause. The detailed route left five stubs of about 3 nm with no end extension
(``( 200640 * ) ( 200637 * 0 )`` in the DEF). klayout's DEF reader joins such paths ("Joining path (or parts
of it) because of short-edged begin or end segments", five times in ``logs/6_final.log``) and the GDS lacks
those shapes. Release 1.0's stream had no such warning. This is not fixed.

The power and drop checks ran on their own after the workload's name was corrected (``--only power,ir``): PASS, 37.2 mW at TT on the workload, drop 0.78% on VSS and 0.68% on VDD.

Own checks of the ECO's database
--------------------------------

=========================== =====================================================================================
Check                       Result (r16, eco variant)
=========================== =====================================================================================
scan shift simulation       PASS, 17 chains of 315, 307, 313, 309, 318, 307, 305, 307, 305, 305, 305, 307, 307,
                            307, 307, 306 and 205 flip-flops; chain 5 broken in a copy fails
four-state reset            PASS on the final netlist, 0 X or Z of 3,946 samples
utilization, Vt share       49.42% own count; SLVT 2.1% (LVT 92.2%, RVT 5.7%)
port-register skew          PASS at SS and FF
adder-tree report           PASS, four levels, last beat at E13
hand-off views              PASS, read back within 2 ps or 1% early and late in both modes at SS and FF;
                            stand-alone SDCs give the same port slacks; every bad input rejected
=========================== =====================================================================================

Not done in this run: the ECO's ``--release`` run, a ``--record`` run that renews ``runs/signoff.csv``, and a
route of the corrected stage.
