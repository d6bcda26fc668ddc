Koel-DBF integration notes
==========================

``koel_dbf`` is a flat hard block with one instance per carrier and polarization, four on the chip. It is
placed between the DFE on its south side and the fronthaul framer on its north side, and it draws its
register port, clocks, resets and test pins from the west. The die is 298.08 x 79.92 um.

Hand-off views
--------------

Every view is built by ``make handoff`` from the committed files and the database of one variant,
``build/flow/$(VARIANT)`` (``6_final.odb``, ``6_final.gds``, ``6_final.v`` and ``7_2_eco.spef``), into
its ``handoff`` folder. ``make handoff VARIANT=eco`` builds them from an ECO database of the same file
names. None of them is committed. ``make check-handoff`` reads them back, and ``make signoff`` runs both
ahead of sign-off. The figures in this section are from run r13's database, the release 1.0 layout.

=============================== ============================================ ============================================
View                            Holds                                        Made by
=============================== ============================================ ============================================
``koel_dbf.gds``                the layout with fill and the kit's cells     the finish stage, merged by KLayout
``koel_dbf.lef``                pins, VDD and VSS on M9, M1 to M7 blocked    ``write_abstract_lef``, obstructions redrawn
                                whole, M8 and M9 over the block's straps     by ``scripts/abstract_obstructions.py``
``koel_dbf.v``                  the final netlist                            the final database
``koel_dbf.spef``               the extraction the database was timed with   the ECO stage
``koel_dbf_ss.lib``,            functional mode, late (max): setup, hold,    ``write_timing_model``, one corner a session
``koel_dbf_ff.lib``             latest clock-to-output, clock insertion      (``scripts/handoff_views.tcl``)
``koel_dbf_ss_early.lib``,      functional mode, early (min): the same cell  ``scripts/liberty_early_model.py``
``koel_dbf_ff_early.lib``       with the earliest clock-to-output
``koel_dbf_shift_ss.lib``,      shift mode, late and early, as above         as above, from ``shift.sdc``
``koel_dbf_shift_ff.lib`` and
their ``_early`` libraries
``func_ss.sdc``,                the project's SDC of each mode with the      ``scripts/handoff_sdc.tcl``
``func_ff.sdc``,                reference registers written in, one file a
``shift_ss.sdc``,               corner
``shift_ff.sdc``
=============================== ============================================ ============================================

Timing models
~~~~~~~~~~~~~

The models are written one corner per session, from the SDC without ``set_driving_cell`` and
``set_load``. With several corners loaded the fast model takes the slow clock-to-output, and the outside
driver and load would otherwise be counted into every arc as well as by the chip. They drop the OCV
derates, so the chip applies its own. Setup is taken from the latest data arrival at the block's
registers and hold from the earliest, as ``write_timing_model`` gives them.

``write_timing_model`` writes each output's clock-to-output from the latest arrival only, which would
read late for hold at the chip, by up to 13.3 ps at SS and 6.8 ps at FF in release 1.0's model
(``reg_rdata[4]`` and ``bm_valid``). The view session therefore also measures the earliest arrival at
every output, under the same conditions as the tool, and the early library holds the model's tables
shifted down by the difference, for rise and fall apart. Both libraries describe the cell ``koel_dbf``
and differ only in the clock-to-output arcs. The chip must read the early library as the min library of
the late one (``read_liberty -max`` and ``-min`` in OpenSTA). A second arc between the same pins of one
library was tried first, but OpenSTA times parallel arcs with the first arc's tables, so it never saw the
early figures.

The shift models are written from ``shift.sdc`` with ``scan_en`` and ``test_mode`` free of their case
analysis, so that both have setup and hold arcs to the registers, clock gates and reset bypasses they
reach, and ``test_mode`` has its path through the ``scan_out`` gates. The chip must still hold both at 1
while it shifts. The shift models give ``scan_in`` setup and hold and ``scan_out`` clock-to-output, early
and late, at the 100 MHz shift clock.

Stand-alone SDCs
~~~~~~~~~~~~~~~~

