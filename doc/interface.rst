=====================
Afognak-BFC interface
=====================

The block has one input stream on the west edge and one output stream on the
east edge, both 64 bits wide and qualified by a valid bit, on the single clock
``clk``. The input carries antenna samples in slots 0 to 7 of each nine-cycle
frame and configuration words in slot 8. The output carries two beats for each
complete frame, the first with beams 0 and 1 and the second with beam 2.
Software sees the mode word and the configuration stores, which are written by
packets in slot 8 and cannot be read back. Cycle numbering, the frame alignment
and the internal schedule are given in *Afognak-BFC specification*. Here p is
the pin cycle of a beat, c0 the pin cycle of beat 0 of a frame and m the pin
cycle of a marker.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 60

   * - port
     - dir
     - bits
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - south
     - clock, 1105.92 MHz, rising edge
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     - qualifies ``in_sym`` and ``in_data``
   * - ``in_sym``
     - in
     - 1
     - west
     - with ``in_valid``, marks slot 0 of the first frame of a symbol (a
       marker)
   * - ``in_data``
     - in
     - 64
     - west
     - sample beat in slots 0 to 7, configuration word in slot 8
   * - ``out_valid``
     - out
     - 1
     - east
     - high for each of the two beats of a computed frame
   * - ``out_sym``
     - out
     - 1
     - east
     - with ``out_valid``, the first beat of a marker frame
   * - ``out_data``
     - out
     - 64
     - east
     - beam beat
   * - ``out_err``
     - out
     - 1
     - east
     - one-cycle pulse for a cycle with one or more error events
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs, connected by scan insertion
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs, tied low in the RTL and connected by scan
       insertion

The east pins lie below the keep-out in the northeast corner.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - mode
     - period
     - input delay
     - output delay
     - driver
     - load
   * - ``func``
     - 904.2 ps
     - 0 to 362 ps
     - 0 to 407 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``shift``
     - 10 ns
     - 0 to 4 ns
     - 0 to 4 ns
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF

Delays are counted from the mean clock arrival at the block's registers.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. The input comes from
the DDC neighbour to the west and the output goes to the fronthaul packer to
the east.

Words
=====

Samples and beams are 16-bit signed integers, I being the real and Q the
imaginary part.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - word
     - [63:48]
     - [47:32]
     - [31:16]
     - [15:0]
   * - ``in_data``, slot k (0 to 7)
     - Q of antenna 2k+1
     - I of antenna 2k+1
     - Q of antenna 2k
     - I of antenna 2k
   * - ``out_data``, first beat
     - Q of beam 1
     - I of beam 1
     - Q of beam 0
     - I of beam 0
   * - ``out_data``, second beat
     - 0
     - 0
     - Q of beam 2
     - I of beam 2

Streams
=======

A frame is nine cycles long, and ``in_valid`` qualifies each beat. A beat with
``in_valid`` and ``in_sym`` high is a marker, which is slot 0 of a frame.
Frames follow each other every nine cycles, and a frame whose slot 8 is
replaced by a marker is followed after eight cycles. A frame is computed when
all eight of its sample beats are valid.

A computed frame gives its first output beat in cycle c0+25 and its second in
cycle c0+26, with ``out_valid`` high in both, so the latency to the first beat
is 25 cycles. ``out_sym`` is high with the first beat if the frame began
with a marker, and it is low with the second beat and whenever ``out_valid`` is
low. Both beats are sent whatever the beam enables are, and a beam disabled for
the frame is output as zero. Frames come at least eight cycles apart, so the
beats of two frames never meet. ``out_data`` holds its last value between beats
and is undefined before the first beat after power-up.

Configuration packets
=====================

A packet is a header word followed by a fixed number of payload words, one in
each slot 8 that has ``in_valid`` high. Packets are decoded only while the
block is aligned. A slot 8 with ``in_valid`` low does not advance a packet. A
header has bit 63 set and its type in [62:60], and a payload word has bit 63
clear. Header and payload bits outside the fields below are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 22 28 10 32

   * - type
     - packet
     - header fields
     - payload words
     - payload word n
   * - 1
     - raw weights of one beam and symbol
     - symbol [59:56] (0 to 13), beam [53:52] (0 to 2)
     - 8
     - weight 2n+1 in [55:32], weight 2n in [23:0], each {im, re} of 12 bits
   * - 2
     - coupling-inverse row i
     - row i [59:56]
     - 16
     - C[i][n] in [31:0] as {im[31:16], re[15:0]}
   * - 3
     - calibration gains
     - none
     - 16
     - g[n] in [31:0] as {im[31:16], re[15:0]}
   * - 4
     - mode word
     - beam enables [2:0] (bit b enables beam b), commit [8]
     - 0
     -

