r07: register names of the loop estimator's staging
===================================================

The first sign-off run of the logic checks on a stitched database (commit 77277c2, flow rebuilt from a
clean build folder) failed ``rtl``, with ``equiv`` passing::

   FAIL  rtl          5 of 6 items passed, 127 s
           fail registers: 144 of 5225 registers' next states differ from the RTL:
           g_lane[2].u_lane.coefficient_i[0], g_lane[2].u_lane.coefficient_i[10], ...
           note: 48 registers of the final netlist have no partner: u_loop_estimator.staged_value[0][24], ...

The netlist matched the synthesized one, so the fault was in the way names carried from the RTL to the
netlist. ``staged_value``, ``copy_i``, ``copy_q`` and ``copy_quadrant`` in ``loop_estimator`` were
unpacked arrays indexed 1 to 7. Yosys took them as memories, merged pairs of words and named the
registers after the merged words (``staged_value[0][24..47]`` and ``staged_value[1..3][0..47]`` for
the RTL's ``staged_value[1..7]``). The checker then paired registers by name with the wrong RTL bits,
and lanes 1 to 3, whose coefficients load from those registers, compared wrongly or not at all.

The arrays are now packed (``logic [7:1][23:0] staged_value``), which gives synthesis plain vectors with
the RTL's bit order. Commit c540c7f, checked on the stitched database of the ``fix`` flow variant::

   PASS  equiv        6 of 6 items passed, 46 s
   PASS  rtl          6 of 6 items passed, 73 s
   PASS  crossings    7 of 7 items passed, 55 s
   PASS  structure    7 of 7 items passed, 30 s

================================ ============== ==============
Figure                           77277c2        c540c7f
================================ ============== ==============
rtl, registers not proved equal  144 of 5225    0
cells after synthesis            65,123         65,245
standard-cell area               10,223 um2     10,257 um2
starting utilization             46.03%         46.19%
func setup at SS, clock tree     +12.5 ps       +23.5 ps
func hold at FF, clock tree      +9.9 ps        +9.6 ps
shift hold at FF, clock tree     +10.0 ps       +9.1 ps
================================ ============== ==============

The outline did not move, and the bench and the four-state reset check pass on the change.

A routing trial on the 77277c2 database ran beside the ``fix`` flow. Global routing had no overflow
(18.7% of the M2 to M7 resources used, M2 the fullest at 46%) and met setup (+5.2 ps at SS) and hold
(+7.3 ps at FF) after repair. It was stopped in the second pass of detailed routing (9,267 violations at
60%), because the two detailed routers together held 45 of the machine's 47 GB.
