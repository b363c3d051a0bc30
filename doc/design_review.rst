=========================
Afognak-BFC design review
=========================

Before any design work the plan was reviewed by engineers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it by reading and arithmetic and reported the faults R1 to R7 and one
non-fault, D1. A later reading of the plan gave the cases S1 to S4. Every case
is resolved in *Afognak-BFC specification* and *Afognak-BFC interface*. The
bench runs (``test=workload``, ``test=idle``, ``test=one_beam``, ``test=swap``,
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
       select, the lane enables and the output zero mask. The swap is at the
       fixed cycle m+320, and the first frame with new weights is specified
       (frame 35 with regular traffic). The model swaps at the same frame.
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
       is unknown after reset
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
     - A marker while not aligned aligns without error. A realigning marker
       raises an error only when it drops a valid beat.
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
