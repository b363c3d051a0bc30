=============================
Afognak-BFC integration notes
=============================

The radio unit carries sixteen instances of ``bfc``, four for each 16-antenna
sub-panel. Each instance forms three beams from its sub-panel's antennas and
sends them east as partial sums, which are added outside the block. The block
is flat, on one clock ``clk`` at 1105.92 MHz (904.2 ps), with a die of
187.164 um by 124.740 um.

The figures below come from run 15, which built release 1.1 from a clean
tree. They are taken from its final database (the ECO stage's result, with its
SPEF) and from its sign-off report, which gave SIGNOFF PASS with 29 checks
passed. The sign-off ran from a later commit that changes no stage input. A
figure marked run 11 has no counterpart among run 15's reports and is that of
release 1.0's closing run. ``make integration`` writes the figures into
build/integration, ``make power`` writes the power table and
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
   * - timing, func
     - ``bfc_slow.lib``, ``bfc_fast.lib``
     - func mode at 904.2 ps, one corner loaded in each writing session
   * - timing, shift
     - ``bfc_shift_slow.lib``, ``bfc_shift_fast.lib``
     - shift and capture at the 10 ns test clock, ``scan_en`` free
   * - netlist
     - ``bfc.v``
     - flat, with scan flops and clock gates
   * - parasitics
     - ``bfc.spef``
     - ASAP7 has one extraction rule set, so one file serves both corners
   * - constraints, parent level
     - ``bfc_func_parent_slow.sdc``, ``_typical``, ``_fast`` and the same for
       ``bfc_shift_parent``
     - port budgets counted from the edge at the ``clk`` pin, one file per
       mode and corner
   * - constraints, block level
     - ``bfc_func_block.sdc``, ``bfc_shift_block.sdc``
     - each mode's constraints as signed off, read on the routed block at SS

The LEF's obstructions cover the die less the keep-out on every layer the
block occupies (LVTN, LVTP, SLVTN, SLVTP and M1 to M9), as two rectangles a
layer. Inside the keep-out the LEF holds only the block's own M8 and M9
shapes, taken from the final database and cut at the keep-out's edge: the M8
straps (two VDD, one VSS) and the M9 straps (five VDD, five VSS). The via pads
between them lie within the straps and are left out. The top level can
therefore place the PLL in the keep-out and cross it on M8 and M9 between the
straps. Release 1.0's LEF had one obstruction over the whole die on every
layer, keep-out included.

The parent times its paths into and out of the block with the Liberty files
and budgets them with the parent-level constraints. The block-level files give
the port delays against the clock pin of the register nearest the block's mean
clock arrival (``-reference_pin``). They reproduce the block's own sign-off
and cannot be applied at the top level. The source constraints are
constraints/bfc_func.sdc (904.2 ps) and constraints/bfc_shift.sdc (10 ns).
All files are in ps and fF, as the ASAP7 Liberty files are.

Timing models
-------------

The Liberty files are written by ``write_timing_model`` from each mode's
constraints, with these changes:

* No port has a driving cell. The parent times its own driver into each data
  pin and its own tree into ``clk``. Release 1.0 kept a BUFx4_ASAP7_75t_L on
  the data inputs, which added 7.7 ps to the setup arc of ``in_data[0]`` at
  SS (run 11) and made a parent that times its own driver optimistic for hold.
* No port has a load. The pin capacitance and the output tables already hold
  what the parent connects.
* The clock uncertainty is left out, since the parent applies its own.
* In the shift views ``scan_en`` is not held, so it has setup and hold arcs
  (to the scan flops and the clock gates). In the func views it is held at 0
  and has no arc. ``scan_in`` and ``scan_out`` have arcs in both.

``write_timing_model`` leaves out the timing derates (5% on cells and nets,
10% on the SRAM macros) and times every check at an ideal input slew. The
arcs are therefore measured again from the block's own derated slacks and
written as tables.

.. list-table::
   :header-rows: 1

   * - arcs
     - first index
     - second index
   * - setup and hold
     - slew at ``clk``: 0, 20, 40, 80, 160 ps
     - slew at the data pin: 0, 10, 20, 40, 80 ps
   * - clock to output
     - slew at ``clk``: 0, 20, 40, 80, 160 ps
     - load: 1.44 to 92.16 fF

