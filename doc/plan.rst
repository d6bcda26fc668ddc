Koel-DBF specification
======================

Koel-DBF is the receive beam combiner for one carrier and polarization of a millimetre-wave radio unit.
Eight subarray streams of complex int10 samples arrive from the DFE on the south side at 245.76 Msps. Each
lane is multiplied by its own complex coefficient, which corrects the lane's gain and phase, and the corrected
lanes are weighted and summed into four beams per beam engine. The beams leave on the north side, two per
64-bit beat, toward the fronthaul framer. The block is one flat ASAP7 macro, ``koel_dbf``, closed at 1.0 GHz
in the slow corner (SS, 0.63 V, 100 C).

The coefficients are kept right by a pilot loop. During pilot windows the DFE sends a QPSK sequence that the
block generates itself from a seeded PRBS-23, so every corrected lane can be correlated with it. At the end of
each pilot block an LMS update pulls the correlation of lanes 1 to 7 toward that of lane 0, one shared complex
multiplier serving the seven lanes in turn. The host can read the correlations, override any coefficient and
turn the loop off.

Beam weights live in one 64x64 two-clock SRAM per lane, written from the register port on ``clk_reg`` and read
on ``clk_core``. The beams never read the memories per sample. Each lane holds the active weight set in a
register, reloaded only after a core reset and at a symbol boundary when the host has asked for a new set. A
symbol timer that knows the long and normal symbols of the numerology places those boundaries.

The ports, registers and every case in which requests meet are specified in the Koel-DBF ports and registers
document. This document gives the function bit-exactly, the timing behind it and the physical plan. The
reference model in ``model/koel_model.py`` implements both documents.

Release 1.1 adds a lane enable to release 1.0, made as an ECO on its database. It is described in its own
section near the end.

Function
--------

Every narrowing rounds half up (add half, then shift right arithmetically) and saturates. ``sat(n)`` below
clamps to the n-bit two's complement range.

Correction
~~~~~~~~~~

Lane k carries x = (xI, xQ), each int10. Its coefficient c = (cI, cQ) is two 12-bit Q2.10 numbers, so 1.0 is
1,024 and the range is -2.0 to +1.999. The corrected sample is

::

   yI = sat10((xI*cI - xQ*cQ + 512) >>> 10)
   yQ = sat10((xI*cQ + xQ*cI + 512) >>> 10)

For example, x = (300, 0) with c = (724, 724), about 1.0 at 45 degrees, gives y = (212, 212). Each product
needs 22 bits and their difference or sum 23 bits before the shift.

Pilot and correlators
~~~~~~~~~~~~~~~~~~~~~

The pilot generator is a Fibonacci PRBS-23 (x^23 + x^18 + 1) with state s[22:0]. One step computes
fb = s[22] ^ s[17], shifts s left by one with fb entering at bit 0, and outputs fb. Every pilot sample takes two
steps, first b0 then b1, and maps them to p = (1 - 2*b0) + j(1 - 2*b1). The state is loaded from
``PILOT_SEED`` at every block start, so the first sample of a block uses the first two steps from the seed.
With the reset seed 0x7FFFFF the first nine symbols are 1+j, followed by -1-j, -1-j and -1+j.

Each corrected lane is multiplied by conj(p), which only adds or subtracts its components:

::

   tI = pI*yI + pQ*yQ
   tQ = pI*yQ - pQ*yI

t needs 12 bits, because y = (-512, -512) with p = -1-j gives +1,024. It is summed into a complex 24-bit
accumulator per lane, which cannot overflow in 4,096 samples (at most 2^22 in magnitude).

Blocks
~~~~~~

The block length L (``BLOCK_LENGTH``) runs from 8 to 4,096, and writes outside that range are clamped. A block
starts at the first pilot sample of a window and again directly after a full block in the same window, and it
ends at the sample that completes L pilot samples. L is sampled at every block start, so a length write during a
block takes effect from the next block start. A window that closes before its block is full discards the
block and counts it. At the end of a block each correlation is rounded to 12 bits at the position
k = clog2(L), 3 to 12:

::

   r = sat12((acc + 2^(k-1)) >>> k)

The saturation never acts. A block sums at most L terms, because L cannot change under it, and L is at most
2^k. Every term lies within +/-1,024 per component, so the accumulator stays within 1,024 * 2^k and r within
+/-1,024. If a lane's
corrected samples are y = g * p for a complex gain g, every term is t = 2g because p * conj(p) = 2, so with L a
power of two the rounded correlation is close to 2g.

Loop estimator
~~~~~~~~~~~~~~

When the loop is enabled, every block end updates lanes 1 to 7. With the step shift s = 8 + ``LOOP_CONFIG``
step field (8 to 23):

::

   e  = r0 - rk                                  13 bits per component
   gI = eI*rkI + eQ*rkQ                          24 bits
   gQ = eQ*rkI - eI*rkQ
   q  = +1 if |cI| >= |cQ| and cI >= 0
        -1 if |cI| >= |cQ| and cI <  0
        +j if |cI| <  |cQ| and cQ >  0
        -j if |cI| <  |cQ| and cQ <= 0
   h  = q*g                   (q = j gives (-gQ, gI), q = -j gives (gQ, -gI))
   d  = (h + 2^(s-1)) >>> s                      per component
   c  = (sat12(cI + dI), sat12(cQ + dQ))

