Koel-DBF ports and registers
============================

This page says what is seen at the ports of ``koel_dbf`` and through its registers, precisely enough to
verify against. The arithmetic behind the samples is in the Koel-DBF specification (the function
section), and the reference model implements both.

Ports
-----

=================== ===== ====== ========== =====================================================================
Port                Dir   Width  Clock      Use
=================== ===== ====== ========== =====================================================================
``clk_core``        in    1                 1.0 GHz
``clk_reg``         in    1                 200 MHz, asynchronous to ``clk_core``
``rst_core_n``      in    1                 core reset, active low, at least 20 ns
``rst_reg_n``       in    1                 register-side reset, active low, at least 20 ns
``scan_en``         in    1                 0 in functional mode
``test_mode``       in    1                 0 in functional mode
``scan_in``         in    17                chains 0 to 15 on ``clk_core``, chain 16 on ``clk_reg``
``scan_out``        out   17                0 while ``test_mode`` is 0, the chains' last stages in test mode
``sa_data``         in    160    clk_core   lane k in [20k+19:20k], I in the low 10 bits, Q in the high 10, two's complement
``sa_valid``        in    1      clk_core   sample strobe, one cycle a sample
``sa_pilot``        in    1      clk_core   pilot-window flag, read only with ``sa_valid``
``bm_data``         out   64     clk_core   two complex int16 beam samples, first beam in [31:0], I in the low half of each
``bm_index``        out   3      clk_core   beam index of the first beam in the beat
``bm_valid``        out   1      clk_core   beat strobe
``reg_req``         in    1      clk_reg    request, held until acknowledged
``reg_we``          in    1      clk_reg    1 for a write
``reg_addr``        in    12     clk_reg    word address
``reg_wdata``       in    32     clk_reg    write data
``reg_rdata``       out   32     clk_reg    read data, valid with ``reg_ack``
``reg_ack``         out   1      clk_reg    one-cycle acknowledge
=================== ===== ====== ========== =====================================================================

Every input is sampled on the rising edge of its clock and every output changes only after a rising edge.
``N_ENGINES`` (1 or 2) sets the number of beams, four for each engine.

Cycles and edges
----------------

In what follows, the cycle of a sample is the ``clk_core`` cycle in which ``sa_valid`` is high, and E1 is
the rising edge at the end of that cycle, which captures the sample. En is the (n-1)-th edge after E1.
A register write "at edge W" is the ``clk_core`` edge at which the core register takes the new value.
Core logic that decides at edge X sees every register value written at an edge before X. A sample is
accepted or dropped at E1. Every other decision about it is made at E2 from the flags captured at E1,
which covers the pilot window and block, the symbol timer, the set switch, the loop update, the snapshot and,
in release 1.1, the lane mask.
These decisions therefore see every register value written at E1 or earlier, and every register field that a
sample changes, the dropped-sample count included, takes its new value at E2.

Samples and beats
-----------------

A sample is accepted when ``sa_valid`` is high, the core is out of reset, and at least four cycles have
passed since the previous accepted sample (its E1 at least four edges after the previous one). A sample
that comes sooner is dropped. It has no effect at all except that it increments the dropped-sample count
in ``CORE_STATUS``, so its ``sa_pilot`` opens and closes nothing and the symbol timer does not count it.
The first sample after a core reset is always accepted.

Every accepted sample produces its beats at fixed distances from its own cycle C. The datapath latency
at the ports, from the sample's cycle to the cycle of its last beat, is 13 cycles.

=========== ======== ===================== ====================== ==============
N_ENGINES   Cycle    ``bm_data[31:0]``     ``bm_data[63:32]``     ``bm_index``
=========== ======== ===================== ====================== ==============
1           C+11     beam 0                beam 1                 0
1           C+13     beam 2                beam 3                 2
2           C+10     beam 0                beam 4                 0
2           C+11     beam 1                beam 5                 1
2           C+12     beam 2                beam 6                 2
2           C+13     beam 3                beam 7                 3
=========== ======== ===================== ====================== ==============

