=============================
Afognak-BFC integration notes
=============================

The radio unit carries sixteen instances of ``bfc``, four for each 16-antenna
sub-panel. Each instance forms three beams from its sub-panel's antennas and
sends them east as partial sums, which are added outside the block. The block
is flat, on one clock ``clk`` at 1105.92 MHz (904.2 ps), with a die of
187.164 um by 124.740 um.

The figures below come from run 07, from its final database (the ECO variant,
with its SPEF) and its sign-off report, and are written by
``make integration`` into build/integration. They will be replaced by the
closing run's figures.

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
     - signal pins on M4 and M5 at the die edges, supply pins on M9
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

Pins
====

Every signal pin is a 24 nm by 84 nm shape at the die edge, on M4 on the west
and east edges and on M5 on the south edge. The north edge has no pin.
Positions are pin centres in um, from the south on the west and east edges and
from the west on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 8 7 27 6 17 17 18

   * - edge
     - layer
     - ports
     - pins
     - first
     - last
     - pitch
   * - west
     - M4
     - ``in_valid``, ``in_sym``, ``in_data``
     - 66
     - ``in_data[25]`` at 78.636
     - ``in_data[29]`` at 115.980
     - 0.096 um in 28 of 65 gaps, wider elsewhere
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - ``scan_in[0]`` at 0.780
     - ``scan_out[0]`` at 84.012
     - 0.096 um in 10 of 18 gaps
   * - east
     - M4
     - ``out_valid``, ``out_sym``, ``out_data``, ``out_err``
     - 67
     - ``out_data[42]`` at 20.940
     - ``out_err`` at 86.124
     - 0.096 um in 25 of 66 gaps, 0.192 um in 16

The pin placer orders the pins of a bus by the places of the registers behind
them, not by bit, so the order on each edge must be taken from the pin list,
which ``make integration`` writes to build/integration/pins.csv with each pin's
edge, layer, position and box. The single-bit ports lie as follows.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - position
   * - ``clk``
     - south
     - 58.380
   * - ``rst_n``
     - south
     - 80.172
   * - ``scan_en``
     - south
     - 1.932
   * - ``in_valid``, ``in_sym``
     - west
     - 93.900, 93.996
   * - ``out_valid``, ``out_sym``, ``out_err``
     - east
     - 40.428, 77.580, 86.124

On the south edge the order from the west is ``scan_in[0]`` to ``scan_in[7]``
(0.780 to 1.452), ``scan_out[4]``, ``scan_out[5]``, ``scan_out[2]``,
``scan_en``, ``scan_out[6]`` (4.236), ``scan_out[7]`` (35.148),
``scan_out[3]`` (51.852), ``clk``, ``scan_out[1]`` (77.772), ``rst_n`` and
``scan_out[0]``. The topmost east pin, ``out_err``, lies 1.086 um below the
keep-out.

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

Each input is driven by a BUFx4_ASAP7_75t_L and each output drives 5 fF. In
``shift`` every port has 4 ns on each side.

Clock
=====

The block has one clock, ``clk``, at 1105.92 MHz, nine times the 122.88 Msps
sample rate, and no generated or divided clock. Port delays count from the
mean clock arrival at the block's registers, so the budgets above hold only if
the top level's tree brings ``clk`` to the block's pin early by the block's
insertion delay, so that the block's mean arrival meets the arrival at the
neighbours' port registers. The table gives the arrivals in ps after the edge
at the pin, midway between early and late, as the port delays count them, in
``func`` with the routed parasitics (run 07). Each corner was loaded in a
session of its own.

.. list-table::
   :header-rows: 1

   * - corner
     - root buffer input
     - mean of 8,075 registers
     - port registers, mean
     - earliest
     - latest
     - spread
   * - SS
     - 28.6
     - 389.6
     - 412.6
     - 392.1
     - 444.8
     - 52.7
   * - TT
     - 22.4
     - 289.0
     - 307.2
     - 292.6
     - 330.8
     - 38.2
   * - FF
     - 19.3
     - 232.6
     - 248.0
     - 236.1
     - 267.9
     - 31.8

