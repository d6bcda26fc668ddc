Koel-DBF integration notes
==========================

``koel_dbf`` is a flat hard block with one instance per carrier and polarization, four on the chip. It is
placed between the DFE on its south side and the fronthaul framer on its north side, and it draws its
register port, clocks, resets and test pins from the west. The die is 298.08 x 79.92 um.

Hand-off views
--------------

Every view is built by ``make handoff`` from the committed files and the signed-off database, into
``build/flow/base/handoff``. None of them is committed. ``make check-handoff`` reads them back, and
``make signoff`` runs both ahead of sign-off.

================== ================================================ ==============================================
View               Made by                                          Checked by
================== ================================================ ==============================================
GDS                the finish stage, fill and the kit's cells       sign-off's DRC and LVS
                   merged by KLayout
abstract LEF       ``write_abstract_lef``, then M1 to M7 redrawn    read back under a one-instance top
                   whole by ``scripts/abstract_obstructions.py``
Liberty, SS and FF ``write_timing_model``, one corner a session     compared with flat timing of the final
                   (``scripts/handoff_views.tcl``)                  database at the same corner (below)
netlist            the final database's Verilog                     sign-off's equivalence and gate-level runs
SPEF               the signed-off extraction                        sign-off's parasitics check
SDC, both modes    ``flow/constraints``, as sign-off reads them     sign-off's timing in both modes
================== ================================================ ==============================================

The timing models are written one corner per session and from the functional SDC without
``set_driving_cell`` and ``set_load``. With several corners loaded the fast model takes the slow
clock-to-output, and the outside driver and load would otherwise be counted into every arc as well as
by the chip. The models drop the OCV derates, so the chip applies its own. They are written in the
functional mode only, so ``scan_*``, ``scan_en`` and ``test_mode`` have no arcs in them, and the chip
times test mode flat from the netlist, the SPEF and ``shift.sdc``. Each model holds the latest
clock-to-output of a port, which reads late for hold at the chip by up to 13.3 ps at SS and 6.8 ps at FF
(``reg_rdata[4]`` and ``bm_valid``, run r13).

``scripts/check_handoff.tcl`` compares, at SS and at FF, the worst input setup and hold of ``sa_*`` and
``reg_*``, the clock-to-output of ``bm_*`` and of the ``reg_*`` outputs and the clock insertion of both
clocks between the models and flat timing, and fails beyond 2 ps or 1%. The figures of the release run
are in the README.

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
1     305                    305
2     305                    315
3     305                    313
4     305                    312
5     305                    309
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

The release 1.1 lengths are those of the ECO stage's chain report (``scan_chains.rpt`` of the eco
variant), which the scan shift simulation reads.

Each ``scan_out`` passes through an AND with ``test_mode`` beside its chain's last flip-flop, and a buffer
at its pin drives the port. It is 0 while ``test_mode`` is 0, and it shows the chain's last stage in test
mode, where it is undefined until a full chain length has been shifted in. ``test_mode`` must be treated
as static in every mode at the top.

Port timing
-----------

The block's budgets are the specification's: 400 ps of input delay on ``sa_*``, 450 ps of output delay on
``bm_*`` and 2.5 ns each way on ``reg_*``, all counted from the mean clock arrival at the block's
registers. Every port is timed with a BUFx4 driver and a 4 fF load. The SDCs source the sign-off kit's
``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` picks the reference register, so the chip's flat run
needs that file at the same path, and it must read the SPEF before the SDC, since the pick rests on the
clock arrivals.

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
