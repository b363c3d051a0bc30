=========================
Afognak-BFC specification
=========================

Afognak-BFC forms three uplink beams from the sixteen antennas of a radio
sub-panel and corrects them for mutual coupling and receive calibration. It is
one flat ASAP7 block, ``bfc``, on a single clock ``clk`` at 1105.92 MHz
(904.2 ps), which is nine cycles for each sample at 122.88 Msps. Samples
arrive on the west edge in frames of nine cycles. Slots 0 to 7 of a frame carry
two antennas each, and slot 8 carries one configuration word. For every
complete frame six MAC lanes apply the effective weights to the sixteen
samples, and the output stage sends two 64-bit beats east, the first with
beams 0 and 1 and the second with beam 2. At each symbol marker the merge
engine multiplies the symbol's raw beam weights by the 16 x 16 coupling
inverse, scales each antenna column by its calibration gain and writes the
result into the shadow bank, which then becomes the active bank.

Ports, word layouts, configuration packets, error events and the outcome of
requests that meet are specified in *Afognak-BFC interface*. This document
gives the internal behaviour, the floorplan, clocking, power and timing.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - contents
   * - control
     - ``bfc_ctrl``
     - slot counter, ``aligned``, compute step counter, symbol index, bank and
       enable tag, registered clock-gate enables
   * - input collector
     - ``bfc_collector``
     - input register ``in_q``, two 512-bit sample banks (fill and compute)
       with one clock gate per beat position and bank, read of antennas k and
       8+k into ``sample_q``
   * - configuration decoder
     - ``bfc_cfg``
     - packet parser with a 48-bit carry register that repacks raw weights
       into store words, raw-store and coupling-store write requests, sixteen
       calibration gains in flops, mode word
   * - merge engine
     - ``bfc_merge``
     - 1,152-bit raw weight register, three complex MACs sharing each coupling
       read, one time-shared real multiplier for the gain (13 multipliers in
       all), rounding, shadow-bank writes
   * - weight path
     - ``bfc_weights``
     - the four bank macros, read issue, 128-bit macro-side register, two
       128-bit row-8 registers (``extra0``, ``extra1``), write routing to the
       shadow bank
   * - MAC lanes
     - ``bfc_lane``, six instances
     - operand registers, two-stage complex multiplier, 32-bit accumulator
   * - output stage
     - ``bfc_output``
     - half-sum adders, rounding, saturation, zero mask, output registers for
       two beats a frame
   * - wrappers
     - ``bfc_sram_128x64``, ``bfc_sram_256x64``, ``bfc_sram_256x32``,
       ``bfc_clock_gate``
     - the kit macros with their request registers and clock gates, and
       ``ICGx1_ASAP7_75t_L``

Lane 2b forms beam b (0 to 2) over antennas 0 to 7, and lane 2b+1 forms beam b
over antennas 8 to 15. Each lane takes one antenna and its weight in each of
the eight steps of a frame.

Cycle numbering
===============

Cycle c is the interval between rising edges c and c+1 of ``clk``. A value at
the pins in cycle c is captured by the edge that ends cycle c and is visible in
the register in cycle c+1. The input register ``in_q`` therefore holds in cycle
t the beat that was at the pins in cycle t-1. In this document p is the pin
cycle of any beat, c0 the pin cycle of beat 0 of a frame and m the pin cycle
of a marker.

Frame alignment
===============

Alignment acts on the beat in ``in_q``. A marker is a beat with both valid and
sym set. The slot of the beat in ``in_q`` is 0 for a marker and ``count``
otherwise, and ``count`` is loaded with the slot plus one, or with 0 after slot
8. The counter runs modulo 9 from reset whether or not ``aligned`` is set.

While ``aligned`` is clear, every beat except a marker is ignored. A marker sets
``aligned``, with no alignment error, and is slot 0 of a new frame. While ``aligned`` is
set, a valid beat in slots 0 to 7 is written into the fill bank at the position
of its slot, and the validity of each slot is recorded. A valid word in slot 8
goes to the configuration decoder. A sample is never taken from slot 8.

A frame is judged in the cycle in which ``in_q`` holds its slot 7, counting
slot 7 itself.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - valid beats in slots 0 to 7
     - frame
     - result
   * - all eight
     - complete
     - handed over to the compute side in the same cycle
   * - none
     - idle
     - nothing happens, no output beat and no error
   * - some
     - partial
     - dropped with an error event, and ``aligned`` is cleared in the same
       cycle, so the following slot 8 is ignored and an open packet is cut off

A marker that arrives while ``aligned`` is set at a count other than 0 realigns
the counter. Its outcome at each count is listed in *Afognak-BFC interface*,
section "Requests that meet". A frame whose slot-0 beat was a marker is a
marker frame, and its first output beat carries ``out_sym``. Note that a slip
of the upstream framing that keeps every beat valid cannot be detected in band.
It lasts until the next marker.

Compute pipeline and latency
============================