The project's SDCs count every port budget from a reference register, which ``at_mean_arrival`` of the
sign-off kit picks when the SDC is read: the register of the clock whose rising-edge arrival, midway
between early and late, lies nearest the mean over all the clock's registers (the SRAMs are left out).
The pick rests on the parasitics read before the SDC, and it differs between SS and FF. The hand-off
SDCs carry the picked register as a plain ``-reference_pin``, so they need nothing outside themselves,
and there is one for each mode and corner. ``make handoff`` generates them from the database and its SPEF,
read in that order as sign-off reads them. On run r13's database the functional picks are the
registers that sign-off picked. In shift mode the ``clk_core`` picks differ from sign-off's. Sign-off
times with its own extraction and its own copy of the kit's sequential libraries, in which the ``ICG``
clock arcs have no ``when`` condition, and which of the two moves the pick was not measured. The port
slacks with the stand-alone shift SDCs are those of the project's ``shift.sdc`` in the flow's libraries
(below), not sign-off's.

====== ====== ========= ====================================================== ======================================
Mode   Corner Clock     Reference register (clock pin)                         Sign-off's pick
====== ====== ========= ====================================================== ======================================
func   SS     clk_core  ``u_loop_estimator/product_sum_q[19]$_DFF_P_/CLK``     same
func   SS     clk_reg   ``u_reg_port/staging[21]$_SDFFE_PP0P_/CLK``            same
func   FF     clk_core  ``g_lane[6].u_lane/coefficient_i[1]$_SDFFE_PP0P_/CLK`` same
func   FF     clk_reg   ``u_reg_port/weight_write_data[13]$_DFFE_PP_/CLK``     same
shift  SS     clk_core  ``u_block_ctrl/dropped_count[0]$_SDFFE_PP0P_/CLK``     ``u_loop_estimator/product_sum_q[19]``
shift  SS     clk_reg   ``u_reg_port/staging[21]$_SDFFE_PP0P_/CLK``            same
shift  FF     clk_core  ``g_lane[0].u_lane/negate[1]$_DFF_P_/CLK``             ``g_lane[6].u_lane/coefficient_i[1]``
shift  FF     clk_reg   ``u_reg_port/weight_write_data[13]$_DFFE_PP_/CLK``     same
====== ====== ========= ====================================================== ======================================

Release 1.1's views come from the ECO's database of run r18, whose added clock loads move the mean
arrivals, so the picks are new. On that database:

====== ====== ========= ====================================================== ======================================
Mode   Corner Clock     Reference register (clock pin)                         Sign-off's pick
====== ====== ========= ====================================================== ======================================
func   SS     clk_core  ``u_loop_estimator/commit_values[14]$_DFF_P_/CLK``     same
func   SS     clk_reg   ``u_reg_port/weight_write[7]$_SDFF_PP0_/CLK``          same
func   FF     clk_core  ``u_loop_estimator/entry_i[4]$_DFF_P_/CLK``            same
func   FF     clk_reg   ``u_reg_port/weight_write_data[15]$_DFFE_PP_/CLK``     same
shift  SS     clk_core  ``u_block_ctrl/lane_active[5]$_SDFFE_PP1P_/CLK``       ``u_loop_estimator/commit_values[14]``
shift  SS     clk_reg   ``u_reg_port/weight_write[7]$_SDFF_PP0_/CLK``          same
shift  FF     clk_core  ``u_reg_bridge/response[26]$_DFFE_PP_/CLK``            ``u_loop_estimator/entry_i[4]``
shift  FF     clk_reg   ``u_reg_port/weight_write_data[15]$_DFFE_PP_/CLK``     same
====== ====== ========= ====================================================== ======================================

The shift-mode picks on clk_core differ from sign-off's in release 1.1 too. The ECO's swap stage allows 5
ps on shift-mode hold and removal from the ports for that difference (release 1.1 run record, shift-mode
removal).

Read-back
~~~~~~~~~

``scripts/check_handoff.tcl`` times a one-instance top of the LEF and both libraries and compares it,
port by port, with flat timing of the database at the same corner and mode: the setup and hold of every
input against each clock it reaches, the early and late clock-to-output of every output, and the clock
insertion. It fails beyond 2 ps or 1% of the flat figure, whichever is larger, and on any arc that one
side has and the other lacks. An arc is one input and the clock of the registers it reaches. The
largest differences of run r13's views, model minus flat, are on the outputs (``reg_rdata[27]`` and
``reg_ack``) and come from the model's output-load table (``build/flow/base/handoff/check_handoff.rpt``,
every port in ``check_handoff_ports.rpt``):

