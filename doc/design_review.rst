Koel-DBF design review
======================

The plan was reviewed three times, each time by reviewers who had only the
requirements and the plan and worked concrete cases through it. The first round found R1 to R7, the second
S1 to S6 and the third, on the written specification, F1 to F11. A fourth review, of one change after RTL
freeze, found C1 to C4. The lane enable of release 1.1 has its own part, L1 to L5. Every fix below is in
the Koel-DBF specification and the ports and registers document, and the last column names the bench run
(``+test=NAME`` of ``tb/koel_dbf_tb.sv``) or the flow run that shows it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane at 180 degrees with c = 1 decays to 0 instead of -1, because e conj(rk) is the gradient turned by -arg(ck).
     - high
     - The step is turned by q, the axis nearest the coefficient (a swap and negation). The residual error is at most 45 degrees. A lane in exact opposition stalls and is flagged.
     - ``model/convergence.py``, ``loop``
   * - R2
     - With 2,192 programmed, every boundary after the long symbol is 128 samples early, and a window opening mid-symbol shifts the grid.
     - high
     - Symbol timer with normal and long lengths and a long-symbol period, anchored once when armed.
     - ``symbols``
   * - R3
     - A register reset forgets a pending set, and the host rewrites it. A 3 ns core reset can go unseen.
     - high
     - The register side relearns the active and pending set after either reset before any weight write. Each reset lasts at least four ``clk_reg`` cycles.
     - ``reset_reg``, ``reset_core``
   * - R4
     - With two engines a set is two words, so beam 4 starts a cycle late and the corrected sample is overwritten.
     - medium
     - The active set lives in a weight register per lane, loaded after a reset and in the gap after a symbol's last sample.
     - ``workload``, ``sets``
   * - R5
     - A core reset 0.5 ns after the bridge acknowledge clears it, so a read may return 0 or a write be acknowledged twice.
     - medium
     - Only the register side's reset clears the handshake, and the core acts only outside its reset. Each access completes exactly once.
     - ``reset_core``
   * - R6
     - Block ends 4 cycles apart overrun the shared estimator.
     - medium
     - Minimum block length 8, the estimator keeps its own copy of the rounded correlations, rounding position follows the length.
     - ``blocks``
   * - R7
     - I = Q = -512 with the term -I - Q gives +1,024, which wraps in 11 bits.
     - low
     - 12-bit pilot term.
     - ``blocks``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An asynchronous reset assertion reaches the synchronous resets of different flip-flops at different times, so an SRAM write can capture a half-cleared address.
     - high
     - Each reset synchronizer is followed by two plain flip-flops whose output is the domain's synchronous reset, so assertion is one timed edge.
     - ``reset_reg``, ``reset_core``
   * - S2
     - An acknowledged coefficient override is erased by the estimator's commit of the old block's update.
     - medium
     - The override wins and cancels the lane's updates from every block whose first sample came at or before it.
     - ``blocks``
   * - S3
     - A correlator readback of 16 words spans several block ends.
     - medium
     - A snapshot is taken at the first block end after a host request and held, with a ready bit.
     - ``blocks``
   * - S4
     - The timer anchors on whatever block start follows the arm, so the grid is a block late.
     - high
     - The timer anchors on the first sample of a pilot window.
     - ``symbols``
   * - S5
     - The pilot phase at a block start is undefined.
     - medium
     - The seed is reloaded at every block start. Blocks start only at a window's first sample or directly after a full block.
     - ``blocks``
   * - S6
     - A stalled lane keeps a small nonzero correlation and is never flagged.
     - medium
     - The stall flag is set by a zero update while the error is at or above a threshold.
     - ``loop``

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Gated registers never see an edge during a reset, so a written coefficient keeps its value through a core reset.
     - high
     - The enables of the configuration and coefficient clock gates include the domain's synchronous reset; the other gated registers have no reset value.
     - ``reset_core``
   * - F2
     - A length write from 256 to 8 after 100 pilot samples saturates r and overflows the 24-bit gradient.
     - medium
     - The length is sampled at each block start, so the count never exceeds L and r stays within +/-1,024.
     - ``blocks``
   * - F3
     - A request held across a register-side reset is served again, so a crossed W1C write clears a later event.
     - medium
     - Specified: it is served again from R5 as a new request. A host that needs exactly one effect drops ``reg_req`` during the reset.
     - ``reset_reg``
   * - F4
     - Pins on M4 along one long edge cannot face south without turning the M4 stripes parallel to the M5 straps.
     - medium
     - Pins stay on the long vertical edge. Macros are placed R0 or MY, facing the lane's logic across a channel in the column.
     - floorplan check
   * - F5
     - A symbol length written below the position is never reached.
     - low
     - A sample whose position plus one is at or past the length ends the symbol. The period wraps the same way.
     - ``symbols``
   * - F6
     - A snapshot request at the serving block's E5 meets the ready edge.
     - low
     - The edges are inclusive. A request written at E2 to E5 is served by the next block end.
     - ``blocks``
   * - F7
     - A step write during the update gives lanes 1 to 3 the old s and lanes 4 to 7 the new one.
     - low
     - s and the stall threshold are latched at E2 of the block's last sample.
     - ``loop``
   * - F8
     - An override of lane 0 mid-block pulls lanes 1 to 7 toward a reference that never existed.
     - low
     - An override of lane 0 cancels the updates of lanes 1 to 7 from blocks that began at or before it.
     - ``blocks``
   * - F9
     - A weight write accepted just before ``sets_known`` falls may meet the core's first read after reset.
     - low
     - The write lands on the next ``clk_reg`` edge, more than 4 ns before the core's first read. Collision row added.
     - ``reset_core``
   * - F10
     - The loop-gain bound assumed abs(r) at most 724. At full scale it reaches 1,022 and the gain 1.99.
     - low
     - Bound corrected to 1.99. Stability rests on the saturation of y and the full-scale convergence study.
     - ``model/convergence.py``
   * - F11
     - The two-engine start in the one-engine outline is 57%, not 59%.
     - low
     - Figure corrected.
     - none needed

