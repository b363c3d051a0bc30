=============================
Afognak-BFC integration notes
=============================

The radio unit carries sixteen instances of ``bfc``, four for each 16-antenna
sub-panel. Each instance forms three beams from its sub-panel's antennas and
sends them east as partial sums. The beam sums of the instances are added
outside the block.

Views
=====

``make views`` writes the hand-off views of the final database (the ECO
stage's result) into build/views. It reads only that database and rebuilds no
stage. ``make check-views`` compares the views with the database.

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
     - func mode, one corner loaded in each writing session
   * - netlist
     - ``bfc.v``
     - flat, with scan flops and clock gates
   * - parasitics
     - ``bfc.spef``
     - ASAP7 has one extraction rule set, so one file serves both corners
   * - constraints
     - ``bfc_func.sdc``, ``bfc_shift.sdc``
     - each mode's constraints as read on the routed block at SS

The written constraints give the port delays against the clock pin of the
register nearest the block's mean clock arrival (``-reference_pin``), so they
time the block on its own and cannot be applied at the top level as they
stand. The source constraints are constraints/bfc_func.sdc (904.2 ps) and
constraints/bfc_shift.sdc (10 ns). Both are written in ps and fF, as the ASAP7
Liberty files are.

Timing models
-------------

The Liberty files are written by ``write_timing_model`` from the func
constraints with these changes, which the parent needs:

* ``clk`` has no driving cell. The parent drives the pin from its own tree,
  and a driving cell would add its delay (about 25 ps at SS, run 07) to every arc.
* No port has a load. The pin capacitance and the output tables already hold
  what the parent connects, and a load in the constraints would be counted
  twice (5 fF on every pin).
* The clock uncertainty is left out, since the parent applies its own to
  ``clk``.

Each data input keeps its BUFx4_ASAP7_75t_L driving cell, so the setup and
hold arcs include its delay into the pin (about 25 ps at SS, run 07). A parent that
times its own driver into the pin counts that delay twice, which is pessimistic
for setup and optimistic for hold by the same amount.

``write_timing_model`` leaves out the timing derates (5% on cells and nets,
10% on the SRAM macros). The setup and hold arcs are therefore set again from
the block's own derated slacks at each input, and the clock-to-output tables
are scaled so that they give the block's derated arrival at 5 fF.
``bfc_slow.lib`` carries the late arrival at the outputs, for setup at the
parent. ``bfc_fast.lib`` carries the early arrival, for hold. The clock tree
insertion delays on ``clk`` and the output transitions are as the model wrote
them, without derates. ``scan_en`` has no arc, since the func mode holds it
at 0.

``make check-views`` times the routed block again at each corner alone, on the
final database with its SPEF and from the same constraints, reads the slack
at each port, and requires every arc of each Liberty file to
lie within 5 ps of it. Setup and hold arcs are single values, and
the clock-to-output table is read at the constraints' 5 fF, so an honest view
differs only by rounding. A view written with the clock driver is off by about 20 ps
(run 07), and one from the other corner by more. The check also requires the LEF
and the GDS to give the database's outline and the same pin shapes on the same
layers, and with them the same sides.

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
