=============================
Afognak-BFC integration notes
=============================

The radio unit carries sixteen instances of ``bfc``, four for each 16-antenna
sub-panel. Each instance forms three beams from its sub-panel's antennas and
sends them east as partial sums. The beam sums of the instances are added
outside the block.

Views
=====

``make views`` writes the hand-off views of the final database into
build/views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``bfc.gds``
     - streamed from the final database with the platform's layer map
   * - abstract
     - ``bfc.lef``
     - pins on M4 and M5 at the die edges, supply pins on M9
   * - timing
     - ``bfc_slow.lib``, ``bfc_fast.lib``
     - one Liberty file a corner, each written in a session of its own
   * - netlist
     - ``bfc.v``
     - flat, with scan flops and clock gates
   * - parasitics
     - ``bfc_slow.spef``, ``bfc_fast.spef``
     - ASAP7 has one extraction rule set, so both are the same
   * - constraints
     - ``bfc.sdc``
     - the func mode as the flow ended with it

The constraints by mode are constraints/bfc_func.sdc (904.2 ps) and
constraints/bfc_shift.sdc (10 ns). Both are written in ps and fF, as the ASAP7
Liberty files are.

Clock, reset and scan
=====================

The block has one clock, ``clk``, at 1105.92 MHz, nine times the 122.88 Msps
sample rate, and no generated or divided clock. ``rst_n`` is synchronous and
active low, and is registered once beside its pin. Port delays count from the
mean clock arrival at the block's registers, so the top-level clock tree should
deliver ``clk`` to the block's port with the same insertion as to the
neighbouring blocks' port registers. The block's port registers lie within
30 ps of its own mean arrival.

In shift mode ``scan_en`` is 1 and ``clk`` runs at 100 MHz. The eight chains run
from ``scan_in[k]`` to ``scan_out[k]``, are within one flop of each other in
length, and invert, since the scan flop has only an inverting output.
``scan_en`` also opens every clock gate.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - func budget outside the block
     - neighbour
   * - ``in_valid``, ``in_sym``, ``in_data``
     - west
     - 362 ps input delay
     - DDC
   * - ``out_valid``, ``out_sym``, ``out_data``, ``out_err``
     - east, below the keep-out
     - 407 ps output delay
     - fronthaul packer
   * - ``clk``, ``rst_n``, ``scan_*``
     - south
     - 362 ps in, 407 ps out
     - chip control

Each input is driven by a BUFx4_ASAP7_75t_L and each output drives 5 fF.

Physical
========

The outline is a 1.5:1 rectangle. Its size is fixed at RTL freeze and given in
*Afognak-BFC specification*, section "Outline". The northeast corner, 25% of
the width by 30% of the height, is kept free for the ADC sampling-clock PLL:
it has no cells and no routing on M1 to M7, and only the block's M8 and M9
straps cross it. The top level may route over it on M8 and M9 only.

Signals and the clock use M1 to M7. The supply pins ``VDD`` and ``VSS`` are M9
straps over the whole block, joined to M8 and through via stacks to the cells'
M1 rails and the macros' M4 stripes. The specification allows 3% static drop
per rail in all, so the top level's grid must leave room for the block's own
drop, which is reported by the sign-off's ir check.

Power
=====

At TT 0.7 V 25 C the placed netlist is estimated at 26.1 mW with all three
beams running, 1.3 mW idle and 12.2 mW with beam 0 alone (run 02 in runs/).
These figures rest on the typical-only SRAM views and on placement
parasitics, so they are estimates. For IR analysis the specification assumes
3 mW for each 128x64 and 256x64 macro and 2 mW for the 256x32 macro.