The handover of a complete frame takes place in its judging cycle c0+8. At the
end of that cycle the fill pointer flips, so the frame's bank becomes the
compute bank. The same cycle samples the frame's tag and starts a step counter
that issues step k (antennas k and 8+k, k = 0 to 7) in cycle c0+8+k. The step
counter, not the slot counter, drives the compute-bank read, the weight read,
the lane enables and the output valid, so a realigning marker never disturbs a
frame that has been handed over. Because steps start only at the handover, a
weight read is never speculative and a partial frame never clocks a macro.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - contents for one complete frame
   * - c0+1 to c0+8
     - ``in_q`` holds beats 0 to 7, and beat b is written into the fill bank
       at the end of cycle c0+1+b
   * - c0+8
     - handover, tag sampled, weight request for step 0 formed
   * - c0+8+k
     - weight request for step k (row k of the tagged bank, to the macros
       that the tag needs) loaded into the SRAM request registers at the end
       of the cycle
   * - c0+9+k
     - SRAM access
   * - c0+10+k
     - SRAM data valid and loaded into the 128-bit macro-side register after
       the bank select, and antennas k and 8+k read from the compute bank into
       ``sample_q``
   * - c0+11+k
     - ``step_valid`` at the lanes (``step_first`` for k = 0), operand
       registers load at the end of the cycle, lane 5 with 16 bits from the
       row-8 register of the tagged bank
   * - c0+12+k
     - operand registers hold step k
   * - c0+13+k
     - multiplier stage 1 holds step k (partial products, compression)
   * - c0+14+k
     - multiplier stage 2 holds step k (complex product, 29 bits)
   * - c0+15+k
     - accumulator holds the sum of steps 0 to k (step 0 clears it)
   * - c0+22
     - accumulator holds the eight-term sum, half-sum register loads
   * - c0+23
     - half-sum register holds two 33-bit sums for each of the three beams
   * - c0+24
     - rounded and saturated beams (zero for a beam disabled in the tag)
   * - c0+25
     - first output beat (beams 0 and 1), ``out_valid`` high
   * - c0+26
     - second output beat (beam 2), ``out_valid`` high

The latency from beat 0 at the pins to the first output beat is 25 cycles
against the budget of 30, so 5 cycles are in reserve. The second beat follows
in the next cycle. The compute bank is read only in cycles c0+10 to c0+17. Its
earliest overwrite is at the end of cycle c0+17, when markers replace slot 8 in
two frames running, so no read meets a write. Frames can follow each other
every 8 cycles (a marker in place of slot 8) or every 9, and the lanes accept a
new step 0 in the cycle after step 7 of the previous frame. The two beats of
one frame take two of at least eight cycles, so beats of two frames never meet.

The bank select and the beam enables form the frame's tag
(``{bank_sel, en_active[2:0]}``), which is sampled from the values visible in
cycle c0+8. The tag travels with the frame through the weight read, the
macro-side select, the row-8 register select, every lane stage enable and the
output zero mask, so every frame uses one weight set and one set of enables. A
beam disabled in the tag has its two lanes' root gates closed and its output
forced to zero. Macro ``_a`` is read for a frame whose tag enables beam 0 or 2
and macro ``_b`` for one that enables beam 1 or 2, so a macro stays unclocked
only when both of its beams are disabled.

Arithmetic
==========

Complex values are packed as {im, re}. Samples and beams are I (re) and Q (im).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - format
     - packing
   * - samples, beam outputs
     - 16-bit signed integer
     - {Q[31:16], I[15:0]}
   * - raw and effective weights
     - 12-bit signed, 11 fraction bits
     - {im[23:12], re[11:0]}
   * - coupling inverse C[i][j], gains g[j]
     - 16-bit signed, 14 fraction bits
     - {im[31:16], re[15:0]}

The lane forms the plain complex product p = w x, with re = wr xr - wi xi and
im = wr xi + wi xr. Each real product is 28 bits and each of re and im is 29
bits. The accumulator sums the eight products of a frame in 32 bits for re and
for im. The half-sum s[b] = acc[2b] + acc[2b+1] is 33 bits, and the output is
y[b] = sat16(rhe(s[b], 11)) for re and im separately.

The merge engine computes, for beam b and column j,

* t[b][j] = sum over i = 0 to 15 of w[b][i] C[i][j], with 28-bit real
  products, 29-bit complex terms and a 33-bit sum with 25 fraction bits,
* e[b][j] = t[b][j] g[j], 50 bits with 39 fraction bits,
* weff[b][j] = sat12(rhe(e[b][j], 28)) for re and im separately,

where w[b][i] are the raw weights of the symbol being merged. Nothing is
rounded between these steps.

rhe(v, n) drops n bits of the signed integer v with round half to even. With
q = floor(v / 2^n) and r = v - q 2^n, the result is q + 1 if r > 2^(n-1), or if
r = 2^(n-1) and q is odd, and q otherwise. satW(v) clamps v to the range
-2^(W-1) to 2^(W-1) - 1.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 17 13 20 26

   * - instances
     - macro
     - size (um)
     - use
     - word layout
   * - ``u_weff0_a``, ``u_weff0_b``, ``u_weff1_a``, ``u_weff1_b``
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - effective-weight banks 0 and 1, ``_a`` beams 0 and 2, ``_b`` beams 1
       and 2
     - rows 0 to 8 as given below, rows 9 to 127 unused
   * - ``u_raw0``, ``u_raw1``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - raw beam weights, ping-pong per slot of 14 symbols
     - word 18s + 6b + a as given below, 252 of 256 words used
   * - ``u_cinv``
     - ``fakeram7_256x32``
     - 8.36 x 42.00
     - coupling inverse
     - word 16i + j holds C[i][j]

The seven macros cover 4 x 361.15 + 2 x 702.24 + 351.12 = 3,200.2 um2. Unused
write-data bits are written as 0. The sixteen calibration gains sit in flops,
one 32-bit word each.