Each beam occupies 32 bits with I in the low 16 and Q in the high 16, both two's complement.
``bm_valid`` is high in exactly these cycles. In every other cycle ``bm_data`` and ``bm_index`` hold the
last beat, and after a core reset both are 0 until the first beat.

Register port
-------------

The host drives ``reg_req`` high together with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all
four stable until ``reg_ack`` has been high for one cycle. ``reg_ack`` is high for exactly one cycle per
request. For a read, ``reg_rdata`` carries the data in that cycle. ``reg_rdata`` is 0 in every other cycle
and in the acknowledge of a write. The host may start the next request in the cycle after the acknowledge.
``reg_req`` in the acknowledge cycle itself still belongs to the finished request.

Register-side addresses (``ID``, ``REG_STATUS``, ``LEARNED_SETS``, the weight window and every unmapped
address outside 0x100 to 0x1FF) are acknowledged within 3 ``clk_reg`` cycles of the request. Core-side
addresses (0x100 to 0x1FF) cross to the core and back and are acknowledged within 16 ``clk_reg`` cycles while
the core is out of reset. Both bounds count from the first cycle in which ``reg_req`` is high to the cycle in
which ``reg_ack`` is high. While the core is in reset they wait, unacknowledged, until it leaves reset.

Register map
------------

All fields not listed read as 0 and ignore writes. Access types: RO read only, RW read and write, W1C
write 1 to clear, WO write only (reads 0), W1S write 1 to set. An unmapped address reads 0, ignores the
write and is acknowledged like its side's registers.

Register side
~~~~~~~~~~~~~

These registers and the weight window are answered by the register side alone, so they respond while the
core is in reset.

============ ================ ========= ====== ============== ==============================================
Address      Register         Bits      Access Reset          Field
============ ================ ========= ====== ============== ==============================================
0x000        ``ID``           [31:16]   RO     0x4B44         block identifier
\                             [3:0]     RO     N_ENGINES      number of beam engines
0x001        ``REG_STATUS``   [0]       RO     0              ``sets_known``: active and pending set learned
\                             [1]       W1C    0              ``refused_unknown``: weight write refused, sets not known
\                             [2]       W1C    0              ``refused_active``: weight write to the active set refused
\                             [3]       W1C    0              ``refused_pending``: weight write to the pending set refused
0x002        ``LEARNED_SETS`` [5:0]     RO     0              active set as last learned
\                             [13:8]    RO     0              pending set as last learned, the last one written
\                             [16]      RO     0              pending set valid as last learned
0x800-0xBFF  weight window    [31:0]    WO                    one half of a weight word, address below
============ ================ ========= ====== ============== ==============================================

Core side
~~~~~~~~~