====== ====== ================ ================ ================= =================
Mode   Corner Setup (ps)       Hold (ps)        Early clock to    Late clock to
                                                output (ps)       output (ps)
====== ====== ================ ================ ================= =================
func   SS     0.0, 229 arcs    0.0, 225 arcs    -0.9, 99 outputs  -1.0, 99 outputs
func   FF     0.0, 229 arcs    0.0, 225 arcs    -0.9, 99 outputs  -0.8, 99 outputs
shift  SS     0.0, 233 arcs    0.0, 233 arcs    -0.9, 116 outputs -1.0, 116 outputs
shift  FF     0.0, 233 arcs    0.0, 233 arcs    -0.9, 116 outputs -0.8, 116 outputs
====== ====== ================ ================ ================= =================

``scripts/handoff_sdc.tcl`` times the database with each stand-alone SDC alone and compares the worst
setup and hold slack of every port with those of the project's SDC, and fails on a difference above
0.01 ps. The kit propagates every clock when it first picks a register, so each stand-alone SDC sets
``set_propagated_clock`` where the project's SDC sources the kit. In run r13 all four sets gave the same
slack on every port (``check_sdc.rpt``):

====== ====== ====== ====== ============== ============
Mode   Corner Check  Ports  Worst slack    Largest
                            (ps)           difference
====== ====== ====== ====== ============== ============
func   SS     setup  326    285.882        0.000
func   SS     hold   324    24.884         0.000
func   FF     setup  326    430.373        0.000
func   FF     hold   324    11.176         0.000
shift  SS     setup  314    6493.519       0.000
shift  SS     hold   314    38.783         0.000
shift  FF     setup  314    6880.773       0.000
shift  FF     hold   314    11.211         0.000
====== ====== ====== ====== ============== ============

Pins
----

================================== ======== ======= ===========================================================
Pins                               Edge     Layer   Placement
================================== ======== ======= ===========================================================
``sa_data[159:0]``                 south    M5      lane k's 20 bits over the k-th eighth of the edge
``sa_valid``, ``sa_pilot``         south    M5      at the middle, between lanes 3 and 4
``bm_data``, ``bm_index``,         north    M5      centred on the middle at a 0.288 um pitch
``bm_valid``
``clk_core``                       west     M4      on the centre line
``clk_reg``, ``rst_reg_n``,        west     M4      below the centre line
``reg_*``
``rst_core_n``, ``test_mode``,     west     M4      above the centre line, below lane 0's SRAM
``scan_en``, ``scan_in``,
``scan_out``
VDD, VSS                           top      M9      straps 1.6 um wide over the whole height
================================== ======== ======= ===========================================================

Signal pins are 0.024 x 0.192 um on the 0.048 um track grid with an offset of 0.012 um, and reach 0.192 um
into the die. The abstract blocks M1 to M7 over the whole block, 0.4 um in from its edge, and M8 and
M9 over the block's own straps, so the chip routes over the block on M8 and M9 only, between the straps.

Placement on the chip
---------------------

The four instances sit side by side along the DFE, each in orientation R0 with its DFE below it and its
framer above it. A pair can instead face each other across a shared register and clock spine, with one
instance mirrored about its vertical axis (MY), so that its west pins face east. An R0 instance goes at an
x origin that is a multiple of 0.048 um, and an MY instance at 0.024 um past one, which keeps the north
and south M5 pins of both on the chip's tracks. The block cannot be flipped about its horizontal axis,
because the DFE must stay on the south side.

Clocks and resets
-----------------

``clk_core`` (1.0 GHz) and ``clk_reg`` (200 MHz) are asynchronous to each other. Every crossing inside the
block is a two-flop synchronizer or data held stable by the four-phase register bridge, and is bounded in the
SDC by ``set_max_delay -ignore_clock_latency``. The chip needs no constraint between the two clocks beyond
declaring them asynchronous.

The port budgets count from the mean clock arrival at the block's registers. The chip's tree must
therefore deliver each clock to the block's pin so that the block's mean register arrival lines up with the
DFE's and the framer's registers, with the insertion below. The figures are from the flat analysis of the
release run's database, run r13 (``check_handoff.rpt``).

========== ============================= ============================= ==================================
Clock      Insertion at SS (ps)          Insertion at FF (ps)          Note
========== ============================= ============================= ==================================
clk_core   mean 296.5, 273.3 to 325.8    mean 195.8, 180.2 to 216.1    4,900 registers
clk_reg    mean 294.7, 284.5 to 322.4    mean 197.7, 191.6 to 213.9    213 registers; the SRAMs' write
                                                                       clocks arrive earlier (estimate)