The third review also examined, and found consistent, the correction and beam widths and examples, the PRBS
sequence, the accumulator range, beat timing and both latencies, the weight reload with samples four cycles
apart, the cell and outline estimates, pin counts against the edges, port budgets, the IR budget, the
numerology, the address map, the reset pipeline, the handshake bound and the set protection across a switch.

Review of the gated scan outputs
--------------------------------

Once stitched, each ``scan_out`` followed a datapath flip-flop with no reset. In the functional mode it then
toggled and was unknown after reset, so the bench and the four-state check failed on the final netlist of
run r09. The change puts an AND of the chain's last stage and ``test_mode`` in front of each ``scan_out``, in
the stitching script, with the RTL unchanged. It was reviewed against the requirements and the plan alone,
with the cases below, and accepted with the changes listed. Gating with ``scan_en`` instead was rejected,
because it would force ``scan_out`` low in capture and put a per-pattern signal on the output path.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A shift with only ``scan_en`` raised sees every ``scan_out`` stuck at 0.
     - low
     - Shift and capture hold ``test_mode`` at 1, as the integration notes and the shift constraints already say.
     - scan shift simulation
   * - C2
     - With the gate beside the port, a chain's last flip-flop drives up to 240 um of wire that still toggles in the functional mode.
     - low
     - The gate stands beside the chain's last flip-flop and takes the same QN net, so the chain's parity is kept and the long wire is constant in the functional mode.
     - scan shift simulation
   * - C3
     - ``test_mode`` is held constant in both modes, so the repair that leaves such nets alone would not buffer it to the 17 gates.
     - low
     - ``test_mode`` is released with ``scan_en`` while the stitching, routing and ECO stages repair slew and capacitance.
     - sign-off ``electrical``
   * - C4
     - A top that leaves ``test_mode`` free sees an arc from it to every ``scan_out``.
     - low
     - The integration notes state that ``scan_out`` is 0 while ``test_mode`` is 0 and that ``test_mode`` is static.
     - none needed

The review also worked through shift on the ``clk_reg`` chain, capture, entry to and exit from test mode,
reset in test mode, shift-mode timing against the scan outputs' budgets, equivalence (the scan outputs are
inserted ports) and the crossings, and found them consistent.

Release 1.1
-----------

Release 1.1 adds the lane enable, made as a functional ECO on release 1.0's database (the specification's
release 1.1 section and the lane enable section of the ports and registers document). The failing cases below
were worked through that change, and each fix is in those two sections. The bench runs named here belong to
the release 1.1 testbench, the release 1.0 bench with the release's patch applied, and check against the
patched model. The last row is covered by the ECO's own sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With samples four cycles apart, the next sample's E2 is this one's E6. A single mask register per lane, loaded at each E2 and applied at E5+b, then changes between beams 1 and 2 when a write lands at E4, so one sample's four beams are formed with two masks.
     - high
     - The mask travels with its sample. Each lane takes its bit at E2, copies it with the corrected sample at E3 and holds it until beam 3's multiply stage 1 at E7.
     - ``lane_edges`` (writes at every edge offset under four-cycle traffic, against the model); passes in the sign-off of r16 and r17
   * - L2
     - The host disables lane 3 and requests set 5, computed for seven lanes. Applied at once, a mask write at sample 1,000 of a 2,192-sample symbol forms samples 1,000 to 2,191 with seven lanes under the old set, so the rest of the symbol is corrupted in every beam.
     - high
     - A pending mask, taken at a symbol boundary by the set switch's rule, or at the next sample while the timer is not running. The active mask is a read-only field.
     - ``lane_symbols``; passes in the sign-off of r16 and r17
   * - L3
     - Every lane converged at full scale (c = 1,024, r = 1,022, L = 256), and lane 0 delivering zeros while off is enabled after 200 of 256 pilot samples. Every lane then updates against r0 = 224, with e = -798 and d = -1,593 at s = 9, and its coefficient falls to -569. A lane enabled the same way with rk = 0 sets a false stall bit.
     - high
     - A mask bit changing from 0 to 1 counts as an override of its lane (of every lane for lane 0), so the updates from blocks that began at or before it are cancelled and set no stall bit.
     - ``lane_loop``; passes in the sign-off of r16 and r17
   * - L4
     - With lane 0 disabled the reference is gone, and the loop stops for the healthy lanes too.
     - medium
     - Stated as a limit, with the host's procedure (restore lane 0, or hold lanes 1 to 7 by override). A selectable reference lane was rejected, because it changes the estimator's pipeline and gives a loop latency of 17.
     - ``lane_loop`` (lane 0 disabled for several blocks, then a normal update); passes in the sign-off of r16 and r17
   * - L5
     - Copying whole fan-in cones turns a small patch into a re-implementation. The read-data hold has the whole read mux in its fan-in, about a thousand cells in the congested centre, and gating the products would replace the product adders of all eight lanes.
     - high
     - A netlist patch on existing nets with 48 flip-flops. Each inserted gate is judged against its net's release 1.0 slack, and the patched netlist is proved equivalent to the new RTL's.
     - the ECO's sign-off in run r17 (``--record``, SIGNOFF PASS): the patch plan (331 cells, 76 cuts, none tight), the equivalence proof (5,153 registers), ``[frozen]`` placement of every start cell, and the goals on cells added (331 of 331) and nets rerouted (5,340 of 7,000) pass (run record r17 and r18; r16 failed the goal on nets rerouted because its database lost the router's patches)