Types 0, 5, 6 and 7 are invalid. A payload word while no packet is open is
ignored without error.

Registers and stores
====================

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - register or store
     - written by
     - write timing and effect (word in ``in_q`` in cycle t = p+1)
   * - mode word (beam enables, ``commit_pending``)
     - type 4
     - The enables replace the previous ones and commit = 1 sets
       ``commit_pending``, both at the end of cycle t. The enables reach the
       frames through ``en_pending`` at the next marker and ``en_active`` at
       that marker's swap. A commit swaps the raw stores at the next marker.
   * - raw stores ``u_raw0``, ``u_raw1``
     - type 1
     - The sixteen weights are repacked into six store words in the layout
       given in *Afognak-BFC specification*, section "Raw stores". Store word
       a (0 to 5) goes to word 18 symbol + 6 beam + a of the store that was
       not selected by ``raw_sel`` in the header's cycle. It is written after
       payload word 1, 2, 3, 5, 6 and 7 for a = 0 to 5, with t the cycle of
       that payload word, and the SRAM write takes place in cycle t+1. A packet
       that is cut off or abandoned leaves the store words already written.
   * - coupling store ``u_cinv``
     - type 2
     - Payload word n of row i is written to word 16i + n. The SRAM write takes
       place in cycle t+1.
   * - calibration gains
     - type 3
     - Gain g[n] is loaded at the end of cycle t+1.

The effective-weight banks are written only by the merge engine. How the
symbol index, ``raw_sel`` and the bank select move at each marker is given in
*Afognak-BFC specification*, section "Symbols, merge and bank swap".

After power-up and reset the first marker aligns the block. Software then
sends the sixteen coupling rows, the gains, the 14 symbols of raw weights for
each of the three beams and a mode word with the beam enables and commit = 1.
These are 16 packets of 17 words, one of 17, 42 of 9 and one mode word, 668
words in all. At one word a frame of nine cycles the load takes about 6,000
cycles, well inside one symbol of about 39,000 cycles. At the next marker
the raw stores swap and symbol 0 is merged, and when that merge is done the
beams turn on with their merged weights. Until then every computed frame
outputs zero.

Errors
======

An error event is found while the word concerned is in ``in_q`` in cycle
t = p+1, and ``out_err`` is high in cycle p+3. Several events in one cycle give
one pulse.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - event
     - p is the pin cycle of
     - what follows
   * - header of type 0, 5, 6 or 7
     - the header
     - no packet starts
   * - type 1 header with symbol above 13 or beam 3
     - the header
     - no packet starts
   * - header while a packet is open
     - the header
     - the open packet is abandoned and the new header is decoded as usual,
       with one pulse even if it is also invalid
   * - partial frame (some but not all of slots 0 to 7 valid)
     - slot 7 of the frame
     - frame dropped, ``aligned`` cleared
   * - packet open when ``aligned`` is cleared by a partial frame
     - slot 7 of the frame
     - packet abandoned, same pulse as the partial frame
   * - realigning marker that drops at least one valid beat
     - the marker
     - partial frame dropped, block stays aligned
   * - marker while the merge is busy
     - the marker
     - merge restarted without a swap

Reset
=====

``rst_n`` low in cycle x clears ``out_valid``, ``out_sym`` and ``out_err`` and
every other control register at the end of cycle x+1. The port rules that
follow from the internal reset are these.

* A beat at the pins in cycle p is taken if and only if ``rst_n`` is high in
  cycle p.
* After reset no beat is taken until a marker, and a marker at the pins in the
  first cycle with ``rst_n`` high is taken and aligns the block.
* A frame gives its first output beat if and only if ``rst_n`` is high in
  every cycle from c0 to c0+23, and its second beat if and only if ``rst_n``
  is high in every cycle from c0 to c0+24. A beat that is not given is lost
  without an error, so a reset in c0+24 removes the second beat alone.
* An error event of a beat at the pins in cycle p gives its pulse if and only
  if ``rst_n`` is high in cycles p and p+1.
* A reset abandons an open packet without an error and a running merge without
  a swap. A store or gain write whose word was already taken completes.
* The stores and gains keep their contents. ``raw_sel``, the symbol index and
  the mode word start over (``u_raw0`` selected, next symbol 0, every beam
  disabled, no commit pending), and the bank select returns to 0.