c is the lane's coefficient as it stands when the update is computed. Lane 0 is the reference and changes only
by override. Since rk = ck * hk, the plain gradient e * conj(rk) is turned by -arg(ck), and the loop would
diverge for a lane more than 90 degrees away from lane 0. The turn q brings it back to within 45 degrees of the
true gradient at the cost of a swap and a negation, which is stable at every phase. For example, with r0 = 300,
rk = 300j and c = (1024, 0), s = 9 gives d = (-176, -176) and c = (848, -176), a first step toward -j.

A lane stalls when its update is zero while its error is large. If d = (0, 0) and ``max(|eI|, |eQ|)`` is at or above
the stall threshold (``LOOP_CONFIG``, default 32), the lane's sticky ``stalled`` bit is set. An override of lane
k cancels every update of lane k that comes from a block whose first sample was captured at or before the
override, so the loop never overwrites a coefficient with a result computed from data corrected with the old
one. An override of lane 0 moves the reference of every error, so by the same rule it cancels those updates of
all lanes 1 to 7. A cancelled update sets no stall bit. The step shift and the stall threshold are latched at
E2 of the block's last sample, and every lane of that update uses the latched values.

The default step shift is s = 9. Near the target, with c close to 1.0, the loop gain per block is about
``|r0| * |rk| / 2^(s+10)``, and the error shrinks while the gain stays below twice the cosine of the quadrant
error. That limit is 2 on the axes and 1.41 at 45 degrees. A lane at full scale (x = 511p with c = 1,024) gives
t = 1,022 and ``|r|`` = 1,022, so at s = 9 the gain can reach 1022^2 / 2^19 = 1.99 with no quadrant error. That is
just below the limit on the axes and above it at 45 degrees, so the linear argument alone does not make the loop
stable at full scale. What keeps it bounded is the saturation of y to int10. An update that overshoots drives y
into saturation, where ``|rk|`` cannot pass 1,022 and the error the loop sees shrinks instead of reversing. The
convergence study below shows that full-scale lanes converge at s = 9, while at s = 8 some stay saturated with
a gain far too large. The loop speed scales with the square of the lane amplitude, so weak lanes are slow, and
the host may lower s when it knows the level.

Beams and beats
~~~~~~~~~~~~~~~

Weights are complex int8, I in the low byte and Q in the high byte. A 64-bit weight word holds beams 0 to 3 of
one engine, beam b in bits [16b+15:16b]. With one engine, word n is set n (64 sets). With two engines, set n is
word 2n for beams 0 to 3 and word 2n+1 for beams 4 to 7 (32 sets). Beam b is

::

   sum over lanes:  pI = yI*wI - yQ*wQ,  pQ = yI*wQ + yQ*wI      19 bits each, 22 bits summed
   bI = sat16((sumI + 16) >>> 5),  bQ = sat16((sumQ + 16) >>> 5)

Eight lanes of (511, 511) with weights (127, 127) give (0, 32,449). Eight lanes of (-512, -512) with
(-128, -128) saturate to (0, 32,767). A beam occupies 32 bits, I in [15:0] and Q in [31:16]. With one engine a
sample gives two beats, beams (0, 1) with index 0 and beams (2, 3) with index 2. With two engines it gives four
beats (b, b+4) with index b = 0 to 3. The first beam of a beat is in ``bm_data[31:0]``.

Weight sets and the symbol timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A set switch is requested by writing ``SET_SWITCH`` and happens at the next symbol boundary. The symbol timer
counts accepted samples with a normal length (2,192), a long length (2,320) and a period of 56 symbols, of which
symbol 0 is the long one. These are the 120 kHz numerology at 245.76 Msps: 2,048 plus a cyclic prefix of 144, or
272 for the long symbol every half subframe. Once armed, the timer anchors on the first sample of the next pilot
window, which it takes as sample ``anchor offset`` of symbol ``anchor symbol index``, and then runs free. The
host computes the anchor values from its own frame timing, so boundaries stay on the symbol grid whatever the
window's position in its symbol.

At the boundary after a symbol's last sample the pending set becomes active, and the weight registers are
reloaded in the gap that follows. The last sample's beam 3 multiplies at E7, the memories are read at E5 and E6
(the first word is staged when there are two engines) and the registers are loaded at E7. The next sample comes
at least four cycles later and multiplies its beam 0 at E8 with the new set. The same sequence loads set 0
after a core reset, with reads at R5 and R6 and the load at R7. A set switch asked for while the timer is not
running stays pending.

The register side never writes a set that the core may read. It refuses weight writes to the active and pending
sets, and after either reset it refuses all weight writes until it has learned both sets again from an access to
``SET_SWITCH``. A word is written as two 32-bit halves, the low one staged and the high one committing.

Latency at the ports
--------------------