Each macro sits in its wrapper as ``u_macro``, behind request registers (the
request valid bit is reset, address and data are not) and its own clock gate,
which is enabled by the registered request. A request loaded at the end of
cycle t is the macro's access in cycle t+1, and read data are valid in cycle
t+2 only. The kit gives only black-box views of ``fakeram7_128x64`` and
``fakeram7_256x32``, so the testbench uses the project's own behavioural model
of each macro type. The model writes on the clock edge when ce_in and we_in are
high, returns the old contents in the next cycle and returns unknown data after
a cycle without ce_in.

Effective-weight banks
----------------------

A frame needs 48 weights, 1,152 bits, and a bank pair gives 128 bits a read,
so each bank holds a frame's weights in nine rows. In this section w[b][j]
stands for the effective weight weff[b][j]. Beam 0 takes bits [55:32] and
[23:0] of rows 0 to 7 of macro ``_a``, and beam 1 the same bits of macro
``_b``. Beam 2 fills the spare bytes of those rows and row 8. For step k, E_k
is the 48-bit pair {w[2][8+k], w[2][k]} with w[2][k] in E_k[23:0].

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - row
     - ``_a`` word
     - ``_b`` word
   * - k = 0 to 7
     - E_k[15:8] in [63:56], w[0][8+k] in [55:32], E_k[7:0] in [31:24],
       w[0][k] in [23:0]
     - E_k[31:24] in [63:56], w[1][8+k] in [55:32], E_k[23:16] in [31:24],
       w[1][k] in [23:0]
   * - 8
     - E_3[47:32], E_2[47:32], E_1[47:32], E_0[47:32] from [63:48] down
     - E_7[47:32], E_6[47:32], E_5[47:32], E_4[47:32] from [63:48] down

A frame reads rows 0 to 7 of its tagged bank, one row a step. Row 8 changes
only when a merge writes the bank, so it is held in a 128-bit register for each
bank (``extra0`` for bank 0, ``extra1`` for bank 1) rather than read by every
frame. The register holds the ``_b`` word of row 8 in [127:64] and the ``_a``
word in [63:0], and how it is loaded is given under "Swap" below. With a and b
the words read from ``_a`` and ``_b`` in step k and x the row-8 register of the
tagged bank, the lanes take these weights.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - lanes
     - lane 2b, antenna k
     - lane 2b+1, antenna 8+k
   * - 0 and 1 (beam 0)
     - a[23:0]
     - a[55:32]
   * - 2 and 3 (beam 1)
     - b[23:0]
     - b[55:32]
   * - 4 and 5 (beam 2)
     - {b[31:24], a[63:56], a[31:24]}
     - {x[16k+15:16k], b[63:56]}

The macro-side register holds a and b after the bank select, and the 16 bits
of x join them at the weight register of lane 5.

Raw stores
----------

A raw store holds 18 words for each of its 14 symbols. R_b is the 384-bit
vector {w[b][15], ..., w[b][0]} of the raw weights of beam b with w[b][0] in
[23:0]. Word 18s + 6b + a (a = 0 to 5) holds R_b[64a+63:64a] of symbol s.
Weights 2, 5, 10 and 13 therefore lie across two store words. Type-1 packets
carry two weights a word, and the configuration decoder repacks them into store
words through its 48-bit carry register. The write timing is given in
*Afognak-BFC interface*, section "Registers and stores".

Symbols, merge and bank swap
============================

Every marker is a symbol boundary, whether it aligns, realigns or arrives at
count 0 or 8. With the marker in ``in_q`` in cycle t_m = m+1, the following
happens at the end of t_m.

* If ``commit_pending`` is set, ``raw_sel`` flips, the merge takes symbol 0,
  ``next_symbol`` becomes 1 and ``commit_pending`` is cleared. Otherwise the
  merge takes ``next_symbol``, which then advances and wraps from 13 to 0 on
  the same store.
* ``en_pending`` is loaded with the mode word's beam enables as visible in
  cycle t_m, which includes a mode word decoded in cycle t_m - 1.
* The merge starts. If the merge was busy in cycle t_m, an error event is
  raised in t_m and the running merge is abandoned without a swap.

``commit_pending`` is set by a mode word with commit = 1 and is cleared only by
a marker or a reset, so a later mode word without commit leaves it set.
Type-1 packets write the raw store that is not selected by ``raw_sel``, and the
merge reads the selected store. After reset ``raw_sel`` is 0, ``next_symbol``
is 0 and ``commit_pending`` is clear.

Read order
----------

The merge issues 274 read requests, n = 0 to 273. Requests 0 to 17 read raw
words 18 symbol + n of the selected store into the 1,152-bit weight register,
which then holds {R_2, R_1, R_0}. Requests 18 to 273 read the coupling store.
With q = n - 18, jo = q >> 4 and i = q & 15, request n reads coupling word
16i + j, where j is jo/2 for even jo and 8 + (jo-1)/2 for odd jo (columns 0, 8,
1, 9 and so on to 7, 15). Each coupling entry is read once and multiplied by
the weights of all three beams.

A request is loaded into the store request registers at the end of every cycle
after t_m whose slot (as defined under frame alignment) is 0 to 7, until all
274 are issued. Request n is therefore loaded at the end of cycle
m + 1 + 9 floor((n+1)/8) + ((n+1) mod 8). The last raw read is loaded at the
end of m+21 and the last coupling read at the end of m+309. Configuration
writes are requested in slot-8 cycles only and reach their store in the
following cycle, which is never a merge access cycle, so the two never meet on
a macro port. The gain g[j] is sampled at the end of the access cycle of
request (i = 15, j). What a merge read sees of a configuration write is given
in *Afognak-BFC interface*, section "Requests that meet".

When columns k and 8+k are complete, the merge writes row k of both shadow
macros once, in the layout given under "Effective-weight banks", and row 8 is
written after row 7. The shadow bank is bank ``~bank_sel``.