Each slew is measured with the other one ideal, and a table entry adds both
changes, since the data and the clock reach the capturing register through
different cells. The clock-to-output tables are those of
``write_timing_model``, scaled to the block's derated arrival at 5 fF. The
output transitions are as ``write_timing_model`` wrote them and do not depend
on the clock slew. On run 15 at SS, each ps of slew at a data pin moves setup
and hold by about 0.3 ps, and 40 ps of slew at ``clk`` moves every arc by about
5 ps, so single values at an ideal slew are not enough.

``bfc_slow.lib`` and ``bfc_shift_slow.lib`` carry the late arrival at the
outputs, for setup at the parent. ``bfc_fast.lib`` and ``bfc_shift_fast.lib``
carry the early arrival, for hold. Output hold at SS and output setup at FF
are therefore not modelled, and neither is TT. On run 15 the model differs from
the flat timing there by up to 78.0 ps (output hold at SS) and 47.0 ps (output
setup at FF), both at ``out_err``. The clock tree arcs on ``clk``
(``min_clock_tree_path``, ``max_clock_tree_path``) are as
``write_timing_model`` wrote them, at an ideal slew and without derates. Slews
beyond the table are extrapolated.

``make check-views`` builds a parent netlist from the block's port list into
build/flow/check_parent. It holds the block as ``u_bfc`` and one
DFFHQNx1_ASAP7_75t_L on the far side of every port bit, launching into each
input and capturing each output. Every register and the block take ``clk``
from one parent port, which is driven by a BUFx12_ASAP7_75t_L so that ``clk``
reaches the block with a real slew (89 ps at SS in run 11). The parent is
timed at SS and at FF, each corner in a session of its own, once with the
Liberty file and once flat with the block's netlist and SPEF (read with
``-path u_bfc``).
The SPEF leaves the parent's register pin off every port net, so each port net
is written again at the parent level with that pin at the port node. The
block's derates apply to the parent's registers in both timings and to the
block's cells and nets in the flat one. The model instance is exempt, because
its arcs already hold them. Setup and hold slack of every port path, rising
and falling, must agree within 5 ps, and a path timed in one timing only, a missing file or a session
that fails makes the check fail. The LEF and the GDS must give the database's
outline and the same pin shapes on the same layers, and with them the same
sides. No obstruction of the LEF may reach into the keep-out except as one of
the block's own shapes there, the LEF must cover each of those shapes with an
obstruction or a pin, and every layer in use must be covered outside the
keep-out.

On run 15 the check passed. The LEF and the GDS give the outline of
187.164 um by 124.740 um and the database's 154 pins in 269 shapes (66 on M4
west, 67 on M4 east, 19 on M5 south and 117 supply shapes on M9). In the
keep-out the block has 18 shapes on M8 (3 straps and 15 via pads) and 45 on
M9 (10 straps, 15 via pads and 20 pin shapes of the straps). The LEF has 2
obstruction rectangles on each of the VT layers and M1 to M7, 5 on M8 (3 of
them in the keep-out) and 12 on M9 (10 in the keep-out). Release 1.0's LEF
fails the check on all 13 layers (run 11).

The table gives the differences as the model less the flat timing. In the
check's parent the registers take ``clk`` at the pin, about one insertion delay
ahead of the block's registers, so the hold slack of the input paths is
negative there.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - port paths
     - largest difference
     - worst setup, flat / model
     - worst hold, flat / model
   * - ``bfc_slow.lib``
     - SS
     - 450
     - +3.70 ps (``in_data[6]`` hold, falling)
     - +196.4 / +197.7 ps
     - -303.3 / -299.8 ps
   * - ``bfc_fast.lib``
     - FF
     - 450
     - +2.91 ps (``in_data[6]`` hold, falling)
     - +995.1 / +993.5 ps
     - -205.1 / -202.3 ps
   * - ``bfc_shift_slow.lib``
     - SS
     - 454
     - +4.47 ps (``scan_en`` hold, falling)
     - +9292.2 / +9293.5 ps
     - -310.3 / -305.9 ps
   * - ``bfc_shift_fast.lib``
     - FF
     - 454
     - +3.32 ps (``scan_en`` hold, falling)
     - +9753.7 / +9752.1 ps
     - -205.1 / -202.3 ps

The worst setup paths are at ``out_err`` at SS in both modes, and at
``rst_n`` (func) and ``scan_en`` (shift) at FF. The worst hold paths are at
``rst_n`` (func) and ``scan_en`` (shift) at SS, and at ``in_data[29]`` at FF.
In run 11 the remaining differences were traced to the pin capacitance, which
the model lumps. There ``in_valid`` hold gave the largest difference, and the
parent's register reached ``in_valid`` 1.6 ps later at SS with the model
(1.34 fF against an effective 1.20 fF on the wire), and the ``clk`` wire
behind the parent's buffer added a little more than behind the ideal driver
the model was measured with. The Liberty files of
release 1.0 fail the check with 568 differences above 5 ps (run 11): input
hold up to 10.8 ps optimistic and output setup 11.1 ps optimistic at SS, and
input hold 5.5 ps optimistic at FF.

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