Every beam therefore stays disabled after reset until a mode word is taken
after the first marker and the merge of a later marker is done.

Requests that meet
==================

Markers
-------

The count is the slot that the beat would hold without the marker, as defined
in *Afognak-BFC specification*, section "Frame alignment".

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - ``aligned``
     - count
     - outcome of a marker
   * - clear
     - any
     - Sets ``aligned``, with no alignment error. The marker is slot 0 of a
       new frame.
   * - set
     - 0
     - Ordinary slot 0 of the next frame.
   * - set
     - 1 to 7
     - Realigns. The partial frame (slots 0 to count-1) is dropped, with an
       alignment error only if one of those slots held a valid beat.
       ``aligned`` stays set and an open packet goes on.
   * - set
     - 8
     - Replaces slot 8. The previous frame was judged at slot 7 and is
       computed if complete. No alignment error, and an open packet goes on.

Every marker, at any count and whether or not ``aligned`` is set, is also a
symbol boundary and starts a merge as described in *Afognak-BFC
specification*, section "Symbols, merge and bank swap", and a marker that
arrives while the merge is busy gives that case's error.

Other cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - coupling or gain write during a merge
     - A merge read sees every configuration write whose payload word was in
       ``in_q`` in an earlier cycle than the read request. The gain g[j] counts
       as read by request (i = 15, j). Entries read before the write keep
       their old value for this merge, so a merge can use a mix of old and new
       rows or gains. Software completes updates before the marker whose merge
       should use them.
   * - configuration write and merge read on ``u_cinv`` or a raw store in one
       cycle
     - Never happens. Writes reach a store in the cycle after slot 8, and
       merge reads never use that cycle.
   * - raw-store write during a merge
     - The packet writes the store that was not selected at its header and the
       merge reads the selected store, so the two do not meet.
   * - type 1 packet across a marker that swaps the stores
     - The target store is fixed at the header and holds for the whole
       packet, even though that store has become the selected one. If the
       packet's symbol is the one being merged, the merge sees each store
       word by the visibility rule above, with a store word counting as
       written by the payload word after which it is written. A weight that
       lies across two store words (weights 2, 5, 10 and 13) can then be torn,
       with part of its bits new and the rest old. Otherwise the order is
       free.
   * - type 1 header after a swap
     - Goes to the newly unselected store, the one that was selected before
       the swap.
   * - marker in ``in_q`` in cycles m+2 to m+352 of a merge started by a
       marker at m
     - The merge restarts for the new symbol with an error and no swap. The
       symbol index, commit and ``en_pending`` act as at any marker, and the
       active bank and enables stay as they were.
   * - marker in ``in_q`` in cycle m+352, the cycle of the merge's ``done``
     - The merge restarts with an error. There is no swap and no row-8 read,
       so the active bank, its row-8 register and the enables stay as they
       were.
   * - marker in ``in_q`` in cycle m+353
     - The swap has taken place at the end of m+352. The marker starts the
       next merge without an error, and that merge writes the bank that has
       just become the shadow bank.
   * - row-8 read after a swap
     - The read of row 8 of the newly active bank has its access in m+353,
       and the first frame with the new weights makes its first access to
       that bank in m+354 or later, so the two never meet. No merge writes
       the bank while it is active.
   * - marker during a packet
     - The packet goes on with the next valid slot 8. Only the loss of
       ``aligned`` cuts a packet off.
   * - mode word during a symbol
     - Takes effect through ``en_pending`` at the next marker and
       ``en_active`` at that marker's swap. A word in the last slot 8 before
       the marker counts. If that merge is restarted, the enables are taken
       again at the restarting marker.
   * - two mode words before one marker
     - The enables of the later word hold. A commit from either word stays
       pending, because only a marker or a reset clears ``commit_pending``.
   * - configuration word while not aligned
     - Ignored without error. It neither opens nor advances a packet.
   * - frame whose slot 8 is replaced by a marker
     - The frame is computed if complete, and an open packet is not advanced.
   * - partial frame with a configuration word in its slot 8
     - The word is ignored because ``aligned`` was cleared at slot 7.
   * - marker in the first cycle after reset
     - Taken, as listed under Reset.
   * - frames in flight at a swap
     - Each frame uses one bank and one set of enables, chosen at its
       handover as given in *Afognak-BFC specification*, section "Swap".
       Merge writes go to the shadow bank and never meet a frame's reads.