Swap
----

The merge's ``done`` is a registered pulse in cycle m+352, 43 cycles after the
last request, and the merge is busy in cycles m+2 to m+352. Every shadow-bank
row write has its access at or before m+352. At the end of cycle m+352
``bank_sel`` flips and ``en_active`` is loaded with ``en_pending``, unless a
marker is in ``in_q`` in that cycle. A marker in ``in_q`` in any cycle from m+2
to m+352, the done cycle included, restarts the merge for its own symbol with
an error and no swap.

When the swap takes place, and only then, a read of row 8 of both macros of the
bank that becomes active is loaded into their request registers at the end of
m+352. Its access is in m+353, and at the end of m+354 that bank's own row-8
register is loaded from that bank's own macro outputs, ahead of the bank
select. The register does not load through the select because in m+354 the
other bank's outputs can carry a step of a frame that still uses the previous
weights. A merge that is restarted in its done cycle makes no row-8 read, so
the read never goes to a bank that frames are reading.

A frame uses the new weights and enables if and only if its handover cycle c0+8
is m+353 or later. Its first weight access is then in m+354 or later, after the
row-8 access, and its lane 5 needs the row-8 register in c0+11, not before
m+356. With frames every nine cycles from the marker frame (c0 = m + 9n), the
first frame with new weights is n = 39, whose handover is in cycle m+359. The
testbench reports this figure as ``merge_cycles``, an upper bound on the merge
time, against the limit of 2,048 cycles. Frames 0 to 38 use the previous
weights and lie inside the 288-sample cyclic prefix.

Frames handed over at or before m+352 make their last weight access in cycle
c0+16, no later than m+360. The next merge that can swap starts with a marker
in ``in_q`` in cycle m+353 or later, and its first row write comes at least 60
cycles after that marker, so a bank is never written while a frame still reads
it.

After reset ``bank_sel`` and ``en_active`` are 0, so every computed frame
outputs zero until the first merge after reset has completed with beams
enabled.

Reset
=====

``rst_n`` is synchronous and active low. It is registered once beside its pin
into ``rst_q`` (``rst_q`` = ~``rst_n`` of the previous cycle), which is the
synchronous reset of every unit, so ``rst_n`` low in cycle x clears the control
registers at the end of cycle x+1. The registers cleared are:

* the slot counter (to 0), ``aligned`` and the frame's validity record,
* the step counter and every valid and enable pipeline,
* the merge sequencer, busy and done,
* the packet parser,
* ``raw_sel``, ``next_symbol``, ``commit_pending``, the mode word,
  ``en_pending``, ``en_active`` and ``bank_sel``,
* the SRAM request valid bits,
* ``out_valid``, ``out_sym`` and ``out_err``.

Data registers are not reset. The carry register of the configuration
decoder, the calibration gains, the row-8 registers and ``out_data`` keep their
contents through a reset, since their gates take no reset term and the output
register's gate is held shut while ``rst_q`` is high. The SRAM contents are
kept too, because no request is valid in reset. A reset abandons a running
merge without a swap and an open packet without an error, and the weights of
that packet still held in the carry register are not written.

Every other clock gate is forced open while ``rst_q`` is high, including the
gates that cover data registers alone, so those registers load whatever their
inputs carry in reset cycles. They are the collector's sample banks and
antenna selects, the lanes' operand, multiplier and accumulator registers, the
merge engine's raw weight, product, sum and gain-stage registers, the output
stage's half-sums and rounded beams, and the SRAM request address and data
registers. No output depends on what they load in reset, because each is
loaded again before it is read:

* a frame is computed only from eight beats taken after the first marker
  that follows the reset, which fill its bank completely,
* each lane loads its operands at every step of a frame, its multiplier
  stages follow the step's valid bit, and its accumulator is cleared by the
  frame's first term,
* the merge engine's valid bits are reset, so its stages load in order from
  the marker that starts the next merge,
* the output stage loads its half-sums and beams with each frame's valid bit,
  and ``out_valid`` is reset,
* an SRAM request register is read only with its valid bit, which the reset
  clears.

The extra loads cost power only in reset cycles.

A reset between a swap and the load of the row-8 register can leave that
register stale. This is harmless, because every frame outputs zero after reset
until the next swap, and that swap reloads the register of the bank that it
makes active. Because ``out_valid`` of the second beat is loaded one cycle
after that of the first, a reset with ``rst_n`` low in c0+24 removes the second
beat of a frame alone.

While ``rst_q`` is high every clock gate that covers a reset register is forced
open (enable OR ``rst_q``), so the reset reaches gated flops.

The valid and marker bits of ``in_q`` are qualified with the ``rst_n`` pin
itself, not with ``rst_q``. No beat is taken in a cycle in which ``rst_n`` is
low, and a marker at the pins in the first cycle with ``rst_n`` high is taken
and aligns the block. Because ``aligned`` is clear after reset, no beat other
than a marker is taken before the first marker. The consequences at the ports
are listed in *Afognak-BFC interface*, section "Reset".

Clocking and scan
=================

Every register is clocked on the rising edge of ``clk``. There are no divided
or generated clocks and no clock-domain crossings. Gating has two levels. A
root gate sits at each unit (each lane, the merge engine, each bank half of the
collector and each SRAM), and stage gates sit below it. Root and stage gate
enables are registers loaded one cycle early from the slot or step counter,
because gates near the root see an early clock. Small gates next to their own
register group (SRAM request registers, gain words, configuration registers)
may take an enable decoded in the same cycle. Every gate is a
``bfc_clock_gate`` around ``ICGx1_ASAP7_75t_L``, and ``scan_en`` drives the SE
pin of every gate.