============ ===================== ========= ====== ============== =========================================
Address      Register              Bits      Access Reset          Field
============ ===================== ========= ====== ============== =========================================
0x100        ``CONTROL``           [0]       RW     0              ``loop_enable``
\                                  [1]       RW     0              ``timer_enable``: a change from 0 to 1 arms the timer, 0 stops it
\                                  [2]       W1S    0              ``snapshot_request``: reads 1 until the serving block ends
0x101        ``CORE_STATUS``       [0]       RO     0              ``timer_running``: anchored and enabled
\                                  [1]       RO     0              ``snapshot_ready``
\                                  [15:8]    W1C    0              ``stalled``: bit 8+k for lane k, bit 8 always 0
\                                  [23:16]   W1C    0              discarded-block count, saturates at 255
\                                  [31:24]   W1C    0              dropped-sample count, saturates at 255
0x102        ``BLOCK_LENGTH``      [12:0]    RW     256            pilot block length L, clamped to 8..4,096
0x103        ``PILOT_SEED``        [22:0]    RW     0x7FFFFF       PRBS-23 seed
0x104        ``LOOP_CONFIG``       [3:0]     RW     1              step field, step shift s = 8 + field
\                                  [27:16]   RW     32             stall threshold (unsigned)
0x105        ``LANE_ENABLE``       [7:0]     RW     0xFF           pending lane mask (release 1.1)
\                                  [15:8]    RO     0xFF           active lane mask (release 1.1)
0x108        ``SYMBOL_LENGTH``     [11:0]    RW     2192           normal symbol length in samples
\                                  [27:16]   RW     2320           long symbol length in samples
0x109        ``SYMBOL_PERIOD``     [5:0]     RW     56             symbols in a period, symbol 0 is the long one
0x10A        ``SYMBOL_ANCHOR``     [11:0]    RW     0              anchor offset (sample position in the symbol)
\                                  [21:16]   RW     0              anchor symbol index
0x10B        ``TIMER_POSITION``    [11:0]    RO     0              position of the last counted sample in its symbol
\                                  [21:16]   RO     0              its symbol index
0x10C        ``SET_SWITCH``        [5:0]     RO     0              active set
\                                  [13:8]    RW     0              pending set, the last one written; a write requests a switch
\                                  [16]      RO     0              pending set valid, cleared by the switch
0x110+k      ``COEFF`` lane k      [15:0]    RW     1024           cI, written from [11:0], read sign-extended
\                                  [31:16]   RW     0              cQ, written from [27:16], read sign-extended
0x120+2k     ``SNAP_I`` lane k     [31:0]    RO     0              snapshot I, 24 bits sign-extended
0x121+2k     ``SNAP_Q`` lane k     [31:0]    RO     0              snapshot Q, 24 bits sign-extended
============ ===================== ========= ====== ============== =========================================

A write to ``BLOCK_LENGTH`` takes all 32 bits as an unsigned value v and stores min(max(v, 8), 4096), so
0 reads back as 8 and 0x10000 as 4,096. The count fields of ``CORE_STATUS`` clear when a write has any 1 in the field. A count or stall bit that is
set by the core in the same edge as the clear keeps the new event (a count then reads 1). With
``N_ENGINES`` = 2 there are 32 sets and bit 5 of every set field is 0 and ignores writes. With
``N_ENGINES`` = 1 there are 64 sets.

Weight memory
-------------

A 64-bit weight word holds four complex int8 weights, beam b in bits [16b+15:16b] with I in the low byte.
With one engine, word n is set n and holds beams 0 to 3. With two engines, set n is two words, 2n for beams 0
to 3 and 2n+1 for beams 4 to 7. The weight window address is ``0x800 + lane*128 + word*2 + half``:

===================== ================================================================
``reg_addr`` bits     Meaning
===================== ================================================================
[11:10]               2'b10
[9:7]                 lane 0 to 7
[6:1]                 word 0 to 63
[0]                   0: low half [31:0] (beams 0 and 1), 1: high half [63:32]
===================== ================================================================

A write to a low half only stores the data in one staging register, shared by all lanes and words, and is
never refused. A write to a high half writes ``{reg_wdata, staging}`` into that lane's memory at that word,
unless it is refused. For example, beam 2 of lane 3 in set 5 with one engine is written by a low half to
0x98A, then a high half to 0x98B whose bits [15:0] are the weight. The staging register is 0 after a
register-side reset and keeps its value after a commit.

The register side never writes a set that the core may read. A committing write is refused, acknowledged and
recorded in the first matching sticky bit of ``REG_STATUS``:

1. ``refused_unknown`` when ``sets_known`` is 0,
2. ``refused_active`` when the word belongs to the learned active set,
3. ``refused_pending`` when the word belongs to the learned pending set and that set is valid.