Edges are counted from E1, the ``clk_core`` edge that captures the sample at the input port, at the end of the
cycle in which ``sa_valid`` is high (cycle C). Edge En ends cycle C+n-1, and a register loaded at En drives the
output port during cycle C+n.

=============================== ===================================== ========== ========
Latency                         Definition at the ports               Design     Bound
=============================== ===================================== ========== ========
datapath                        cycle of the sample's last beat - C   13         14
loop                            first sample corrected with the new   16         21
                                coefficients - cycle of the block's
                                last pilot sample
=============================== ===================================== ========== ========

The edge table shows both. The loop's coefficients reach the lane columns at E17, the edge that also captures
the sample of cycle C+16, and that sample's correction stage 1 at E18 is the first to use them. The sample of
cycle C+15 was captured at E16 and is corrected at E17 with the old coefficients.

====== ====================== ==================================== ===========================================
Edge   Cycle that follows     Datapath (last beat)                 Loop (last pilot sample)
====== ====================== ==================================== ===========================================
E1     C+1                    sample captured                      pilot flag registered
E2     C+2                                                         block end known
E4     C+4                    beam 0 multiply stage 1              final correlations
E7     C+7                    beam 3 multiply stage 1              lane 2 in the estimator
E12    C+12                   beam 3 round and saturate            lane 7 in the estimator
E13    C+13                   last beat, ``bm_valid`` high         
E16    C+16                                                        coefficients committed
E17    C+17                                                        lane columns loaded, sample of C+16 captured
E18    C+18                                                        that sample's correction stage 1
====== ====================== ==================================== ===========================================

Pipeline
--------

Beam b of one engine follows beam 0 by b cycles, so each engine uses one tree for its four beams. With two
engines the second engine computes beams 4 to 7 in the same cycles as beams 0 to 3.

====== ============================================================ =================================================
Edge   Datapath                                                     Loop and control
====== ============================================================ =================================================
E1     input registers at the south edge, spacing check             sa_valid and sa_pilot registered
E2     correction stage 1, both products of each component summed   block count, block end, symbol end decided
E3     correction stage 2, add, round, saturate                     
E4     beam b multiply stage 1 at E4+b, weight from the register    pilot term added, final correlation
E5     beam b multiply stage 2 at E5+b                              correlations rounded into the estimator copy,
                                                                    snapshot taken, first memory read at a switch
E6     tree level 1 (lane pairs) at E6+b                            lane 1 enters the estimator (lane k at E5+k),
                                                                    second memory read with two engines
E7     tree level 2 (quads) at E7+b                                 weight registers loaded at a switch
E8     tree root at mid-strip at E8+b                               
E9     round and saturate to int16 at E9+b                          lane 1 result staged (lane k at E8+k)
E10    two engines: beat b at E10+b                                 
E11    one engine: beat (0, 1)                                      
E13    last beat (beam 3, or beams 3 and 7)                         
E15                                                                 lane 7 staged
E16                                                                 all seven coefficients committed
E17                                                                 coefficients loaded in the lane columns
E18                                                                 first correction stage 1 with the new values
====== ============================================================ =================================================

The datapath keeps one cycle of its bound and the loop five. The corrected sample stays in its register until
E7, when beam 3 takes it and the next sample's correction overwrites it, so the beams of one engine cannot take
more than four cycles. This is why a two-engine set is held in two registers and never read per sample. A block
has at least 8 pilot samples, so block ends are at least 32 cycles apart and the estimator has committed one
update well before the next block ends. Its own copy of the rounded correlations lets the correlators start the
next block at once.

Loop convergence
----------------

``model/convergence.py`` runs the reference model with lane 0 at amplitude 150 (212 LSB at the pilot peaks,
about -8 dBFS) and 20 degrees, lanes 1 to 7 at gains between 0.91 and 1.08 of it, Gaussian noise of 4 LSB per component, L = 256 and
windows of one block each. Each run puts lanes 1 to 7 at seven different phase offsets, so that every lane meets
every offset of the 15-degree grid. A lane has converged when its corrected gain stays within 2 degrees and 2% of
lane 0's from that block to the end of the run (160 blocks). The corrected gain is the coefficient times the mean
gain of the lane's int10 samples, taken before the saturation of y, because at full scale that saturation would
hide a coefficient that is too large. The full-scale case puts lane 0 at x = 511p, so ``|r0|`` is close to 1,022,
and lanes 1 to 7 at the same gains over the whole grid, clipped to int10, for 400 blocks. The figures below are
from that script.

====================================== ================== ==================== ==================
Case (s = 9)                           Lane cases         Converged            Blocks, worst
====================================== ================== ==================== ==================
grid 0 to 345 degrees, except 180      161                161                  58
180 degrees with noise                 7                  3 (4 stall, flagged) 90
179.5 and 180.5 degrees, lane 0 at 20   14                 14                   94
exactly 180 degrees, no noise          7                  0 (7 stall, flagged) stall after 27
full scale, grid 0 to 345 degrees      168                168                  265
====================================== ================== ==================== ==================