Each lane stage is enabled by the step's valid bit moving down the lane, so in
steady state each stage idles one cycle in nine, one cycle later than the stage
before it. A lane's root gate (``lane_on``) is open from c0+10 to c0+22 of
every frame whose tag enables its beam. It therefore closes for a disabled beam
and for idle or dropped frames once the previous frame has drained. Operand
registers load only with ``step_valid``, so the multipliers see no input
toggles while a lane is idle. The multiplier in *Cross-Layer Optimization for
Power-Efficient and Robust Digital Circuits and Systems*, section
"Fine-grained hardware-switch scheme for multiplier (MUL)", gates its idle
unit but leaves that unit's first stage on unisolated inputs, which is avoided
here.

At least 90% of flops must sit behind a clock gate.

In scan shift mode (``shift``, ``scan_en`` held at 1) the clock runs at
100 MHz (10 ns). Eight chains of equal length (within one flop) are balanced
and stitched by placement, from ``scan_in[7:0]`` to ``scan_out[7:0]``. Every
flop is an ``SDFHx1``, which has only a QN output, so the chains invert. All
flops share one clock edge, so no lockup latch is needed. In functional mode
(``func``) ``scan_en`` is held at 0.

The tree builder's tree is then adjusted by the flow's clock-tree script: each
SRAM's gate moves up the free-running trunk to the buffer that clocks its
macro 100 ps ahead of the registers' mean arrival at SS (about 60 ps at FF).
The macros need 50 ps of hold at every corner, and with their clock at the
mean that hold fell wholly on the request paths into them, which took 2,219
hold buffers in run 11. Those paths have setup to spare (at least 402.7 ps at
SS in run 11), so the lead costs them nothing that matters, and the read
paths out of the macros gain it (at least 443.3 ps of setup before). The
weight banks' write gates then move to the trunk tap that clocks their
registers at the merge engine's mean arrival. On the tree builder's trunk
they passed seven to nine balancing buffers and clocked the write registers
38.9 ps after the merge registers that load them at FF (run 11), which took
790 hold buffers. The tap is chosen by the registers' arrival as measured
after each of the twelve taps nearest the target by arrival is tried, since
a tap chosen by its own arrival can lie far from the gate (185 um in run 15,
whose write registers then clocked up to 70 ps after the merge engine's
mean). The ungated port registers of each side stand in their column at the
pins and get a leaf buffer of their own (``clkport_input``,
``clkport_output``) beside them, one for each half of a column longer than
15 um, since one BUFx12 over the 27 um input column gave 59.3 ps of
clock-pin slew at TT (run 15). Each buffer's input is tried on the
twelve trunk taps within 120 um whose arrival lies nearest the one that puts
the group at the mean, and stays on the tap that brings the group nearest the
mean at both the slow and the fast corner. Each other gate, leaf buffer or
group of port registers far from the mean then moves to a trunk buffer near it. A pin that
lies behind a clock gate never moves to the trunk, since the trunk would clock
its registers past that gate's enable, and a move stands only if it brings its
port registers nearer the mean at both corners. Port registers are those that meet a
functional port; the scan ports are left out, since ``scan_en`` is held at 0
in ``func``. Counted in, the chain heads once made the script move stage gates
of the lanes and the merge engine off their unit's root gate, which the
sign-off's equivalence check found (868 registers' next states differed).

Hold sets how far apart the tree may clock two register groups that exchange
data. At FF an ``SDFHx1`` launches in about 31 ps (clock to QN) and its SI
needs 6.8 ps of hold (run 12), so a scan link with no logic between two
registers keeps about 16 ps once the 8 ps hold uncertainty is taken. The 5%
derate takes a tenth of the clock path that the two registers do not share
(10 ps for 100 ps of it), so groups linked that way may differ by at most
about 16 ps less a tenth of their unshared clock path: a few ps for groups on
different branches of a tree with about 240 ps of insertion at FF. No tree
holds that across the die. The tree builder balances the register groups,
the flow's script holds the port registers within 30 ps of the mean and moves
the macros and the weight banks' write gates as above, and the hold repair
gives the links between groups that stay apart their delay, with the margins
of the Timing budget.

Power and gating plan
=====================

The macros' Liberty view charges 1.345 pJ on each rising and each falling clock
edge whether or not ce_in is high. At this clock that is
2 x 1.345 pJ x 1105.92 MHz = 2.97 mW, about 3 mW for each macro and 20.8 mW
for seven ungated macros. Each macro therefore has its own gate, opened only
by a request. At full load both macros of the active bank are read in eight
cycles of nine, which gives about 5.3 mW for the weight macros (W). Macro
``_a`` is read only for frames that enable beam 0 or 2 and macro ``_b`` only
for frames that enable beam 1 or 2. The raw and coupling stores run only
during the merge, about 310 cycles in a symbol of about 39,000, and count as
shared power together with the row-8 read after each swap.

Let L be the power of the six lanes, W the weight-macro power and S the shared
power (input register, collector, clock trunk, control, merge engine, output
stage and leakage). The one-beam load of the requirements is measured with
each beam enabled alone, and the highest of the three must stay at or below
60% of full load. Beam 0 alone clocks two of the six lanes and macro ``_a``
only, and beam 1 alone macro ``_b`` only. Each draws
(L/3 + W/2 + S) / (L + W + S) of full load, which stays at or below 60% when
S is at most 2L/3 + W/4. Beam 2 alone clocks both macros and draws
(L/3 + W + S) / (L + W + S), which stays at or below 60% only when S is at
most 2L/3 - W, so beam 2 alone sets the figure.