The budgets count from the block's mean clock arrival, with 0 ps on the hold
side. In the block-level files each input is driven by a BUFx4_ASAP7_75t_L and
each output drives 5 fF. In ``shift`` every port has 4 ns on each side.

The parent-level files give the same budgets from the edge at the ``clk`` pin,
with no driving cell on ``clk``, so they hold the block's clock insertion. The
block-level files count each port delay from the register nearest the mean
(``-reference_pin``), at that register's late arrival for the max delays and
its early arrival for the min delays. The parent-level files take the same
two arrivals of the register nearest the mean in the writing session, which
has the routed parasitics and one corner loaded. The arrival is added to the
input delays and taken from the output delays. Each file names
its register and arrivals in its first lines, and ``make views`` reads every
file back on the block. All values are in ps (run 15).

.. list-table::
   :header-rows: 1

   * - corner
     - mean of 8,075 registers
     - reference, late / early
     - func input, max / min
     - func output, max / min
     - shift input, max / min
     - shift output, max / min
   * - SS
     - 413.8
     - 444.8 / 382.8
     - 806.8 / 382.8
     - -37.8 / -382.8
     - 4444.8 / 382.8
     - 3555.2 / -382.8
   * - TT
     - 312.1
     - 334.7 / 289.5
     - 696.7 / 289.5
     - 72.3 / -289.5
     - 4334.7 / 289.5
     - 3665.3 / -289.5
   * - FF
     - 254.5
     - 272.9 / 236.2
     - 634.9 / 236.2
     - 134.1 / -236.2
     - 4272.9 / 236.2
     - 3727.1 / -236.2

The reference registers are ``g_lane[5].u_lane.u_cmul.im_two_q[0]`` at SS,
``g_lane[5].u_lane.u_cmul.re_carry_q[26]`` at TT and
``g_lane[5].u_lane.u_cmul.re_neg_q[5]`` at FF. Run 15's block-level func
file counts from the SS register as well, but its block-level shift file
counts from ``u_collector.beat_data[8]``, a port register about 12 ps after
the mean, although the tree is the same in both modes. The cause was not
traced. Against the shift budgets of 4 ns it is small. The mean differs from the tree figures of the
Clock section (411.4, 307.4 and 248.7 ps past the root buffer) because those
were taken behind the block-level files' BUFx4 on ``clk`` and its slew.