Convergence time grows toward opposition, from 10 blocks at 0 degrees to 58 at 165 degrees. No lane
away from opposition raised a stall flag, and the final errors were at most 0.4% and 0.2 degrees. After the
exact-opposition stall, an override to (-1024, 0) holds with no error. With ``--amplitude 340`` the same grid
converges within 8 blocks at s = 9, while s = 8 leaves 63 of the 161 cases unsettled. At amplitude 150, s = 8
would converge within 27 blocks.

At full scale no lane diverged or stalled. Lanes within 15 degrees of lane 0 or of a diagonal settle within 52
blocks. A lane within 15 degrees of 90, 180 or 270 degrees overshoots into saturation on its first update, by up
to 2.2 times the right gain at 90 degrees. The saturated correlation then shows the loop only a few LSB of error,
so the lane comes back slowly, in 100 to 265 blocks. Without noise the recovery is slower still, and 45 of the
168 lane cases were still settling after 400 blocks. At s = 8 the 14 lane cases at 105 and 255 degrees stopped
with both coefficient components saturated, about 35 degrees off and with 2.4 to 2.5 times the right gain,
which the loop cannot see.

Clocks and resets
-----------------

``clk_core`` (1.0 GHz) clocks the datapath, the loop, the core-side registers and the memory read ports.
``clk_reg`` (200 MHz, asynchronous) clocks the register port, the weight staging and the memory write ports.
The domains meet in three places only:

============================ ======================================================================================
Crossing                     Method
============================ ======================================================================================
register access              four-phase request and acknowledge, each through a two-flop synchronizer, with address,
                             write data and read data held stable by the sending side until the handshake completes
core reset seen by clk_reg   ``rst_core_n`` through a two-flop synchronizer on ``clk_reg``
weight memory                the macro itself, with the set rules guaranteeing that no word is written while the core
                             may read it
============================ ======================================================================================

Each reset passes through its own reset synchronizer (asynchronous assertion, two-stage release) and then
through two more flip-flops without asynchronous reset. Only their output resets the logic of the domain,
synchronously, so assertion reaches every flip-flop at one edge (A3, the third edge after the pin falls) rather
than at whatever moment the pin falls. The logic leaves reset after R4, the fourth edge that samples the pin
high, and works normally from R5. All other flip-flops use synchronous reset, because the ASAP7 scan flip-flops
have none. The core half of the handshake takes its reset from ``rst_reg_n``, through a reset synchronizer on
``clk_core``, and never from ``rst_core_n``. A core reset therefore cannot withdraw an acknowledge, and since
the core acts on a request only outside its own reset, each access completes exactly once across a core reset.

A weight write that meets a core reset is either refused or in the memory before the core reads set 0 at R5.
The register side writes the macro at the ``clk_reg`` edge right after the edge that accepts the committing
half, and ``sets_known`` falls within three ``clk_reg`` cycles (15 ns) of ``rst_core_n`` falling. The last
accepted write therefore reaches the memory within 20 ns of the fall. Both resets are held for at least 20 ns, and the core's
R5 comes more than four ``clk_core`` cycles after the pin rises, so the core's first read at R5 is more than
24 ns after the fall and more than 4 ns after that write.

A reset of one domain leaves the other running. The full behaviour at the ports is in the ports and registers
document.

Scan and clock gating
---------------------

Every flip-flop except those of the synchronizers is a scan flip-flop. The chains are stitched by location
after placement, 16 on ``clk_core`` and one on ``clk_reg``, with ``scan_in`` and ``scan_out`` in the RTL from
the start and ``scan_out`` tied to 0 until stitching. After stitching each ``scan_out`` is the AND of its
chain's last stage and ``test_mode``, placed beside that flip-flop and buffered at the port's pin, so it stays 0 in the functional mode. At about 7,400 flip-flops with two engines, a core chain
holds about 460 and shifts in 4.6 us at 100 MHz. In ``test_mode`` the reset synchronizers are bypassed, so the
reset pins control the logic directly, and ``scan_en`` opens every clock gate.