========== ============================= ============================= ==================================

These are arrivals from the block's clock pins, as the hand-off views give them. Sign-off drives the
clock pins through the SDC's BUFx4 and reads the mean arrival at the port registers as 330 ps at SS and
208 ps at FF on ``clk_core`` (run r13), which is what the port budgets count from.

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low, and must each be held for at least 20 ns
(four ``clk_reg`` cycles) with both clocks running. The recommended sequence at power-up asserts both,
starts both clocks, holds the resets for at least 20 ns and releases them in either order. Each reset
alone resets its own domain only. A core reset drops samples and beats from the third ``clk_core`` edge
after the pin falls, and register accesses to core state wait unacknowledged until it ends. A register-side
reset clears the bridge's handshake and the register port, and a write in flight at that moment takes
effect once or not at all. In test mode both reset synchronizers are bypassed and the pins drive the
resets directly.

Test
----

``scan_en`` and ``test_mode`` are held at 0 in functional operation. In shift mode both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` at 1. There are 17 chains, ``scan_in[15:0]`` and
``scan_out[15:0]`` on ``clk_core`` with 305 or 306 flip-flops each, and chain 16 on ``clk_reg`` with 205.
The 12 flip-flops of the synchronizers are on no chain. The ASAP7 scan flip-flop has only an inverting
output, so a chain inverts at every stage and the pattern at ``scan_out`` is the input inverted once per
flip-flop.

Release 1.1 adds its 48 flip-flops to the core chains. Each new flip-flop sits between two flip-flops of
its own clock leaf, so the chains keep their order elsewhere, and the chain lengths become:

===== ====================== ======================
Chain Release 1.0 length      Release 1.1 length
===== ====================== ======================
0     305                    315
1     305                    307
2     305                    313
3     305                    309
4     305                    318
5     305                    307
6     305                    305
7     306                    307
8     305                    305
9     305                    305
10    305                    305
11    305                    307
12    305                    307
13    305                    307
14    305                    307
15    306                    306
16    205                    205
===== ====================== ======================

The release 1.1 lengths are those of the ECO stage in runs r16 and r17 (the same in both), from its chain
report (``scan_chains.rpt`` of the eco variant), which the scan shift simulation reads. The buffers that the
stage puts on scan links for hold are not flip-flops and do not change a length.

Each ``scan_out`` passes through an AND with ``test_mode`` beside its chain's last flip-flop, and a buffer
at its pin drives the port. It is 0 while ``test_mode`` is 0, and it shows the chain's last stage in test
mode, where it is undefined until a full chain length has been shifted in. ``test_mode`` must be treated
as static in every mode at the top.

Port timing
-----------

The block's budgets are the specification's: 400 ps of input delay on ``sa_*``, 450 ps of output delay on
``bm_*`` and 2.5 ns each way on ``reg_*``, all counted from the mean clock arrival at the block's
registers. Every port is timed with a BUFx4 driver and a 4 fF load. The chip times the block flat with
the stand-alone SDC of its mode and corner, which names the reference register that stands for the mean
arrival (see the hand-off views above).

Power
-----

The block's supply pins are VDD and VSS on M9: straps 1.6 um wide at a pitch of 21.6 um for each net,
which the chip's M9 grid lands on. Below them the block has M8 straps at 10.8 um, M7 at 10.8 um and M5
and M6 at 5.4 um. The static drop inside the block, fed over all its M9 straps, was 0.68% on VDD and
0.78% on VSS in run r13, against the specification's 3% per rail, at 37.1 mW at TT on the workload
with each SRAM counted at 2 mW. The chip's grid must stay within the rest of the drop budget.

SRAM
----

``sram_1w1r_64x64`` is represented by views that the project generates (``scripts/sram_views.py``): an abstract
LEF, Liberty at SS, TT and FF and a behavioural model. They are estimates, not a characterized memory, and
every timing or power figure that rests on them is an estimate. The chip must replace them with the foundry
memory's views, and with its GDS, and repeat the block's sign-off. The eight instances sit along the north
edge, one per lane column, placed MY in lanes 0 to 3 and R0 in lanes 4 to 7, so that each pin edge faces
its lane's logic.