The first column is the delay of the SDC's driving cell and the pin's wire up
to the tree's root buffer. The top level's own buffer takes its place, so the
tree inside the block adds 361.0 ps at SS, 266.6 ps at TT and 213.3 ps at FF
from the root buffer to the mean.

Port registers are the 134 registers that meet a functional port (``in_*``,
``out_*`` and ``rst_n``). The scan ports are left out, since ``scan_en`` is
held at 0 in ``func``. Every port register is clocked later than the mean, and
the latest lies 55.2 ps after it at SS (``u_collector.beat_data[62]``),
41.8 ps at TT (the same register) and 35.3 ps at FF (``u_output.out_err``).
The target of 30 ps from the mean (*Afognak-BFC specification*, section
"Timing budget") is therefore missed at every corner in run 07. The sign-off's
clocks check allows 45.2 ps, 5% of the period, and failed at SS. It counts 150
port registers, as many as these 134 and the 16 scan chain ends. The block's
own slack is met with these offsets, because its port delays count from the
mean.

Reset
=====

``rst_n`` is synchronous and active low, and is timed as an input with the
362 ps budget. It is registered once beside its pin into ``rst_q``, the
synchronous reset of every unit, so ``clk`` must run during reset. One cycle
low is enough: ``rst_n`` low in cycle x clears the control registers at the
end of cycle x+1, so ``out_valid``, ``out_sym`` and ``out_err`` are low from
cycle x+2. Until the first reset has acted, every output is unknown. While
``rst_q`` is high every clock gate in front of a reset register is held open.

Data registers are not reset, and among them is ``out_data``, which must be
read only with ``out_valid``. The stores, gains and SRAM contents keep their
values through a reset.

``in_valid`` and ``in_sym`` are qualified with the ``rst_n`` pin itself, so
no beat is taken in a cycle in which ``rst_n`` is low. After reset the block
takes no beat until a marker, and a marker at the pins in the first cycle with
``rst_n`` high is taken and aligns the block. Every beam stays disabled after
reset, and frames give zero beams, until a mode word is taken after the first
marker and the merge of a later marker is done. The full rules are in
*Afognak-BFC specification*, section "Reset", and *Afognak-BFC interface*,
section "Reset".

Scan
====

In ``shift`` ``scan_en`` is 1 and ``clk`` runs at 100 MHz. ``scan_en`` also
opens every clock gate, and it must be held at 0 in functional operation. The
eight chains run from ``scan_in[k]`` to ``scan_out[k]`` through all 8,075
flops. Every flop is an ``SDFHx1``, which has only the inverting output QN, so
each stage inverts, and a chain of even length gives its input back
uninverted. No inverter lies on a chain. The buffers on a chain are hold
buffers and the port buffers.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - buffers
     - ``scan_out[k]`` against ``scan_in[k]``
   * - 0
     - 1,010
     - 238
     - not inverted
   * - 1
     - 1,010
     - 164
     - not inverted
   * - 2
     - 1,010
     - 256
     - not inverted
   * - 3
     - 1,009
     - 478
     - inverted
   * - 4
     - 1,009
     - 556
     - inverted
   * - 5
     - 1,009
     - 336
     - inverted
   * - 6
     - 1,009
     - 247
     - inverted
   * - 7
     - 1,009
     - 140
     - inverted