Clock gates (the kit's ICG behind the ``clock_gate`` wrapper) cut most of the idle toggling, and ``scan_en``
reaches every gate through its test enable. The enables of the configuration and coefficient gates also include
the domain's synchronous reset, so those registers take their reset values during a reset. The other gated
registers (partial products, corrected samples, correlators, multiply and add stages, weight registers,
estimator pipeline, adder tree and snapshot) have no reset value; the snapshot reads 0 after a reset through
its own reset flag.

==================================== =====================================================
Gated group                          Enabled when
==================================== =====================================================
correlator accumulators              a pilot sample of a block is in E4
estimator pipeline and staging       from E5 to E16 of a block end with the loop enabled
beam multiplier and tree stages      a valid sample within the last 13 cycles
snapshot, coefficient, config        their own write enables; coefficient and config also the reset
weight registers                     their load
==================================== =====================================================

Floorplan and clocking
----------------------

The block is a strip of about 4:1 between the DFE on the south and the fronthaul framer on the north. Lane k
takes the k-th eighth of the strip, directly under its ``sa_data`` pins. In each lane column the input registers
and correction sit at the south, then the correlator and the beam multipliers. The weight macro is placed at the
north end, flush with the north core edge and against one side of the column. Its signal pins are on M4 along
one long edge, which is vertical and on the west in R0 (as in the kit's fakeram7 macros). The macro is therefore
placed R0 on the east side of its column or MY on the west side, so that its pin edge faces the lane's logic
across a routing channel inside the column. The macros of lanes 3 and 4 are pushed to the outer sides of their
columns (MY for lane 3, R0 for lane 4), so the middle of the north edge stays free for the tree root,
``beam_out`` and the ``bm_*`` pins.

The plan has the adder tree follow the lanes. Level 1 sits between lanes 0 and 1, 2 and 3, 4 and 5, 6 and 7,
level 2 between lanes 1 and 2, and 5 and 6, and the root at the centre. Release 1.0 was built with a different
tree placement, described below under the adder tree as built. ``loop_estimator``, ``pilot_gen``,
``block_ctrl`` and ``core_regs`` sit just south of the root. ``reg_port`` and the bridge sit at the west end,
and the weight write bus runs east on M6 over the macros. About 500 signals cross the centre line (tree, the
correlations in, coefficients out, write bus, readback), a small share of the M2, M4 and M6 tracks, but they
converge on the root, so the centre is where congestion must be watched.

=========== ===================================================================================
Side        Pins
=========== ===================================================================================
south       ``sa_data`` lane 0 to lane 7 from west to east, each under its column, ``sa_valid``
            and ``sa_pilot`` at the centre
north       ``bm_data``, ``bm_index``, ``bm_valid`` at the centre
west        ``reg_*``, ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``scan_en``,
            ``test_mode``, ``scan_in``, ``scan_out``
east        none
=========== ===================================================================================

``clk_core`` enters on the west edge and runs as a trunk along the strip's centre line into a balanced tree.
The ``sa_*`` and ``bm_*`` port registers lie up to 290 um apart and must still be clocked within 30 ps of
their mean. ``clk_reg`` reaches the register side at the west end and the eight ``clk0`` pins along the north.

Signals route on M2 to M7, with M1 for cell pins only. The power grid has M1 and M2 rails, M5 and M6 straps at
a 5.4 um pitch, M7 straps 0.544 um wide at a 10.8 um pitch that carry M6 up to M8, and an M8 and M9 mesh
carrying the block's supply pins on M9. Each weight macro's M4 stripes join the M5 straps that cross it, with
no ring.

Adder tree as built
~~~~~~~~~~~~~~~~~~~

The flow gives the tree no region of its own. Its registers are placed by the timing-driven global placement
like every other cell, and in release 1.0 (run r13) the placer did not put the lane pairs beside their lanes.
All registers of the tree lie between x = 124.9 and 237.7 um, in lane columns 3 to 6. Only the lane-pair
registers spread over that range. The quads, the root and the rounding stage lie between x = 157.8 and
170.9 um, in lane column 4, and the output beat between x = 138.2 and 166.1 um. The lane pairs
of lanes 0 and 1 are therefore far from their products, and the longest path into a tree level runs 117.0 um,
from a product register in lane column 0 to a lane-pair register in column 3.

At this size the distance costs the tree little, because its paths are set by the adders' logic. The worst
path into each level at SS, from the adder-tree page of run r13:

============= ======================= ========== ========= ========= =========
Level         Registers, x (um)       Slack (ps) Path (ps) Wire (ps) Span (um)
============= ======================= ========== ========= ========= =========
lane pairs    124.9 to 237.7          308.0      593.4     19.4      116.1
quads         158.3 to 170.9          348.5      555.0     11.2      64.0
root          159.3 to 168.6          463.1      467.8     2.2       13.3
rounding      157.8 to 167.7          366.8      551.2     4.1       3.0
============= ======================= ========== ========= ========= =========

The lane pairs are the tightest level, and their longest crossing (lane column 0 to 3) still keeps 331.6 ps
with 15.5 ps of wire. The flow inserted no buffer for distance on the worst or the longest path of any level.
Over the 311 paths into the tree levels, wire delay grows by about 13.8 ps per 100 um of span. The block's
worst setup path (+34.3 ps in run r13) lies between ``block_ctrl`` and ``loop_estimator``, not in the tree.

We therefore left the tree where the placer put it. The placement beside the lanes that the plan describes is
left to a later base release. Release 1.1 does not change it, because its ECO keeps every release 1.0 cell in
its place.

Sizes and margins
-----------------

The cell estimate is counted by hand from the widths above. Flip-flops are counted as ASAP7 scan flops
(SDFHx1, 0.36 um2) and other cells at 0.07 um2 on average, with 15% added for buffering and hold repair.
The first synthesis replaces it.

=================== ========= ================ ================ ============ ============
Unit                Instances Cells each,      Cells each,      Flip-flops,  Flip-flops,
                              one engine       two engines      one engine   two engines
=================== ========= ================ ================ ============ ============
``lane_slice``      8         3,800            5,230            3,088        5,024
``beam_tree``       N_ENGINES 1,550            1,550            320          640
``beam_out``        1         300              200              100          68
``pilot_gen``       1         60               60               23           23
``block_ctrl``      1         500              500              90           90
``loop_estimator``  1         6,300            6,300            560          560
``core_regs``       1         1,900            1,900            720          720
``reg_port``        1         500              500              180          180
``reg_bridge``      1         150              150              100          100
wrappers            \         100              100              20           20
total with repair             47,200           61,700           5,200        7,430
=================== ========= ================ ================ ============ ============

``lane_slice`` holds four 10x12 correction multipliers (about 1,700 cells), the correlator (230 cells) and, per
engine, four 10x8 weight multipliers (about 1,100 cells) with 114 pipeline flip-flops and a 64-bit weight
register. With two engines each lane also stages the first word of a set (64 flip-flops).
``loop_estimator`` is dominated by its sixteen rounders with variable position (about 2,800 cells) and the
13x12 complex multiplier (about 2,100). ``core_regs`` holds the 384-bit snapshot and the coefficients.

===================================== ========================= =========================
Quantity                              N_ENGINES = 1             N_ENGINES = 2
===================================== ========================= =========================
standard-cell area                    4,820 um2                 6,480 um2
macros, 8 x about 250 um2 (estimate)  2,000 um2                 2,000 um2
core area at 46% utilization          14,800 um2                18,400 um2
core outline at 4:1                   about 244 x 61 um         about 272 x 68 um
lane column width                     30.5 um                   34 um
===================================== ========================= =========================

The first synthesis (ORFS at the slow corner, LVT) replaced the estimate. It gave 86,010 cells and
11,112 um2 of logic with two engines, and 65,123 cells and 8,208 um2 with one, so ``N_ENGINES`` is 1, which is
nearer the planned 52,000. The count is 1.4 times the estimate and the area 1.7 times, so the hand count
above undercounts the multipliers and adders. At 46% with the eight macros the core
is 293.8 x 75.6 um (3.9:1), each lane column 36.7 um wide, and the die 298.1 x 79.9 um. These are the
figures of run r04 in ``runs/``.

The macro footprint of 250 um2 (about 25 x 10 um) is an estimate, and so is every figure that rests on it. With
two engines the one-engine outline would start at 57%, so the outline is set from the first synthesis of the chosen
``N_ENGINES`` and frozen at RTL freeze.

At RTL freeze the synthesized netlist held 10,257 um2 of cells and macros. At 46% that asks for a core of
22,298 um2. At 4:1 the height is 74.7 um, which rounds to 35 steps of 2.16 um (8 rows, so that a macro flush
with the north edge has its M4 pins on tracks), giving 75.60 um. The width is then 295.0 um, which rounds to
8 lane columns of 85 sites of 0.432 um, giving 293.76 um. With a 2.16 um margin on every side the die is
298.08 x 79.92 um, or 23,823 um2, and this is the outline's limit. The floorplan stage writes these figures
as they stand, so a later change of the synthesized area no longer moves the die, and the floorplan check
in CI holds them.

Port budgets follow from the 1.0 ns period, the specification's 400 ps input delay and 450 ps output delay, a
setup uncertainty of 30 ps and a 5% derate on the paths:

======================================== =================== ==========================================
Path                                     Time left           Use
======================================== =================== ==========================================
``sa_*`` pin to input register           1000 - 400 - 30     input buffer and wire, about 80 ps
                                         = 570 ps            derated, plus setup, leaves about 450 ps
output register to ``bm_*`` pin          1000 - 450 - 30     clock insertion delay, clock-to-output
                                         = 520 ps            (about 70 ps) and wire (about 60 ps),
                                                             so insertion must stay under about 350 ps
``reg_*`` in and out (5 ns clock)        5000 - 2500 - 150   comfortable
                                         = 2,350 ps
======================================== =================== ==========================================

The output budget binds, so the ``bm_*`` registers sit at the north centre close to their pins and the clock
tree delivers them early in the tree rather than last.

Static IR drop is held to 3% of 0.63 V, 18.9 mV per rail. The logic draws about 10 mW at full rate (datapath
about 4.5 mW from 75 pF switched at an activity of 0.15, clock tree about 4 mW, leakage 1 to 2 mW). The
specification counts each SRAM as 2 mW, 16 mW in all, so the total is about 26 mW or 41 mA. Most of the SRAM
current is drawn along the north edge, where the M8 and M9 mesh must be densest. These power figures are
estimates and the sign-off analysis replaces them.

Units
-----

One module per file. An engine is a logical unit: its eight multipliers sit in the lane columns beside their
weight memories, and only partial sums travel along the strip.

==================== ============ ===================================================================================
Unit                 Instances    Contents
==================== ============ ===================================================================================
``koel_dbf``         1            top, port registers and the reset structure
``lane_slice``       8            input registers, correction multiplier, coefficient register, correlator, weight
                                  memory wrapper, weight register, one beam multiplier per engine
``beam_tree``        N_ENGINES    three registered levels of complex adders, round and saturate to int16
``beam_out``         1            beat assembly and output registers
``pilot_gen``        1            PRBS-23 with seed load, two bits a pilot sample, QPSK map
``block_ctrl``       1            sample spacing, pilot windows and blocks, symbol timer, set switch and weight load,
                                  discarded-block and dropped-sample counts
``loop_estimator``   1            rounded copy of the correlations, shared complex multiplier, quadrant turn, step
                                  shift, stall check, staging and commit
``core_regs``        1            core-side registers, coefficient overrides, snapshot and readback
``reg_port``         1            register handshake, decode, weight staging, memory write port, set protection
``reg_bridge``       1            four-phase handshake between the domains
``weight_ram``       8            wrapper of ``sram_1w1r_64x64``
``sync_2ff``         \            two-flop synchronizer
``reset_sync``       3            reset synchronizer followed by two plain flip-flops
``clock_gate``       \            wrapper of the ICG cell
==================== ============ ===================================================================================

Release 1.1: lane enable
------------------------

Release 1.1 lets the host take single lanes out of the beams, for instance while a subarray is out of
service. It adds one core-side register, ``LANE_ENABLE`` at 0x105. The host writes a pending mask, and the
datapath and the loop use an active mask, which takes the pending one at a symbol boundary together with a set
switch, or at the next sample while the symbol timer is not running. The register's fields and every timing
rule are in the ports and registers document (lane enable). The rest of this specification holds for release
1.1 as written.

Release 1.1 is made as a functional ECO on release 1.0's routed database. Release 1.0's RTL and scripts stay
as they are. The changes to the RTL, the model and the testbench are a patch, kept in ``eco/`` and applied to
a copy, and the ECO itself is a script that edits the database and is signed off with a configuration of its
own.

Function
~~~~~~~~

Every accepted sample carries one lane mask m, the active mask as it stood before the sample's E2. Beam b of
that sample is

::

   sum over lanes k with m[k] = 1:  pI = yI*wI - yQ*wQ,  pQ = yI*wQ + yQ*wI
   bI = sat16((sumI + 16) >>> 5),  bQ = sat16((sumQ + 16) >>> 5)

A disabled lane's term is zero in all four beams, exactly as if its weights were zero. The other terms, the
rounding and the saturation are those of release 1.0. For example, eight lanes of (511, 511) with weights
(127, 127) give (0, 32,449), and with lane 3 disabled they give (0, 28,392). The mask never changes within a
sample. The datapath latency (13 cycles), the loop latency (16 cycles) and the four cycles a beam set are
unchanged.

The mask is taken at E2 of a symbol's last sample, the edge at which a pending set switch takes effect,
because the host will usually change the lanes and the weights together. A beam set computed for seven lanes
is wrong for eight, and the other way round, so both must start with the same sample. With the timer running, a symbol's last sample still uses the
old mask and the old set, and the next accepted sample is the first with both new ones. With the timer stopped
or armed there is no boundary to wait for, and the mask is taken at the next sample. A set switch still waits
for the timer in that case, so a host that wants a lane change and a set switch to start together must have
the timer running.

A disabled lane is only removed from the beams. Its correction and its correlator keep running, so its
snapshot still shows its subarray, and its coefficient can still be overridden.

Loop
~~~~

The loop latches the active mask at E2 of a block's last sample, together with the step shift and the stall
threshold. At the commit, lane k (1 to 7) is updated, and may set its stall bit, only if its own latched bit
and lane 0's latched bit are both 1.

A lane that is enabled again falls under the override rule. The active mask changing bit k from 0 to 1 counts
as an override of lane k at that edge, and the same change of bit 0 as an override of every lane. The updates
from blocks whose first sample came at or before that edge are then cancelled, because their correlations
include samples from the time the lane was off. Such a rise writes no coefficient and sets no stall bit.

Here is what the rule prevents. Take every lane converged at full scale (c = 1,024, r = 1,022, L = 256) and
subarray 0 delivering zeros while lane 0 is off. If lane 0 is enabled after 200 of a block's 256 pilot samples,
that block gives r0 = 224. Every lane 1 to 7 would then be updated against it with e = -798 and, at s = 9,
d = -1,593, and its coefficient would fall to -569. A lane k that came back the same way with rk = 0 would see
a zero update at a large error and set a false stall bit. With the rule, the rise cancels the updates of that
block, and the first block that starts after the rise updates normally.

Lane 0 as the reference
~~~~~~~~~~~~~~~~~~~~~~~

The requirements fix lane 0 as the loop's reference. While lane 0's bit is 0 the reference is gone and no lane
is updated. The host must therefore bring lane 0 back, or hold lanes 1 to 7 itself by override, while
subarray 0 is out. The correlators keep running in that time, so the snapshots still give the host what it
needs for its overrides.

We considered a selectable reference lane and rejected it. It changes the estimator's pipeline and gives a
loop latency of 17 cycles, which is work for a derivative and not for an ECO.

Hardware
~~~~~~~~

Release 1.1 adds 48 flip-flops:

=================== =========== ==============================================================
Unit                Flip-flops  Contents
=================== =========== ==============================================================
``core_regs``       8           pending mask
``block_ctrl``      24          active mask, the loop's latched mask, one-cycle rise strobe
``lane_slice``      2 a lane    the lane's bit at E2 and its copy at E3
=================== =========== ==============================================================

Each lane column takes its bit of the active mask at E2 into a flip-flop clocked with its correction stage 1.
At E3 the bit is copied, together with the corrected sample, into a second flip-flop clocked with the
corrected-sample register, which holds it until beam 3's multiply stage 1 at E7. That bit gates the four weight
selects of the lane's multiply stage 1, so a disabled lane multiplies every beam by a zero weight.

The bit has to travel with its sample because samples can come every four cycles. The next sample's E2 is then
this sample's E6, when beams 2 and 3 have still to be multiplied, and a single mask register per lane loaded at
every E2 would split the sample's beams between two masks (see the design review, release 1.1).

In the loop, the rise strobe, high in the cycle after a rise, joins the estimator's override strobe
(``override_strobe``), and a rise at the commit edge itself joins the override written at that edge
(``override_now``). The latched mask gates the estimator's commit and stall outputs (``commit_load`` and
``stall_event``). The read data of the core register block gets one AND-OR term for 0x105, an address that
read 0 in release 1.0.

The ECO's layout plan
~~~~~~~~~~~~~~~~~~~~~

The start is release 1.0's routed database (run r13). Every release 1.0 cell stays in its place, and the die,
the pins and the power grid are unchanged. The patch is made on the netlist, and its gates go on nets that
already exist:

- an AND gate on each weight select of each lane's multiply stage 1, driven by the lane's held mask bit,
- the AND-OR term for 0x105 on the read data, ahead of the register that holds it for the bridge,
- the latched mask into the estimator's commit and stall logic, and the rise terms into its override terms,
- the 48 flip-flops of the table above.

We cut existing nets rather than copy the fan-in cones that a resynthesis would change, because copying cones
turns a small patch into a re-implementation. The register that holds the read data has the whole read mux in
its fan-in, about a thousand cells in the congested centre, and gating the products instead of the weight
selects would replace the product adders of all eight lanes.

Each inserted gate is judged against the release 1.0 slack of the net it cuts, before the patch is placed. The
patched netlist is proved equivalent to the synthesized netlist of the new RTL. New cells are placed in free
space beside their loads with every start cell locked. The new flip-flops are scan flip-flops, stitched into the
nearest chain of their clock and connected to a nearby leaf of their clock tree. The patch is routed on M2 to
M7 to zero router violations. Setup must stay non-negative at SS, and hold must keep the flow's 10 ps margin at
FF.

Sign-off uses a configuration of its own. It includes the same locked limits, and its ``[frozen]`` table holds
the pins, the pin order, the outline and the placement of every start cell against release 1.0's database. Its
goals on cells added and nets rerouted (``cells_added`` and ``nets_rerouted``) are set from the patch plan
before the run, and its equivalence check compares the final netlist with the new RTL's synthesized netlist.

The ECO's run measures the figures below.

=============================== ======================================= ================================
Figure                          Plan                                    Release 1.1
=============================== ======================================= ================================
flip-flops added                48                                      see the release 1.1 run record
cells added                     at most the goal from the patch plan    see the release 1.1 run record
nets rerouted                   at most the goal from the patch plan    see the release 1.1 run record
start cells moved or removed    none                                    see the release 1.1 run record
equivalence with the new RTL    proved                                  see the release 1.1 run record
router violations, M2 to M7     0                                       see the release 1.1 run record
setup at SS                     0 or more (release 1.0: +34.3 ps)       see the release 1.1 run record
hold at FF                      the flow's 10 ps margin                 see the release 1.1 run record
                                (release 1.0: +10.6 ps)
die, pins and power grid        unchanged                               see the release 1.1 run record
scan chains on ``clk_core``     16, new flip-flops in the nearest one   see the release 1.1 run record
latencies, cycles a beam set    13, 16 and 4                            see the release 1.1 run record
=============================== ======================================= ================================

Known weaknesses
----------------

A lane at or near opposition to lane 0 can decay toward zero instead of turning, because q keeps pointing
along the real axis while the coefficient shrinks. The update finally rounds to zero, with the coefficient at a
few LSB, and the lane stops. Its error stays large, so the stall flag is raised, and the host recovers the lane
by overriding its coefficient (for example with its negative). With noise of 4 LSB at amplitude 150, four of
seven lanes at exactly 180 degrees stopped this way. At 0.5 degrees from opposition, with six noise seeds and
160 blocks (``run_loop`` in ``model/convergence.py``), 9 of 42 lane cases at 179.5 degrees and 3 of 42 at 180.5
stopped this way with lane 0 at 0 degrees, and none with lane 0 at 10, 20 or 45 degrees. At large amplitudes
the first update overshoots zero and the lane converges.

The loop is not normalized, so its speed scales with the square of the lane amplitude. The default step is set
for stability at full scale, and a lane at a quarter of the study's amplitude takes about sixteen times as many
blocks. At full scale a lane near 90, 180 or 270 degrees from lane 0 overshoots into saturation on its first
update and takes up to 265 blocks to come back.
