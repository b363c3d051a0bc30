=============================
Afognak-BFC integration notes
=============================

The radio unit carries sixteen instances of ``bfc``, four for each 16-antenna
sub-panel. Each instance forms three beams from its sub-panel's antennas and
sends them east as partial sums, which are added outside the block. The block
is flat, on one clock ``clk`` at 1105.92 MHz (904.2 ps), with a die of
187.164 um by 124.740 um.

The figures below come from run 11, the closing run. They are taken from its
final database (the ECO stage's result, with its SPEF) and from its sign-off
report, which gave SIGNOFF PASS with 29 checks passed. ``make integration``
writes them into build/integration, ``make power`` writes the power table and
``make check-views`` the views figures.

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
  and a driving cell would add its delay to every arc (18.0 ps at SS with the
  pin's wire, run 11).
* No port has a load. The pin capacitance and the output tables already hold
  what the parent connects, and a load in the constraints would be counted
  twice (5 fF on every pin).
* The clock uncertainty is left out, since the parent applies its own to
  ``clk``.

Each data input keeps its BUFx4_ASAP7_75t_L driving cell, so the setup and
hold arcs include its delay into the pin. A parent that times its own driver
into the pin counts that delay twice, which is pessimistic for setup and
optimistic for hold by the same amount.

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
differs only by rounding. A view written with the clock driver is off by that
driver's delay, and one from the other corner by more. The check also requires
the LEF and the GDS to give the database's outline and the same pin shapes on
the same layers, and with them the same sides.

On run 11 the check passed. The LEF and the GDS give the outline of
187.164 um by 124.740 um and the database's 154 pins in 263 shapes (66 on M4
west, 67 on M4 east, 19 on M5 south and 111 supply shapes on M9).

.. list-table::
   :header-rows: 1

   * - file
     - arcs
     - largest difference
     - clock to output, late less early
   * - ``bfc_slow.lib``
     - 450
     - 0.00 ps
     - up to 73.3 ps (``out_err`` fall)
   * - ``bfc_fast.lib``
     - 450
     - 0.00 ps
     - up to 41.3 ps (``out_err`` fall)

Pins
====

Every signal pin is a 24 nm by 84 nm shape at the die edge, on M4 on the west
and east edges and on M5 on the south edge. The north edge has no pin.
Positions are pin centres in um, from the south on the west and east edges and
from the west on the south edge. The table gives run 11's pins.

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
     - ``in_data[11]`` at 11.436
     - ``in_data[9]`` at 30.636
     - 0.096 um in 44 of 65 gaps, 0.192 um in 7
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - ``scan_in[0]`` at 0.780
     - ``scan_out[3]`` at 185.580
     - 0.096 um in 11 of 18 gaps
   * - east
     - M4
     - ``out_valid``, ``out_sym``, ``out_data``, ``out_err``
     - 67
     - ``out_data[56]`` at 20.940
     - ``out_data[11]`` at 31.500
     - 0.096 um in 49 of 66 gaps, 0.192 um in 8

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
     - 2.028
   * - ``rst_n``
     - south
     - 3.276
   * - ``scan_en``
     - south
     - 1.836
   * - ``in_valid``, ``in_sym``
     - west
     - 29.388, 29.196
   * - ``out_valid``, ``out_sym``, ``out_err``
     - east
     - 26.604, 28.908, 27.564

On the south edge the order from the west is ``scan_in[0]`` to ``scan_in[7]``
(0.780 to 1.452), ``scan_en``, ``clk`` and ``rst_n``. The scan outputs lie
together at the east end of that edge, from 184.620 to 185.580, in the order
``scan_out[0]``, ``scan_out[5]``, ``scan_out[6]``, ``scan_out[4]``,
``scan_out[2]``, ``scan_out[1]``, ``scan_out[7]`` and ``scan_out[3]``. The
data pins of the west and east edges lie in a band between 11.4 um and
31.5 um from the south edge, and the topmost east pin, ``out_data[11]``, lies
55.710 um below the keep-out.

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
``func`` with the routed parasitics (run 11). Each corner was loaded in a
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
     - 18.0
     - 417.3
     - 410.4
     - 392.5
     - 419.3
     - 26.8
   * - TT
     - 13.9
     - 312.1
     - 309.2
     - 290.8
     - 318.9
     - 28.1
   * - FF
     - 11.7
     - 252.7
     - 252.3
     - 234.9
     - 262.7
     - 27.8

The first column is the delay of the SDC's driving cell and the pin's wire up
to the tree's root buffer. The top level's own buffer takes its place, so the
tree inside the block adds 399.3 ps at SS, 298.2 ps at TT and 241.0 ps at FF
from the root buffer to the mean.

Port registers are the 134 registers that meet a functional port (``in_*``,
``out_*`` and ``rst_n``). The scan ports are left out, since ``scan_en`` is
held at 0 in ``func``. Every scan chain starts at an input register and ends
at an output register, so the 16 chain ends are among the 134. The port
register farthest from the mean is ``u_output.out_err``, clocked 24.9 ps
before it at SS, 21.2 ps at TT and 17.8 ps at FF (sign-off, run 11). These are
the sign-off's figures from unrounded arrivals, and they can differ from the
table by 0.1 ps. The latest port registers are input registers of
``u_collector.beat_data``, 2.0 ps after the mean at SS, 6.8 ps at TT and
10.0 ps at FF. Every port
register is therefore within the target of 30 ps from the mean
(*Afognak-BFC specification*, section "Timing budget") at every corner in
run 11. The sign-off's clocks check allows 45.2 ps, 5% of the period, counts
the same 134 registers and passed at every corner.

The block's own slack is met with these offsets, because its port delays count
from the mean. The sign-off gives the following worst slack in ``func`` in ps
(run 11). Paths through the SRAM macros rest on their typical-only views, so
their slack is an estimate.

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - output setup
     - output hold
   * - SS
     - +46.5
     - +36.5
     - +269.2
     - +71.5
   * - TT
     - +265.2
     - +14.2
     - +337.0
     - +45.3
   * - FF
     - +368.4
     - +1.4
     - +374.1
     - +29.5

The worst setup path at SS runs from ``u_collector.beat_sym`` to the enable of
the clock gate ``u_raw1.u_request.u_request_gate.u_icg``. Hold at FF inside the
block has +1.4 ps on a scan link, from ``u_output.out_sym`` to
``u_cfg.g_gain[14].gain_q[17]/SI`` (sign-off, run 11), so a top-level flat
analysis, which can read internal hold a few ps worse, should recheck it.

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
buffers and the port buffers. Each chain starts at an input register
(``u_collector.beat_data``) and ends at an output register
(``u_output.out_data``). The table gives run 11's chains.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - buffers
     - ``scan_out[k]`` against ``scan_in[k]``
   * - 0
     - 1,010
     - 196
     - not inverted
   * - 1
     - 1,010
     - 147
     - not inverted
   * - 2
     - 1,010
     - 163
     - not inverted
   * - 3
     - 1,009
     - 291
     - inverted
   * - 4
     - 1,009
     - 394
     - inverted
   * - 5
     - 1,009
     - 349
     - inverted
   * - 6
     - 1,009
     - 175
     - inverted
   * - 7
     - 1,009
     - 81
     - inverted

The chains were traced from each ``scan_in[k]`` through buffers and inverters
to the next scan input, and the scan flush of run 11 shifted 200 pattern bits
through all eight chains on the final netlist. Shift timing at 10 ns, with
constraints/bfc_shift.sdc and the routed parasitics, gives the following slack
in ps (run 11).

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - register to scan input
     - 9,616.2 / 36.5
     - 9,714.5 / 14.2
     - 9,764.9 / 1.4
   * - from ``scan_in``
     - 5,741.2 / 50.5
     - 5,810.9 / 23.0
     - 5,851.9 / 9.6
   * - to ``scan_out``
     - 5,847.0 / 86.5
     - 5,888.2 / 59.8
     - 5,909.9 / 42.3
   * - every path in ``shift``
     - 5,691.0 / 36.5
     - 5,777.0 / 14.2
     - 5,826.2 / 1.4

The worst hold link at TT and FF ends at ``u_cfg.g_gain[14].gain_q[17]/SI``,
the same link as in ``func``.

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
the ADC sampling-clock PLL. The database holds it as follows (run 11). No
cell and no signal wire of the block lies in it.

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
added on M2 to M7. The table gives run 11's grid.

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

The sign-off's ir check found the following static drop (run 11). It fed each
net over its M9 pin shapes (57 for VDD, 54 for VSS: each strap over its whole
length and its two ends), held ideal, at the 39.4 mW of the sign-off's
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
     - 1.44% (10.1 mV)
     - 0.53 mV
     - ``clkport_input5084`` at (5.562, 23.490)
     - 1.56% (10.9 mV)
   * - VSS
     - 2.50% (17.5 mV)
     - 0.55 mV
     - ``hold9584`` at (1.323, 23.220)
     - 0.50% (3.5 mV)

Both worst points lie at the west edge near y = 23 um, in the input port
column. The specification allows 3% static drop per rail in all. Because the
block's figure assumes an ideal voltage along every M9 strap, the chip's grid
must hold each strap within the rest of the budget along its whole length,
and the drop from the chip's supply to the straps counts against it. VSS is
the tight rail, with 0.50% (3.5 mV) left for the chip's grid.

Power
=====

``make power`` gives the block's power at TT, 0.7 V, 25 C on the final
netlist with its SPEF (run 11). The SRAM macros have typical-only views, so
every figure here is an estimate.

Each workload is measured in a steady window and, where the run has one, in a
merge window that holds the 354 cycles from the cycle that takes a marker to
the load of the row-8 register after the swap. The merge window is weighted
354 / 39,000 = 0.91% and the steady window the rest, as in a symbol of real
length. The idle run has no samples, so it has no merge window.

An unnamed cell belongs to a unit when every named cell (register, clock gate,
macro) that its output reaches through unnamed logic belongs to that unit, and
is shared otherwise. Registers outside the units, the request registers of the
raw and coupling stores and cells that reach a port are shared. The clock tree
is every buffer, inverter and clock gate driven from ``clk`` through the same.

.. list-table::
   :header-rows: 1

   * - mW (share of total)
     - full load
     - idle
     - one beam
   * - total
     - 30.569
     - 2.547
     - 15.008
   * - internal
     - 20.122 (65.8%)
     - 0.994 (39.0%)
     - 9.662 (64.4%)
   * - switching
     - 9.387 (30.7%)
     - 0.443 (17.4%)
     - 4.258 (28.4%)
   * - leakage
     - 1.060 (3.5%)
     - 1.110 (43.6%)
     - 1.088 (7.2%)
   * - clock tree
     - 5.007 (16.4%)
     - 1.291 (50.7%)
     - 2.828 (18.8%)
   * - macros
     - 6.338 (20.7%)
     - 0.902 (35.4%)
     - 3.764 (25.1%)
   * - collector
     - 1.247 (4.1%)
     - 0.106 (4.1%)
     - 1.250 (8.3%)
   * - lanes
     - 15.777 (51.6%)
     - 0.096 (3.8%)
     - 5.615 (37.4%)
   * - merge engine
     - 0.148 (0.5%)
     - 0.069 (2.7%)
     - 0.147 (1.0%)
   * - weights
     - 0.410 (1.3%)
     - 0.011 (0.4%)
     - 0.198 (1.3%)
   * - configuration
     - 0.085 (0.3%)
     - 0.004 (0.2%)
     - 0.086 (0.6%)
   * - control
     - 0.227 (0.7%)
     - 0.028 (1.1%)
     - 0.196 (1.3%)
   * - output
     - 0.740 (2.4%)
     - 0.023 (0.9%)
     - 0.351 (2.3%)
   * - shared
     - 0.590 (1.9%)
     - 0.017 (0.7%)
     - 0.574 (3.8%)

The windows behind the totals are as follows.

.. list-table::
   :header-rows: 1

   * - mW, by window
     - full load, steady
     - full load, merge
     - idle, steady
     - one beam, steady
     - one beam, merge
   * - cycles
     - 3460 to 3640
     - 3646 to 4000
     - 3256 to 5470
     - 3460 to 3640
     - 3646 to 4000
   * - weight
     - 99.09%
     - 0.91%
     - 100.00%
     - 99.09%
     - 0.91%
   * - total
     - 30.449
     - 43.625
     - 2.547
     - 14.895
     - 27.363
   * - clock tree
     - 4.989
     - 6.965
     - 1.291
     - 2.811
     - 4.687
   * - macros
     - 6.317
     - 8.680
     - 0.902
     - 3.743
     - 6.029
   * - merge engine
     - 0.075
     - 8.177
     - 0.069
     - 0.074
     - 8.066

.. list-table::
   :header-rows: 1
   :widths: 40 12 34 14

   * - target
     - limit
     - measured
     - result
   * - idle / full load
     - 15%
     - 8.3% (2.547 of 30.569 mW)
     - pass
   * - one beam / full load
     - 60%
     - 49.1% (15.008 of 30.569 mW)
     - pass
   * - flops behind a clock gate
     - 90%
     - 98.7% (7,974 of 8,075)
     - pass
   * - macros behind a clock gate
     - every macro
     - 7 of 7
     - pass

The sign-off's power check gives 39.36 mW on the workload test (run 11). It
adds 20.0 mW for the seven macros, from the specification's figures, to
19.36 mW of Liberty power, and its activity covers the whole workload run from
reset on. Of the 5,565 cycles of that run, 3,456 (62.1%) come before the first
frame with beams on, while the configuration loads, and 1,416 of the other
2,109 (67.1%) lie in 4 merge windows, against 0.91% of a real symbol.
Weighting the windows above by these shares, with the idle window standing in
for the configuration load, gives about 16.5 mW of Liberty power for that run.
This is a rough check only, since the configuration load also runs the
collector, the decoder and the first merge, and it falls 2.9 mW short of the
sign-off's 19.36 mW. With the sign-off's macro allowance the full load above
would be 50.569 mW.