In the idle run (no valid samples) every lane, bank macro, collector bank and
stage gate stays closed, and only the clock trunk, control, the input register
and leakage remain. Idle power must be at most 15% of full load. The seven
macros leak 0.90 mW together (128.9 uW each in their view), so the full load
must draw at least 6.0 mW for macro leakage alone to fit.

The two ratios and the gated-flop share are estimated on the first placed
netlist with activity from the RTL runs, so the gating plan is proved before
routing. They are measured on the routed netlist with extracted parasitics at
TT, 0.7 V, 25 C, with activity from the runs ``test=workload`` (all three beams
enabled), ``test=idle`` and ``test=one_beam``, ``test=one_beam1`` and
``test=one_beam2`` (beam 0, 1 and 2 alone). Figures that
rest on the macros' abstract, typical-only view are estimates.

Floorplan
=========

Outline
-------

The die is 1.5 times as wide as it is tall. The core is sized so that standard
cells and macros fill 54% of the core less the keep-out, which takes
0.25 x 0.30 = 7.5% of the area. For die width W and height H,
W x H x (1 - 0.075) x 0.54 = cells + macros, with W = 1.5 H. At plan time the
core margin is neglected. With 5,000 um2 of cells and 3,200.2 um2 of macros
the die is about 156.9 um by 104.6 um (16,417 um2), the keep-out is 39.2 um by
31.4 um, and 117.7 um of width remain west of it.

The outline is fixed at RTL freeze (commit ``57e0306``) from the synthesized
three-beam netlist: 8,151.6 um2 of standard cells and 3,200.2 um2 of macros
need 21,010.4 um2 of core less keep-out at 54.03%. With a 1.08 um core margin
on each side the die is **187.164 um wide and 124.740 um tall, 23,346.8 um2**
(aspect 1.500), and the core is 185.004 um by 122.580 um. The keep-out is
then 46.818 um by 37.530 um. The flow derives the outline from the netlist
(``flow/outline.tcl``) and prints these figures in its floorplan log. A netlist
that changes its cell area would change the outline, so after freeze an RTL
change that moves it needs a reason of its own.

Keep-out
--------

The keep-out covers 25% of the die width by 30% of its height in the northeast
corner and is reserved for the ADC sampling-clock PLL. It is a hard placement
blockage and a routing blockage on M1 to M7. It has no rows, and only M8 and
M9 straps cross it.

Placement
---------

The sample path runs west to east through the south band. The input register
stands in a column at the west pins with the collector beside it, the lanes
take the centre and the east, and the output register stands in a column at
the east pins below the keep-out. The merge engine takes the band above it,
below the stores and the bank columns that it reads and writes. At about
3,100 um2 of cells it is 38% of the logic and several times the gap that the
north band leaves between ``u_cinv`` and the western bank column, so the
weight path takes that gap and the channel between the bank columns instead.

Global placement holds the merge engine and the collector in fences
(``flow/regions.tcl``). A logic cell belongs to a unit when every register
that its output reaches through logic is that unit's, since synthesis is
flat and only registers keep their unit's name. The merge engine's fence
runs from the west edge as far east as its cells need at 55%, between a
quarter of the core height and 1 um below the macros; the collector's lies at
the west end of the band below it. The fences are removed after global
placement, so that the tree and the repairs can put buffers beside their
loads. Placed without them (run 14's record, fourth trial) the block had 11%
less wire after placement (HPWL 219,968 against 246,800 um) and 26 ps more
setup slack at SS, but the tree then needed 1,953 hold buffers against 365
with them (run 13, third trial; both with a 5 ps hold margin, as the repair
reported them), and its mean
insertion delay at SS was 498.3 ps against 467.5 ps, so both fences stay. The two were not
judged one at a time. Each port register and its port buffer are then placed beside their
pin, which gives the input register and ``rst_q`` one column at the west edge
and the output register one at the east edge. The global placer counts a hard
placement blockage into every fence (1,667 um2 of fixed cells in a fence that
held none), so the keep-out's blockage is lifted for the global placements
and put back after them. The keep-out has no rows, so no cell lands in it
meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - macros
     - orientation
     - position
   * - ``u_raw0``, ``u_raw1``, ``u_cinv``
     - MY
     - side by side in the northwest corner with a pin channel after each,
       pins facing east toward the merge engine
   * - ``u_weff0_a``, ``u_weff1_a``
     - R0
     - western column of two, between the merge engine and the keep-out,
       pins facing west toward the logic beside it
   * - ``u_weff0_b``, ``u_weff1_b``
     - R0
     - eastern column of two, beside the keep-out, pins facing west into the
       channel between the columns

A macro's M4 pins lie on its west side at R0 and on its east side at MY. Only
R0 and MY are used, so the pins stay horizontal. Both bank columns have their
pins on the west side, so the eastern column faces the channel between the
columns and the western column faces the logic west of it, and no macro pin
faces the keep-out or the die edge.

Only the merge engine and the collector are fenced, and global placement
puts the other units. In run 11 the configuration registers formed a row
above the collector and lane 0, and lanes 4 and 5 (beam 2), which take bytes
from both macros of a bank and 16 bits from a row-8 register, lay north of
the beam 1 lanes: lane 4 east of the merge engine below the keep-out, and
lane 5 spread over the band below the keep-out and the gap beside the
western bank column.

A hard placement blockage keeps the 4 um in front of each macro's pin edge
free of cells (3 um beyond the 1 um row halo), so that the router can leave
each M4 pin westward or eastward and turn up to M5. Each macro's y position
puts its M4 pin centres on M4 tracks, and the two banks of a column stand
0.528 um apart, so that the upper bank's lowest pin keeps its spacing to the
bank below. A row piece left between two macros that cannot hold an M9 strap
of each net gets no row, since its rails would have no via stack. Without these, detailed routing of the
three-beam design found no path from the eastern column's pins (run record
*Clock tree and scan stitch rebuilt for three beams*).