``sets_known`` is cleared by a register-side reset and, within three ``clk_reg`` cycles of ``rst_core_n``
falling, by a core reset. It is set by every completed access to ``SET_SWITCH``, read or write, and the
register side then copies the core's active set, pending set and pending flag, as they stand just after the
access, into ``LEARNED_SETS``. The register side sees the core reset through a two-stage synchronizer of
``rst_core_n``, which shows the reset from the second or third ``clk_reg`` edge after the pin falls until the
second or third edge after it rises. An access to ``SET_SWITCH`` teaches nothing if the synchronized copy shows
the reset at any ``clk_reg`` edge from the edge at which the register side passes the access to the core to its
acknowledge. An access that follows another core-side access back to back is passed on only once that
handshake has returned to idle. So an access requested during a core reset or in the first ``clk_reg`` cycle
after ``rst_core_n`` rises teaches nothing when the port was idle before it, and may teach when it follows a
core-side access back to back; whatever it teaches is the core's state after the reset. One requested four or
more cycles after the rise teaches. The core can only turn the pending set into the active one, and the register side refuses
both, so its knowledge stays safe between accesses. After a switch the old active set stays refused until
the host accesses ``SET_SWITCH`` again.

The memories have no reset. Beams from a set that was never written are undefined.

Block and loop
--------------

A pilot window is a run of accepted samples with ``sa_pilot`` = 1. A block starts at the first sample of a
window, and again at the sample after a full block in the same window. It ends at the sample that completes
L pilot samples, L being ``BLOCK_LENGTH`` as sampled at E2 of the block's first sample, so a length write during
a block takes effect from the next block start. When a window closes (an accepted sample with ``sa_pilot`` = 0)
before its block is full, the block is discarded and the discarded-block count increments. A window that is
shorter than L therefore gives no block, and a window longer than L gives as many blocks as it holds in full.

At the end of a block, and only if ``loop_enable`` was set at its last sample, every lane 1 to 7 is updated.
The step shift and the stall threshold are latched at E2 of the block's last sample, and every lane of that
update uses the latched values. The new coefficients are used from the sample whose cycle is 16 cycles after
the cycle of the block's last sample, which is the loop latency at the ports. A lane whose update is zero while
its error is at or above the stall threshold sets its ``stalled`` bit. Lane 0 changes only by override.

An override of lane k at edge W cancels every update of lane k that would commit at or after W and comes from a
block whose first sample was captured at or before W. An override of lane 0 cancels the updates of every lane 1
to 7 by the same rule. An update cancelled by an override sets no stall bit.

The default step shift is s = 9 (field 1). With block length 256, lanes at amplitude 150 and lane 0 at 20
degrees, it converges to within 2 degrees and 2% of lane 0 in at most 58 blocks from every phase offset on a
15-degree grid except 180 degrees, and in at most 94 blocks at 0.5 degrees from opposition
(``model/convergence.py``). With lane 0 at full scale it converges from every grid offset in at most 265
blocks. A lane at or near opposition (seen at 0.5 degrees with lane 0 on an axis) may stop near zero instead,
and it then raises its ``stalled`` bit.

``snapshot_request`` asks for the full 24-bit correlations of all eight lanes at a block end. The block end
decided at E2 of a block's last sample serves a request written at any edge before that E2. It clears
``snapshot_request`` at E2, and the snapshot and ``snapshot_ready`` are set at E5, when the correlations are
final. Both then hold until the next request, which clears ``snapshot_ready`` but not the data.

A request written at E2 through E5 of the serving block's last sample is left for the next block end. A request
written at E2 itself keeps ``snapshot_request`` at 1, because the write wins over the clear. The data is still
written at E5, but ``snapshot_ready`` stays 0 until the next block end serves the new request.

Symbol timer and set switch
---------------------------

