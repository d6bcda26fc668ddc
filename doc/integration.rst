Koel-DBF integration notes
==========================

``koel_dbf`` is a flat hard block with one instance per carrier and polarization, four on the chip. It is
placed between the DFE on its south side and the fronthaul framer on its north side, and it draws its
register port, clocks, resets and test pins from the west.

Hand-off views
--------------

============================ ========================================== ===============================
View                         Made by                                    State
============================ ========================================== ===============================
GDS                          ``make finish`` (not yet in the Makefile)  not produced
abstract LEF                 OpenROAD ``write_abstract_lef``            not produced
Liberty at SS and FF         ``write_timing_model``, one corner a run   not produced
netlist, SPEF, SDC           final database, ``flow/constraints``       SDC only
============================ ========================================== ===============================

The timing models must be written one corner per session and from an SDC without ``set_driving_cell``,
because with several corners loaded the fast view takes the slow clock-to-output, and the driving cell
would be counted into every arc.

Clocks and resets
-----------------

``clk_core`` (1.0 GHz) and ``clk_reg`` (200 MHz) are asynchronous to each other. Every crossing inside the
block is a two-flop synchronizer or data held stable by the four-phase register bridge, and is bounded in the
SDC by ``set_max_delay -ignore_clock_latency``. The chip needs no constraint between the two clocks beyond
declaring them asynchronous.

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low, and must each be held for at least 20 ns
(four ``clk_reg`` cycles) with both clocks running. Each resets its own domain alone, as the ports and
registers document describes. In test mode both reset synchronizers are bypassed and the pins drive the
resets directly.

Test
----

``scan_en`` and ``test_mode`` are held at 0 in functional operation. In shift mode both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` at 1. There are 17 chains, ``scan_in[15:0]`` and
``scan_out[15:0]`` on ``clk_core`` and chain 16 on ``clk_reg``. The ASAP7 scan flip-flop has only an inverting
output, so a chain inverts at every stage and the pattern at ``scan_out`` is the input inverted once per
flip-flop.

Each ``scan_out`` passes through an AND with ``test_mode`` beside its chain's last flip-flop, and a buffer
at its pin drives the port. It is 0
while ``test_mode`` is 0, as it was before stitching, and it shows the chain's last stage in test mode,
where it is undefined until a full chain length has been shifted in. The block's timing views therefore
carry an arc from ``test_mode`` to each ``scan_out``, and ``test_mode`` must be treated as static in every
mode at the top.

Port timing
-----------

The block's budgets are the specification's: 400 ps of input delay on ``sa_*``, 450 ps of output delay on
``bm_*`` and 2.5 ns each way on ``reg_*``, all counted from the mean clock arrival at the block's port
registers. The chip's clock tree must therefore deliver ``clk_core`` to the block, the DFE and the framer
with the skew that these budgets assume. Every port is timed with a BUFx4 driver and a 4 fF load.

Power
-----

The block's supply pins are VDD and VSS on M9. The static drop inside the block is held to the
specification's 3% per rail with each SRAM counted at 2 mW, so the chip's grid must stay within its own
share of the drop.

SRAM
----

``sram_1w1r_64x64`` is represented by views that the project generates (``scripts/sram_views.py``): an abstract
LEF, Liberty at SS, TT and FF and a behavioural model. They are estimates, not a characterized memory, and
every timing or power figure that rests on them is an estimate. The chip must replace them with the foundry
memory's views and repeat the block's sign-off.