The two kinds of file were compared on the block in run 11 only. Applied to
the block at SS with the block's derates, the parent-level func file gave the
worst port setup slack of the block-level file within 0.5 ps (inputs +259.2
against +258.7 ps, outputs +252.5 against +253.0 ps). Hold differed by
7.5 ps, better at the inputs (+47.3 against +39.8 ps) and worse at the outputs
(+86.2 against +93.7 ps), because the block-level file was read with the BUFx4
on ``clk`` and took another reference register
(``u_merge.g_beam[1].u_cmul.im_carry_q[19]``, early at 367.3 ps with the
driver's delay). TT and FF were not compared this way.

Clock
=====

The block has one clock, ``clk``, at 1105.92 MHz, nine times the 122.88 Msps
sample rate, and no generated or divided clock. Port delays count from the
mean clock arrival at the block's registers, so the budgets above hold only if
the top level's tree brings ``clk`` to the block's pin early by the block's
insertion delay, so that the block's mean arrival meets the arrival at the
neighbours' port registers. The table gives the arrivals in ps after the edge
at the pin, midway between early and late, as the port delays count them, in
``func`` with the routed parasitics (run 15). Each corner was loaded in a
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
     - 18.1
     - 429.5
     - 427.9
     - 417.8
     - 441.2
     - 23.4
   * - TT
     - 13.9
     - 321.3
     - 321.8
     - 313.8
     - 333.2
     - 19.4
   * - FF
     - 11.8
     - 260.5
     - 262.7
     - 255.6
     - 272.9
     - 17.3

The first column is the delay of the SDC's driving cell and the pin's wire up
to the tree's root buffer. The top level's own buffer takes its place, so the
tree inside the block adds 411.4 ps at SS, 307.4 ps at TT and 248.7 ps at FF
from the root buffer to the mean.

Port registers are the 134 registers that meet a functional port (``in_*``,
``out_*`` and ``rst_n``). The scan ports are left out, since ``scan_en`` is
held at 0 in ``func``. Every scan chain starts at an input register and ends
at an output register, so the 16 chain ends are among the 134. The port
registers lie on both sides of the mean. The output registers of ``u_output``
are the earliest, ``u_output.out_data[63]`` 11.7 ps before the mean at SS and
7.5 ps at TT, and ``u_output.out_valid`` 4.9 ps at FF. The input registers of
``u_collector.beat_data`` are the latest, 11.7 ps after the mean at SS,
11.9 ps at TT and 12.4 ps at FF. The sign-off gives the port register farthest
from the mean as ``u_output.out_data[63]``, 11.8 ps before it at SS, and
``u_collector.beat_data[8]``, 11.8 ps after it at TT and 12.4 ps at FF. These
are taken from unrounded arrivals and can differ from the table by 0.1 ps.
Every port register is therefore within the target of 30 ps from the mean
(*Afognak-BFC specification*, section "Timing budget") at every corner in
run 15. The sign-off's clocks check allows 45.2 ps, 5% of the period, counts
the same 134 registers and passed at every corner. The same check limits the
clock slew at the register pins to 60 ps at TT, and the worst is 59.3 ps at
``u_collector.beat_data[8]/CLK``.

The block's own slack is met with these offsets, because its port delays count
from the mean. The sign-off gives the following worst slack in ``func`` in ps
(run 15). Paths through the SRAM macros rest on their typical-only views, so
their slack is an estimate.

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - output setup
     - output hold
   * - SS
     - +20.8
     - +17.0
     - +222.7
     - +78.5
   * - TT
     - +257.2
     - +10.8
     - +296.9
     - +53.1
   * - FF
     - +363.9
     - +1.6
     - +340.8
     - +38.9

The worst setup path at SS runs inside a lane, from
``g_lane[5].u_lane.u_cmul.re_one_q[4]`` to
``g_lane[5].u_lane.u_cmul.re_carry_q[16]/D``. The worst hold at SS is a scan
link, from ``u_weights.u_weff0_a.u_request.wdata_q[35]`` to
``u_weights.beam2_q[24]/SI``. Hold at TT and FF is worst on the write from the
merge engine into the weights, from ``u_merge.g_part[4].part_q[11]`` to
``u_weights.u_weff1_b.u_request.wdata_q[11]/D``, with +1.6 ps at FF. A
top-level flat analysis, which can read internal hold a few ps worse, should
recheck it.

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
(``u_output.out_data``). The table gives run 15's chains.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - buffers
     - ``scan_out[k]`` against ``scan_in[k]``
   * - 0
     - 1,010
     - 28
     - not inverted
   * - 1
     - 1,010
     - 55
     - not inverted
   * - 2
     - 1,010
     - 48
     - not inverted
   * - 3
     - 1,009
     - 42
     - inverted
   * - 4
     - 1,009
     - 33
     - inverted
   * - 5
     - 1,009
     - 71
     - inverted
   * - 6
     - 1,009
     - 43
     - inverted
   * - 7
     - 1,009
     - 31
     - inverted

The chains were traced on run 15's final database from each ``scan_in[k]``
through buffers and inverters to the next scan input. The scan flush
shifted 200 pattern bits through all eight chains of run 15's final netlist
and passed. Shift timing at 10 ns, with constraints/bfc_shift.sdc and the routed
parasitics, gives the following slack in ps (run 15).

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - register to scan input
     - 9,612.6 / 17.0
     - 9,713.7 / 11.4
     - 9,771.6 / 3.9
   * - from ``scan_in``
     - 5,742.4 / 51.9
     - 5,811.7 / 27.6
     - 5,849.7 / 14.7
   * - to ``scan_out``
     - 5,857.9 / 89.3
     - 5,892.6 / 60.8
     - 5,911.8 / 44.7
   * - every path in ``shift``
     - 5,688.0 / 17.0
     - 5,773.7 / 10.8
     - 5,821.7 / 1.6

The worst hold link at SS ends at ``u_weights.beam2_q[24]/SI``, the same link
as in ``func``, and at TT and FF it ends at
``g_lane[5].u_lane.u_cmul.im_carry_q[13]/SI``. Over every path in ``shift``,
hold at TT and FF is worst at ``u_weights.u_weff1_b.u_request.wdata_q[11]/D``,
as in ``func``, and setup is worst at ``u_collector.beat_sym/D`` at every
corner.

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
the ADC sampling-clock PLL. The database holds it as follows (run 15). No
cell and no signal wire of the block lies in it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - box
     - x 140.346 to 187.164 um, y 87.210 to 124.740 um (46.818 um by 37.530 um)
   * - placement blockage
     - hard, over the whole box, and no rows (check-final, run 15)
   * - routing blockages
     - M1 to M7, over the whole box
   * - block wiring over it
     - the block's own straps: five VDD and five VSS on M9, two VDD and one VSS on M8

The top level may route over the keep-out on M8 and M9 only, and must keep
clear of the block's straps there. One of the five VSS straps in it is the
narrow edge strap at x 184.76 to 185.08 um.

Power grid
==========

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, each over the
full height of the die. The straps are joined to M8, through via stacks to the
cells' M1 rails, and from above to the macros' M4 stripes. No supply wiring is
added on M2 to M7. The table gives run 15's grid.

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
   * - M9
     - VSS
     - 2 vertical straps at the core edges, the block's pins
     - 0.32 um
     - 6.84 um to the next VSS strap
     - x 1.08 to 1.40 um and 184.76 to 185.08 um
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

The sign-off's ir check found the following static drop (run 15). It fed each
net over its M9 pin shapes (57 for VDD, 60 for VSS: each strap over its whole
length and its two ends), held ideal, at the 39.3 mW of the sign-off's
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
     - 1.47% (10.30 mV)
     - 0.52 mV
     - ``delaybuf_94_clk`` at (27.756, 91.530)
     - 1.53% (10.7 mV)
   * - VSS
     - 1.23% (8.62 mV)
     - 0.50 mV
     - ``clkport_input5056`` at (5.562, 19.440)
     - 1.77% (12.4 mV)

The VDD peak lies inside the core, about 28 um from the west edge at
y = 91.5 um. The VSS peak lies at the west edge near y = 19 um, in the input
port column. The specification allows 3% static drop per rail in all. Because
the block's figure assumes an ideal voltage along every M9 strap, the chip's
grid must hold each strap within the rest of the budget along its whole
length, and the drop from the chip's supply to the straps counts against it.
VDD is the tighter rail, with 1.53% (10.7 mV) left for the chip's grid.

Power
=====

``make power`` gives the block's power at TT, 0.7 V, 25 C on the final
netlist with its SPEF (run 15). The SRAM macros have typical-only views, so
every figure here is an estimate.

Each workload is measured in a steady window and, where the run has one, in a
merge window that holds the 354 cycles from the cycle that takes a marker to
the load of the row-8 register after the swap. The merge window is weighted
354 / 39,000 = 0.91% and the steady window the rest, as in a symbol of real
length. The idle run has no samples, so it has no merge window.

The one-beam load is measured with each beam enabled alone
(``test=one_beam``, ``test=one_beam1`` and ``test=one_beam2``). Beam 0 alone
reads only macro ``_a`` of the active weight bank and beam 1 alone only macro
``_b``. Beam 2 alone reads both, because its weights fill the spare bytes of
both macros, so it draws the most, and the highest of the three is held to
the specification's 60%. Beam 2 alone meets it with 1.4 points to spare, and
2.574 mW of the 3.130 mW that it adds over beam 0 alone is the second weight
macro, whose figure rests on the typical-only view.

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
     - beam 0 alone
     - beam 1 alone
     - beam 2 alone
   * - total
     - 30.480
     - 2.497
     - 14.746
     - 14.860
     - 17.876
   * - internal
     - 20.033 (65.7%)
     - 0.939 (37.6%)
     - 9.520 (64.6%)
     - 9.560 (64.3%)
     - 12.282 (68.7%)
   * - switching
     - 9.391 (30.8%)
     - 0.451 (18.1%)
     - 4.141 (28.1%)
     - 4.215 (28.4%)
     - 4.508 (25.2%)
   * - leakage
     - 1.057 (3.5%)
     - 1.106 (44.3%)
     - 1.085 (7.4%)
     - 1.084 (7.3%)
     - 1.085 (6.1%)
   * - clock tree
     - 4.993 (16.4%)
     - 1.243 (49.8%)
     - 2.734 (18.5%)
     - 2.754 (18.5%)
     - 2.975 (16.6%)
   * - macros
     - 6.338 (20.8%)
     - 0.902 (36.1%)
     - 3.764 (25.5%)
     - 3.764 (25.3%)
     - 6.338 (35.5%)
   * - collector
     - 1.230 (4.0%)
     - 0.105 (4.2%)
     - 1.234 (8.4%)
     - 1.234 (8.3%)
     - 1.235 (6.9%)
   * - lanes
     - 15.702 (51.5%)
     - 0.096 (3.8%)
     - 5.510 (37.4%)
     - 5.686 (38.3%)
     - 5.776 (32.3%)
   * - merge engine
     - 0.150 (0.5%)
     - 0.068 (2.7%)
     - 0.151 (1.0%)
     - 0.151 (1.0%)
     - 0.150 (0.8%)
   * - weights
     - 0.443 (1.5%)
     - 0.010 (0.4%)
     - 0.224 (1.5%)
     - 0.190 (1.3%)
     - 0.236 (1.3%)
   * - configuration
     - 0.095 (0.3%)
     - 0.004 (0.2%)
     - 0.096 (0.6%)
     - 0.095 (0.6%)
     - 0.096 (0.5%)
   * - control
     - 0.219 (0.7%)
     - 0.028 (1.1%)
     - 0.192 (1.3%)
     - 0.192 (1.3%)
     - 0.192 (1.1%)
   * - output
     - 0.759 (2.5%)
     - 0.023 (0.9%)
     - 0.308 (2.1%)
     - 0.267 (1.8%)
     - 0.351 (2.0%)
   * - shared
     - 0.551 (1.8%)
     - 0.017 (0.7%)
     - 0.536 (3.6%)
     - 0.528 (3.6%)
     - 0.527 (2.9%)

.. list-table::
   :header-rows: 1

   * - mW, macro
     - full load
     - idle
     - beam 0 alone
     - beam 1 alone
     - beam 2 alone
   * - ``u_cinv.u_macro``
     - 0.413
     - 0.129
     - 0.413
     - 0.413
     - 0.413
   * - ``u_raw0.u_macro``
     - 0.129
     - 0.129
     - 0.129
     - 0.129
     - 0.129
   * - ``u_raw1.u_macro``
     - 0.130
     - 0.129
     - 0.130
     - 0.130
     - 0.130
   * - ``u_weights.u_weff0_a.u_macro``
     - 2.703
     - 0.129
     - 2.703
     - 0.129
     - 2.703
   * - ``u_weights.u_weff0_b.u_macro``
     - 2.703
     - 0.129
     - 0.129
     - 2.703
     - 2.703
   * - ``u_weights.u_weff1_a.u_macro``
     - 0.130
     - 0.129
     - 0.130
     - 0.130
     - 0.130
   * - ``u_weights.u_weff1_b.u_macro``
     - 0.130
     - 0.129
     - 0.130
     - 0.130
     - 0.130

.. list-table::
   :header-rows: 1
   :widths: 40 12 34 14

   * - target
     - limit
     - measured
     - result
   * - idle / full load
     - 15%
     - 8.2% (2.497 of 30.480 mW)
     - pass
   * - beam 0 alone / full load
     - 60%
     - 48.4% (14.746 of 30.480 mW)
     - pass
   * - beam 1 alone / full load
     - 60%
     - 48.8% (14.860 of 30.480 mW)
     - pass
   * - beam 2 alone / full load
     - 60%
     - 58.6% (17.876 of 30.480 mW)
     - pass
   * - worst one beam (beam 2 alone) / full load
     - 60%
     - 58.6% (17.876 of 30.480 mW)
     - pass
   * - flops behind a clock gate
     - 90%
     - 98.7% (7974 of 8075)
     - pass
   * - macros behind a clock gate
     - every macro
     - 7 of 7
     - pass

``make power`` writes the figures of each window beside these in
build/power/routed/power.rst.

The sign-off's power check gives 39.28 mW on the workload test (run 15). It
adds 20.0 mW for the seven macros, from the specification's figures, to
19.28 mW of Liberty power, and its activity covers the whole workload run from
reset on. Of the 5,565 cycles of that run, 3,456 (62.1%) come before the first
frame with beams on, while the configuration loads, and 1,416 of the other
2,109 (67.1%) lie in 4 merge windows, against 0.91% of a real symbol.
Weighting the windows by these shares, with the idle window standing in
for the configuration load, gives about 16.4 mW of Liberty power for that run.
This is a rough check only, since the configuration load also runs the
collector, the decoder and the first merge, and it falls 2.9 mW short of the
sign-off's 19.28 mW. With the sign-off's macro allowance the full load above
would be 50.480 mW.