The symbol timer counts accepted samples. When ``timer_enable`` changes from 0 to 1 the timer is armed, and
it anchors on the first sample of the next pilot window. That sample takes position ``anchor offset`` in
symbol ``anchor symbol index``, and ``timer_running`` is set. From then on each accepted sample advances the
position by one. A sample whose position plus one is at or past its symbol's length is the last of its symbol.
The symbol that follows has index plus 1, or index 0 when index plus one is at or past the period. Symbol 0 has
the long length and every other symbol the normal length. A length of 0 or 1 therefore makes every sample the
last of a symbol, and a length written below the current position ends the symbol at the next sample. In the
same way an anchor offset at or past the length makes the anchor sample the last of its symbol, and an anchor
index at or past the period is followed by symbol 0. An anchor sample that is the last of its symbol ends it
like any other, so a pending set switches at its E2. Writing 0 to ``timer_enable`` stops the
timer and clears ``timer_running``, and a later change to 1 arms it again.

A write to the pending field makes that set pending, and a second write replaces it. The switch happens at
the boundary after the last sample of a symbol, if the set was pending at that sample's E2. Then, at that
edge, ``SET_SWITCH`` shows the new active set with [16] cleared, and [13:8] keeps the set last written. The weight registers are reloaded in the
gap that follows: the memories are read at E5 and E6 of the last sample, and the weight registers are loaded at
E7, after the last sample's beam 3 has used the old set. The next accepted sample, four cycles later or more,
uses the new set for every beam. If the timer is not running, a pending set stays pending.

After a core reset, the active set is 0, no set is pending, every coefficient is (1024, 0) and the loop is
disabled. The weight registers are loaded from set 0 once, with reads at R5 and R6 and the load at R7 (see
below), so a sample accepted at R5 already uses set 0.

Lane enable
-----------

``LANE_ENABLE`` is new in release 1.1. In release 1.0 the address 0x105 is unmapped and reads 0, while
release 1.1 reads 0x0000FFFF after a core reset. Bit k of each mask enables lane k. The host writes the
pending mask, and the datapath and the loop use the active mask, which takes the pending one at the edges given below. A
write changes only the pending mask, and bits [31:8] of the written data are ignored.

The rules, which the model and the bench follow exactly:

1. A write sets the pending mask at its edge W, like every core register.
2. At E2 of every accepted sample S, the active mask takes the pending mask as it stood before that edge if
   either of these holds:

   - the symbol timer was not running before that edge. With the timer stopped or armed, the first sample
     whose E2 follows a write therefore takes it. The anchor sample takes it too, because the timer starts
     running only at the anchor sample's E2.
   - S is the last sample of its symbol. This is the edge at which a pending set switch takes effect,
     and the mask is taken there whether or not a set is pending.

   Otherwise the active mask is unchanged. A write at exactly S's E2 is taken at the next take.
3. A sample uses the active mask as it stood before its own E2, for every one of its beams, so a mask change
   never splits a sample. A symbol's last sample still uses the old mask, and the next accepted sample is the
   first with the new one. That is the same sample that is first to use a newly switched set, so a lane change
   and a set computed for it start together. A disabled lane's term in every beam is zero, exactly as if all
   its weights were zero. The other terms, the rounding and the saturation are unchanged, and so are the
   latencies (13 and 16 cycles) and the four cycles a beam set.
4. The loop latches the active mask at E2 of a block's last sample, as it stood before that edge, together with
   the step shift and the stall threshold. At the commit, lane k (1 to 7) is updated, and may set its
   ``stalled`` bit, only if latched bit k and latched bit 0 are both 1. While lane 0's bit is 0 no lane is
   updated (the specification's release 1.1 section gives the host's procedure for that case).
5. A change of bit k of the active mask from 0 to 1 at edge X counts as an override of lane k at X, and the
   same change of bit 0 as an override of every lane, under the override rule of the block and loop section. The
   updates of that lane from blocks whose first sample was captured at or before X are cancelled, a commit at
   X included, and they set no stall bit. No coefficient changes.
6. A disabled lane's correction and correlator keep running, so its snapshot still shows its subarray, and its
   coefficient can still be overridden.