Macros meet the core edge flush, to avoid short rows without taps. The grid's
via arrays over a macro are held to six columns (the deck's M7.W.2 allows
640 nm of M7), and pdngen then drops the stack of a strap that overhangs a
macro's supply stripes at their end, while a short overlap gives an M4 pad
96 nm tall that M4.W.3 forbids. ``u_raw1`` and ``u_cinv`` therefore stand
where no M9 strap covers their stripes in part (``u_cinv`` one site further
east than the channels alone need), and the grid script removes the stacks
over ``u_raw0``'s one short overlap, whose supply the straps that cross it in
full carry. Moved off the core edge instead (run record *Sign-off pass*),
``u_raw0`` left its pin channel without rows and its clock buffer 42 um from
its clock pin. The three
stores take 41.8 um of width and the bank columns 33.4 um, each plus channels,
out of the 117.7 um west of the keep-out. The stores are 42.0 um tall and the
bank columns 43.2 um, which leaves about 61 um of height for the south band.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - edge
     - ports
     - placement
   * - west
     - ``in_*`` (66 pins)
     - along the south band, from 2 um above the core edge to 1 um below the
       merge engine's fence, beside the input register column
   * - east
     - ``out_*`` (67 pins)
     - from 2 um above the core edge to 10 um above the foot of the merge
       engine's fence, beside the output register column, well below the
       keep-out
   * - south
     - ``rst_n``
     - within the 2 um to 6 um from the core's west edge, beside ``rst_q``
   * - south
     - ``clk``
     - within 0.5 um to 1.5 um of the core's west edge
   * - south
     - ``scan_*`` (17 pins)
     - anywhere along the edge