The chains were traced from each ``scan_in[k]`` through buffers and inverters
to the next scan input, and the run's scan flush shifted a pattern through all
eight on the routed netlist. Shift timing at 10 ns, with constraints/bfc_shift.sdc
and the routed parasitics, gives the following slack in ps (run 07).

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - register to scan input
     - 9,578.9 / 24.8
     - 9,701.8 / 15.5
     - 9,771.5 / 8.2
   * - from ``scan_in``
     - 5,742.5 / 22.7
     - 5,809.9 / 21.3
     - 5,847.7 / 13.3
   * - to ``scan_out``
     - 5,693.8 / 97.8
     - 5,771.6 / 62.5
     - 5,816.0 / 44.2
   * - every path in ``shift``
     - 5,672.8 / 22.4
     - 5,764.8 / 15.5
     - 5,812.0 / 6.0

The kit's clock gate carries a condition on its clock arc that leaves every
gated register without a clocked check in OpenSTA once ``scan_en`` is held at
1. The shift figures were therefore taken with that condition removed from
the sequential libraries, as the sign-off does, and they equal the sign-off's.
A top-level shift analysis with the kit's libraries as they lie would miss
every chain link behind a gate. The switch of ``scan_en`` between shift and
capture is not constrained in either mode.

Keep-out
========

The northeast corner, 25% of the width by 30% of the height, is kept free for
the ADC sampling-clock PLL. The database holds it as follows (run 07).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - box
     - x 140.346 to 187.164 um, y 87.210 to 124.740 um (46.818 um by 37.530 um)
   * - placement blockage
     - hard, over the whole box, and no rows
   * - routing blockages
     - M1 to M7, over the whole box
   * - block wiring over it
     - the block's own straps: five VDD and four VSS on M9, two VDD and one VSS on M8

The top level may route over the keep-out on M8 and M9 only, and must keep
clear of the block's straps there.

Power grid
==========

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, each over the
full height of the die. The straps are joined to M8, through via stacks to the
cells' M1 rails, and from above to the macros' M4 stripes. No supply wiring is
added on M2 to M7.

.. list-table::
   :header-rows: 1

   * - layer
     - net
     - wiring
     - width
     - pitch
     - place
   * - M9
     - VDD
     - 19 vertical straps, the block's pins
     - 1.2 um
     - 10 um
     - centres at x = 3.08 + 10 k um
   * - M9
     - VSS
     - 18 vertical straps, the block's pins
     - 1.2 um
     - 10 um
     - centres at x = 8.08 + 10 k um
   * - M8
     - VDD, VSS
     - six horizontal straps each, the upper two in pieces beside the macros
     - 0.3 um
     - 19.98 um
     - across the core
   * - M1
     - VDD, VSS
     - cell rails, 227 and 228
     - 18 nm
     - 0.54 um
     - every row

The sign-off's ir check found the following static drop (run 07). It fed each
net over its M9 pin shapes (57 for VDD, 54 for VSS: each strap over its whole
length and its two ends), held ideal, at the 38.7 mW of the sign-off's
workload at TT, 0.7 V. That power includes 24.1 mW for the macros, which the
check takes from their typical-only views and the specification's 3 mW for
each ``fakeram7_128x64`` and ``fakeram_256x64`` and 2 mW for the
``fakeram7_256x32``, so these drop figures are estimates.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - average drop
     - worst at
     - left for the chip's grid of 3% (21 mV)
   * - VDD
     - 1.79% (12.50 mV)
     - 0.51 mV
     - ``clkbuf_3_5__f_u_ctrl.pipe_clk`` at (90.126, 80.730)
     - 1.21% (8.5 mV)
   * - VSS
     - 1.18% (8.28 mV)
     - 0.52 mV
     - ``hold5845`` at (112.941, 100.980)
     - 1.82% (12.7 mV)

The specification allows 3% static drop per rail in all. Because the block's
figure assumes an ideal voltage along every M9 strap, the chip's grid must
hold each strap within the rest of the budget along its whole length, and the
drop from the chip's supply to the straps counts against it.

Power
=====

The table of the block's power at TT, 0.7 V, 25 C on the routed netlist, with
all three beams, idle and one beam, comes from ``make power`` and is added
here with its run.