7. A core reset sets the pending mask, the active mask and the loop's latched mask to 0xFF. A register-side
   reset leaves all three alone.

For example, the host disables lane 3 and requests set 5, computed for seven lanes, in the same normal symbol
of 2,192 samples, with the timer running. The mask write lands at sample 1,000, and ``LANE_ENABLE`` reads
0x0000FFF7 from then on. Every sample up to 2,191 still uses all eight lanes and the old set. At E2 of sample
2,191, the symbol's last, the active mask becomes 0xF7 and set 5 becomes active. The first sample of the next
symbol is the first without lane 3 and with set 5, and ``LANE_ENABLE`` reads 0x0000F7F7 from that edge.

With the timer stopped and samples four cycles apart, take sample n captured at E1 and a write at its E4. Sample
n+1 is captured at n's E5, and its E2, which is n's E6, takes the new mask. Sample n+1 still uses the old mask,
and n+2 is the first with the new one. A write at exactly n's E6 is taken one sample later, and n+3 is then the
first with it.

When lane requests meet
~~~~~~~~~~~~~~~~~~~~~~~

As for the other core registers, the host cannot place a write at a chosen edge, so a test should expect
either side of each boundary.

======================================================== =====================================================================
Requests                                                 Outcome
======================================================== =====================================================================
mask write and a symbol's last sample, timer running     taken at this boundary if written before the last sample's E2, otherwise at the next symbol's last sample, a whole symbol later
mask write, timer stopped or armed                       taken at E2 of the first accepted sample whose E2 comes after the write. That sample uses the old mask and the next accepted sample the new one
mask write at a sample's E2, timer not running           taken at the next accepted sample's E2
two mask writes before a take                            the later one is taken and the earlier one is never used
mask write and a set switch in one symbol                both take effect with the first sample of the next symbol
mask write and a set switch, timer not running           the mask is taken at the next sample. The set stays pending until the timer runs
mask write and the anchor sample                         taken by the anchor sample if written before its E2, and used from the sample after it. A write at the anchor sample's E2 is taken at the first symbol end after the anchor sample, because the timer runs from that edge
``timer_enable`` written 0 at W                          every accepted sample whose E2 comes after W takes the pending mask
symbol length 0 or 1                                     every sample is the last of its symbol, so every sample takes the pending mask
mask change and the beams of one sample                  never split. Every beam uses the mask as it stood before the sample's E2
dropped sample                                           takes nothing and uses nothing
lane k off at a block's last sample                      latched bit k is 0, so lane k is not updated and sets no stall bit. The other lanes update normally
lane 0 off at a block's last sample                      no lane is updated and no stall bit is set
lane k (1 to 7) back, bit k from 0 to 1 at edge X        an override of lane k at X. Every update of lane k from a block whose first sample was captured at or before X is cancelled, one committing at X included, and sets no stall bit. The coefficient is unchanged
lane 0 back at edge X                                    the same for every lane 1 to 7
lane back at E2 of a block's first sample                that block's updates of the lane are cancelled, because its first sample was captured at E1, before the rise
mask change between a block's last sample and its commit the latched mask decides. A rise in that time, the commit edge included, cancels the update as above
lane back and a coefficient override in one edge         both cancel by the same rule, and the override's value is written
override of a disabled lane                              written and used by the lane's correction and correlator. The lane stays out of the beams
snapshot of a disabled lane                              shows its subarray, because the correlator keeps running
read of ``LANE_ENABLE`` and a take                       the active field shows the mask before or after the take, order free
core reset                                               all three masks return to 0xFF. The timer is disarmed by the reset, so until it runs again a write is taken at the next accepted sample
register-side reset                                      the masks are unchanged
======================================================== =====================================================================

Resets
------