``clk`` stays where the pin placer put it up to release 1.0.1, beside the
input register column and ``rst_q``. The insertion delay that it sets is
mostly the balancing delay that brings every group to the mean, not the
distance from the pin: moved to the middle of the south edge (run 13, second
trial, with placement run again) the clock took 30 to 35 ps off the insertion
delay at SS, but the tree then needed 2,047 hold buffers against 384 with the
pin at the west end (third trial, on run 11's placement) and its clock pins
reached 82.0 ps of slew at SS against 73.5 ps. The two trials differ in their
placement as well, so the comparison is not a clean one; the pin was left
where the signed-off releases had it.

Layers and power grid
---------------------

Signal and clock routing stays on M1 to M7. The cells' own rails are on M1,
and no power wiring is added on M2 to M7. The straps are M8 (horizontal) and M9
(vertical) over the whole die, joined to the M1 rails by via stacks under each
M9 strap and to each macro's M4 supply stripes by via stacks from above. The
block's supply pins are on M9.

The rail stacks are drawn by the flow, since pdngen does not stack from an
18 nm rail. Their V1 sits on an M2 pad of 38 nm, 10 nm beyond the cut at each
end (the deck wants more than 5 nm at one end), and their V8 on an M8 pad of
100 x 76 nm (the deck's minimum M8 area is 7,520 nm2). A stack under an M8
strap of its own net ends in the strap, whose via arrays to M9 carry it, since
its own V8 would stand closer than 57 nm to theirs. A KLayout run of the deck
on the floorplan's grid, macros empty, found only rules that the sign-off
counts as stock (M5.W.2, M8 width and spacing, V-to-metal alignment).

Static IR drop must be at most 3% per rail, which is 21 mV at 0.7 V. The block
is flat, so the whole 21 mV belongs to its one level. The M9 straps of each
net repeat every 10 um, the first VDD strap 2.0 um and the first VSS strap
7.0 um from the core's west edge. That pattern alone leaves the last VSS strap
8.0 um from the core's east edge, so the rails at the core edges ran 6.8 um
(west) and 7.8 um (east) from a VSS stack, beside the port registers of both
edge columns with their clock and hold buffers, and run 11's VSS peak (2.50%)
lay there, at x = 1.3 um. A VSS strap
therefore stands at each core edge as well. Beside a 1.2 um strap the deck
wants 1.0 um of space (the M9 spacing table), which leaves 1.4 um between the
core's west edge and the first VDD strap, so both edge straps are 0.32 um wide:
the west one flush with the core edge, the east one 1.08 um east of the last
VDD strap. A narrow strap takes one rail stack at its centre. With them a cell
lies at most 5 um of M1 rail from a stack of each net, the edge columns
included. That is enough for logic cells, but a BUFx12 clock buffer draws
about 50 uA and drops 24 mV over 5 um of rail (run 09). The port and leaf
clock buffers that the tree script adds are therefore placed midway between
a VDD and a VSS strap. For the IR analysis each
``fakeram7_128x64`` and ``fakeram_256x64`` draws 3 mW and the
``fakeram7_256x32`` 2 mW.

Timing budget
=============

Timing is checked at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. The
block is flat, so its one level is the whole timing picture and no budget is
shared with another level.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - item
     - value
     - derivation
   * - clock period (``func``)
     - 904.2 ps
     - 1 / 1105.92 MHz
   * - uncertainty, setup and hold
     - 27 ps, 8 ps
     -
   * - input path, pin to input register
     - 515 ps
     - 904.2 - 362 - 27, less setup
   * - output path, output register to pin
     - 470 ps
     - 904.2 - 407 - 27, less clock-to-output
   * - SRAM clock-to-output
     - 240 ps
     - 218 ps derated by 10%
   * - SRAM read, macro to register beside it
     - 637 ps
     - 904.2 - 240 - 27, less setup
   * - SRAM request, register beside macro to macro
     - 827 ps
     - 904.2 - 50 (macro setup) - 27, less clock-to-output
   * - SRAM hold
     - 50 ps
     - three to five hold buffers at each macro input
   * - port register skew
     - within 30 ps
     - of the mean clock arrival
   * - synthesis mapping target
     - 650 ps
     - 904.2 less 27 (setup uncertainty), 30 (spread between register
       groups, the port registers' bound), 30 (clock to QN) and 23 (setup),
       over 1.05 (derate), less 14.1% for wire and the buffers that repair
       it (the median share on run 12's 169 paths with at least 600 ps of
       logic at SS): 649.7 ps. ABC maps the same netlist at 650 and at the
       700 ps used up to release 1.0.1 (51,658 cells, 10,658.8 um2, 15.3%
       SLVT)
   * - hold repair margin at the tree and at global route
     - 9 ps
     - the routed block's own 1 ps, plus 7.3 ps, the largest loss of FF hold
       from the tree to sign-off of all but one of 4,669 endpoints under
       20 ps (run 12: median 0.2 ps, 0.1% of them 6.7 ps); the one, a scan
       link from the east output column that lost 15.4 ps, is left to the
       ECO stage. Run 15 moved FF hold by 10.8 ps at the 0.1% point and by
       12.7 ps at most, and ended at +1.6 ps
   * - hold margin after routing (ECO stage)
     - 1 ps
     - the largest difference between the flow's routed timing and the
       sign-off's (run 12: 0.6 ps on setup at SS, none on hold); the ECO
       stage repairs every hold path under it
   * - threshold voltage
     - LVT base
     - SLVT on at most 25% of cells

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), so the insertion delay cancels for port registers near
the mean. The input register therefore sits at the west pins and the output
register at the east pins. The macros have only a typical view, so their
clock-to-output is derated by 10% and their 50 ps setup and hold apply at every
corner. Each multiplier takes two stages, and the 32-bit accumulate-and-clear
loop (adder and clear multiplexer) closes alone in one stage.

Size and BEAMS
==============

The top parameter ``BEAMS`` sets the lanes (2 x ``BEAMS``), the enables, the
weight packing and the output. The first synthesis at ``BEAMS`` = 2 gave 40,269
cells and 39,005 placed cells before the clock tree (run record
*BEAMS decision from the first synthesis*). The lanes and the merge engine's
extra multipliers and weight register at ``BEAMS`` = 3 add an estimated 13,600
cells, so 39,005 + 13,600 = 52,605, about 52,600 placed cells, which is nearer
the planned 50,000. ``BEAMS`` is therefore 3, with six lanes, three beams and
two output beats a frame. The RTL accepts only ``BEAMS`` = 3, and any other
value stops elaboration. The layouts and schedules for two beams are no longer
built.

Deviations from the requirements
================================

At six lanes the block serves three beams, as *Afognak-BFC requirements*, item
4 "Size", allows, and it performs 48 complex MACs every nine cycles for three
beams by 16 antennas. Three statements of the requirements are written for
two beams and hold only in part at three.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - requirement
     - at three beams
     - reason
   * - item 1 "Function", a 64-bit output stream of two beams per beat
     - The first beat of a frame carries beams 0 and 1. The second beat
       carries beam 2 alone, with [63:32] zero.
     - Three 32-bit beams do not fit one 64-bit beat.
   * - item 3 "Memories", raw stores with two weights per word
     - Configuration packets keep two weights a word, but the raw stores hold
       8/3 weights a word, 18 words a symbol.
     - A symbol has 48 weights, and 14 symbols at two weights a word would
       need 14 x 24 = 336 words, which do not fit 256. Packets keep two
       weights a word so that no payload word can have bit 63 set, which
       marks a header.
   * - item 3 "Memories", each bank pair giving one lane slot's four weights
     - A bank pair gives 128 bits a read, and the six weights of a step
       (144 bits) take their last 16 bits from a row-8 register.
     - Six weights do not fit the 128 bits of a pair, and the requirements fix
       the banks at four macros.

Known risks
===========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - risk
     - plan
   * - 144-bit weight path and sample fan-out to six lanes
     - a 128-bit register at the macros and one in each lane, with the 16
       row-8 bits joined at the lane register, and the collector selects
       antennas k and 8+k, so 64 sample bits leave it a cycle
   * - late clock-gate enables near the root
     - enables from registers loaded one cycle early, and each root gate placed
       near its sinks
   * - keep-out pushes the banks away from the lanes
     - banks directly above the lanes beside the keep-out, the beam 2 lanes
       below the channel between them, with two register stages over the
       distance
   * - accumulate-and-clear loop
     - a 32-bit adder and a clear multiplexer alone in their stage
   * - 30-cycle latency
     - 25 cycles used to the first beat, 5 in reserve
   * - SRAM clock power and the one-beam ratio
     - a gate for each macro, banks split by beam, each beam alone measured
       and beam 2 alone (both macros) held to 60%
   * - SRAM hold of 50 ps at every corner
     - room for up to five hold buffers at each macro input
