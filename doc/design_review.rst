=========================
Afognak-BFC design review
=========================

Before any design work the plan was reviewed against the requirements alone,
by working concrete cases through it with reading and arithmetic. That review
found the faults R1 to R7 and one non-fault, D1. A later reading of the plan
gave the cases S1 to S4. The change from two beams to three after the first
synthesis was reviewed in the same way and gave the cases B1 to B10. Every
case is resolved in *Afognak-BFC specification* and *Afognak-BFC interface*.
The bench runs (``test=workload``, ``test=idle``, ``test=one_beam``, ``test=swap``,
``test=reset``, ``test=slip``, ``test=realign``, ``test=errors``,
``test=merge_update`` and ``test=mixed``) compare every output beat bit-exactly
with the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The merge ended near cycle 308 after the marker and the banks swapped
       at the next frame boundary. Frame 34 then read rows 0 and 1 from the
       old bank and rows 2 to 7 from the new one, so its output matched
       neither weight set. A beam turned on at the same boundary added a
       stale accumulator and read a macro that had not been clocked.
     - high
     - Each frame samples a tag of bank select and beam enables at its
       handover and carries it through the weight read, the macro-side
       select, the lane enables and the output zero mask. The swap is at a
       fixed cycle (m+320 at two beams, m+352 since B4), and the first frame
       with new weights is specified. The model swaps at the same frame.
     - ``test=swap``, ``test=workload``, bit-exact comparison of every output
       beat
   * - R2
     - Gated reset flops saw no clock edge in reset because the unit gates
       were closed. A reset in mid-packet left the parser inside a coupling
       row, so the next mode word was written as a coupling entry.
       ``out_valid``, ``out_sym`` and ``out_err`` were not reset and stayed
       unknown in the idle run.
     - high
     - Every control register is reset, data registers are not, and the
       registered reset forces open every gate that covers a reset register.
     - ``test=reset``, four-state Icarus simulation in which no control output
       is unknown after reset, the internal-rules bench, which holds every
       gate over a reset register open while ``rst_q`` is high
   * - R3
     - After a one-cycle slip, slot 8 carried a sample beat that was decoded
       as a header, giving a mode word and a spurious commit that later
       swapped the raw stores the wrong way. A packet that was cut off took
       the next header as payload.
     - medium
     - Slot-8 decoding is gated by ``aligned``, which a partial frame clears.
       Headers have bit 63 set and payload words have it clear, so a header
       inside a packet abandons the old packet with an error. Gains are sent
       one a word. A slip that keeps every beat valid is specified as
       undetectable until the next marker.
     - ``test=slip``
   * - R4
     - A marker at count 3 during the computation of the previous complete
       frame restarted the slot counter, so that frame read the weights of the
       wrong antennas, took its half-sum after two terms and left as valid and
       wrong.
     - medium
     - The compute side runs from its own step counter started at the
       handover, and a realigning marker acts on the slot counter only.
     - ``test=realign``, bit-exact comparison of every output beat
   * - R5
     - Gating the lane root in slot 8 lost antennas 7 and 15, because the
       stages after the operand registers still work in that slot.
     - medium
     - Each stage is enabled by the step's valid bit moving down the lane.
       The root gate closes only for a disabled beam or an idle or dropped
       frame, after the previous frame has drained.
     - bit-exact comparison of every output beat in ``test=workload``, the
       gated-flop and power scripts
   * - R6
     - The slot counter runs from reset, so the first marker arrived at an
       arbitrary count and was reported as misaligned in eight start-ups of
       nine.
     - low
     - A marker while not aligned aligns with no alignment error. A
       realigning marker raises an alignment error only when it drops a valid
       beat.
     - ``test=errors`` with the exact pulses, and no pulse in
       ``test=workload``, ``test=idle`` and ``test=one_beam``
   * - R7
     - Follow-pin rails on M2 and a grid on M5 over the macros were power
       wiring on signal layers, but the kit's cell rails are on M1 only.
     - low
     - The cells' M1 rails and the macros' M4 stripes join the M8 and M9
       straps by via stacks, with no power wiring on M2 to M7. The M1 rail
       drop is about 8 mV of the 21 mV allowed.
     - floorplan check in CI (power wiring on M1 rails, M8 and M9 with via
       stacks only), the ir check of ``signoff`` at 3%
   * - D1
     - The 470 ps output budget was said to ignore about 280 ps of launch
       clock insertion.
     - none
     - Not a fault. Port delays count from the mean clock arrival, so the
       insertion cancels for port registers within 30 ps of the mean.
     - timing checks of ``signoff``
   * - S1
     - A coupling write from slot 8 reaches its store in the following
       cycle, while the merge read in every slot from 0 to 7, so a coupling
       update during a merge could meet a merge read on the store's port.
     - high
     - Merge reads skip the cycle in which a configuration write reaches a
       store, and a merge read sees every write whose word was in the input
       register before the read request.
     - ``test=merge_update``
   * - S2
     - It was not defined whether a frame ends after slot 7 or slot 8. A
       complete frame followed by a marker in slot 8 could be computed or
       dropped, and a partial frame's slot-8 commit could be taken or
       ignored.
     - medium
     - A frame is judged at slot 7. A complete frame is computed even when a
       marker replaces slot 8, and a partial frame clears ``aligned`` before
       slot 8, so that slot's word is ignored.
     - ``test=realign``
   * - S3
     - A second mode word with commit = 0 before the marker could be read as
       cancelling the first one's commit, leaving the raw stores unswapped
       without any error.
     - medium
     - A commit sets a pending flag that only a marker or a reset clears.
       Later mode words replace only the beam enables.
     - ``test=swap``
   * - S4
     - A marker at the pins in the first cycle after reset was lost because
       the registered reset still cleared the input state, and the block
       ignored traffic until the next marker.
     - medium
     - The input register's valid and marker bits are qualified with the
       ``rst_n`` pin, so a marker in the first cycle with ``rst_n`` high is
       taken.
     - ``test=reset``
   * - B1
     - Type-1 payload words packed as store words can have bit 63 set, which
       holds the imaginary sign of weight 7 or 15 or a bit of weight 2, 5,
       10 or 13. With w[b][7] = -0.5j the third payload word was decoded as
       a mode-word header, so the packet was abandoned with an error and the
       enables and commit were loaded from weight bits.
     - high
     - Packets keep two weights a word with bit 63 clear, and the
       configuration decoder repacks them into six store words through a
       48-bit carry register.
     - a type-1 packet with negative imaginary parts on weights 7 and 15 in
       ``test=merge_update``
   * - B2
     - The interface still described two beams, with eight payload words at
       word 16s + 8b + n, one beat a frame, a restart window up to m+320, a
       start-up load of 542 words and a reset rule for one beat.
     - high
     - The interface is written for three beams.
     - the documents, bit-exact comparison of every output beat
   * - B3
     - A marker in ``in_q`` in the done cycle restarts the merge while the
       registered ``done`` is already high. With ``done`` at m+344, a row-8
       read at the end of that cycle went to the active bank and met step 3
       of frame 37 on the same macros.
     - medium
     - The row-8 read is made only when the swap takes place, that is, in the
       done cycle without a marker in ``in_q``.
     - markers in ``in_q`` in m+352 and m+353 in ``test=merge_update``
   * - B4
     - The done cycle m+344 was not derived. The two-beam tail of 31 cycles
       after the last request grows by 4 cycles for the twelve gain products
       of three beams and by 1 for the row-8 write, so done could not come
       before m+345.
     - medium
     - ``done`` is at m+352, 43 cycles after the last request at m+309. The
       first frame with new weights is frame 39 with regular traffic, and the
       ``merge_cycles`` figure is 359.
     - the documents, bit-exact comparison of every output beat
   * - B5
     - Beam 2's weights lie in both macros of a bank, so beam 2 alone keeps
       the whole weight-macro power. With L = 12 mW, W = 5.3 mW and S = 3 mW
       as an example, it draws 60.6% of full load.
     - medium
     - Each beam is measured alone, and the highest ratio is held to 60%.
       The bound for beam 2 alone is stated beside that for beam 0 or 1.
     - the one-beam runs of the power script (``test=one_beam``,
       ``test=one_beam1``, ``test=one_beam2``)
   * - B6
     - A reset can split the two beats of a frame. With ``rst_n`` low in
       c0+24 the first beat (c0+25) is given and the second (c0+26) is lost.
     - medium
     - The second beat is specified to need ``rst_n`` high from c0 to c0+24,
       so a frame can lose its second beat alone.
     - a reset in c0+24 in ``test=reset``
   * - B7
     - In m+354 the row-8 data of the new bank are valid together with frame
       data of the old bank, and the plan did not say where ``extra0`` and
       ``extra1`` load from.
     - low
     - Each row-8 register loads from its own bank's macro outputs, ahead of
       the bank select.
     - the documents, bit-exact comparison of every output beat
   * - B8
     - A raw weight can be torn across a committing marker, with 16 new bits
       and 8 old ones, when a packet for the store that has just become
       selected is still open.
     - low
     - Merge visibility is specified per store word, and the model
       reproduces the torn weight.
     - a torn weight in ``test=merge_update``
   * - B9
     - Internal figures were stale. The macro-side register was given as
       96 bits instead of 128 plus 16, and the placement had no room for
       lanes 4 and 5 or the row-8 registers.
     - low
     - The specification is updated, with lanes 4 and 5 between the two bank
       columns.
     - the documents, bit-exact comparison of every output beat
   * - B10
     - The deviations from the requirements (two weights per word in the raw
       stores, one beam in the second beat) were not recorded, the RTL kept
       an unverified two-beam branch, and 39,005 + 13,600 was given as about
       52,000 instead of 52,605.
     - low
     - The deviations are recorded with their reasons, the RTL accepts only
       ``BEAMS`` = 3, and the figure is corrected.
     - the documents, bit-exact comparison of every output beat