Each reset asserts asynchronously at its synchronizer and then passes two plain flip-flops, so the logic of
its domain is reset at the third rising edge of its clock after the reset pin falls (A3) and leaves reset at
the fourth edge that samples the pin high (R4). R5 is the first edge at which the logic works normally. Until
A3 everything behaves as if no reset had come.

========================= ===================================================================================
Event                     Outcome
========================= ===================================================================================
core reset, samples       Samples captured from A3 to R4 are ignored and not counted. A sample captured at R5 is accepted.
core reset, beats         Beats due after A3 are lost. ``bm_valid``, ``bm_data`` and ``bm_index`` are 0 from A3 until the first new beat.
core reset, core state    Every core-side register returns to its reset value, blocks and windows in progress are forgotten without a count, and the symbol timer is disarmed.
core reset, register port Register-side addresses are served throughout. A core-side access waits, and it completes exactly once, either before the reset (its effect is then reset) or from R5 on the new state. It is never acknowledged twice or lost.
core reset, weights       ``sets_known`` falls, so every weight write is refused until ``SET_SWITCH`` is accessed after the reset.
register reset, port      ``reg_ack`` stays low and ``reg_rdata`` is 0 from A3 to R4. A request in flight is abandoned. If ``reg_req`` is still high, the request is served again from R5 as a new request, so a core-side write that had already crossed before the reset takes effect a second time. A core-side write in flight when ``rst_reg_n`` falls takes effect once or not at all, so a host that must know reads the register back after the reset.
register reset, state     ``REG_STATUS``, ``LEARNED_SETS`` and the staging register are cleared, so weight writes are refused until ``SET_SWITCH`` is accessed.
register reset, core      The core runs on unaffected, with its active and pending set. Only ``rst_reg_n`` clears the handshake between the two sides.
first access after reset  A core-side request after a register-side reset may wait until the handshake has returned to idle, within the 16-cycle bound.
========================= ===================================================================================

When requests meet
------------------

Where two requests reach the same register or resource in one edge, the outcome below holds. Because the
register port is asynchronous to the core, the host cannot place a core-side write at a chosen edge, and a
test should expect either side of each boundary. The cases of the release 1.1 lane enable are listed in
its own section (lane enable).

============================================== ===========================================================================
Requests                                       Outcome
============================================== ===========================================================================
weight write to the active or pending set      refused, acknowledged, sticky bit set, memory unchanged
weight write to any other set                  written, used after the set becomes active
weight write and a core reset                  written if it was accepted before ``sets_known`` fell, otherwise refused with ``refused_unknown``. A written word is in the memory before the core's first read at R5
pending write and the symbol's last sample     switch at this boundary if written before its E2, otherwise at the next
pending write while another set is pending     the new set replaces it
coefficient override of lane k at edge W       the override wins. Every update of lane k that would commit at or after W is cancelled if its block's first sample was captured at or before W. This covers the update being computed or staged at W, one committing at W, and the block in progress. A block whose first sample comes after W updates normally.
coefficient override of lane 0 at edge W       the same rule cancels the updates of every lane 1 to 7, because their errors were measured against the old reference
override and correction                        samples captured after W use the override value
loop update and correction                     the sample whose cycle is 16 after the block's last sample uses the update, the one before it does not
snapshot request and a block end               served by the first block whose last sample's E2 comes after the write
snapshot request at E2 to E5 of a block end    left for the next block end. If this block serves an earlier request, its data is still written at E5 and ``snapshot_ready`` stays 0
``CONTROL`` read and the snapshot              ``snapshot_request`` is cleared at E2 of the serving block's last sample and ``snapshot_ready`` is set at its E5
length write during a block                    used from the next block start
seed write during a block                      used from the next block start
step or threshold write near a block end       latched at E2 of the block's last sample. A write before that edge is used by every lane of that update, a later one from the next block end
W1C and a new event in one edge                the event is kept
readback of a coefficient during its update    old or new value, order free
two samples closer than four cycles            the second is dropped and counted
============================================== ===========================================================================
