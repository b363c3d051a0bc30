=============================================
Placement without fences, and a routed ECO
=============================================

Two trials and three measurements made for the flow of ``7401298``, all on
four threads. None of them produced a layout for a release, and no picture
was kept: the trial databases were lost with the machine that held them, so
the figures below are those read off the stage logs and the measurements at
the time.

Hold movement with the tree stage's clock wires
===============================================

``make hold-movement`` had read the placement parasitics after the tree
with the platform's clock-wire estimate (51 ohm/um), while the tree stage
sets ``set_wire_rc -clock -layer M5``. From ``7401298`` on it sets the same
M5 clock wires. Read again on run 12 (the layout of release 1.0), after the
tree against the final database with its SPEF, func constraints, FF:

.. code-block:: text

   hold movement: 4669 endpoints below 20 ps in the first
   hold movement: median -0.2 ps, 1% -3.4 ps, 0.1% -6.7 ps, largest loss -15.4 ps
                  at u_cfg.g_gain[14].gain_q[17]$_DFF_P_/SI (+16.8 to +1.4 ps)

Every other endpoint lost no more than 7.3 ps (the collector's
``beat_data`` D pins). The one outlier is a scan link from
``u_output.out_sym`` on the long clock branch of the east port column. From
global route to the end, the same link lost 13.4 ps (14.8 to 1.4 ps at FF).
The specification's Timing budget derives the repair margin of 9 ps at the
tree and at global route from the 99.9th percentile and the largest loss
other than the outlier, and a post-route margin of 1 ps that the ECO stage
repairs to, which covers the outlier.

The flow's own routed timing on run 12's final database agreed with the
sign-off's: hold equal, setup at SS 0.6 ps apart.

Worst setup paths of run 12
===========================

On the 169 paths at SS with at least 600 ps of logic, the median
clock-to-QN was 30.1 ps, the median setup time 23.0 ps, and wire and repair
buffers took 14.1% of the path. These figures derive the synthesis target
of 650 ps in the specification's Timing budget. Yosys at 650 ps gave the
same netlist, byte for byte, as at 700 ps: 51,658 cells, 10,658.8 um2,
15.3% SLVT.

Floorplan with the edge straps
==============================

``make check-floorplan`` measures each rail's distance to its nearest via
stack of its own net. On run 12's placed database it fails:

.. code-block:: text

   VDD rail to its nearest stack: 7.34 um (at most 5 um)   FAIL
   VSS rail to its nearest stack: 7.75 um (at most 5 um)   FAIL

With a narrow VSS strap on M9 at each core edge (x 1.08 to 1.40 um and
184.76 to 185.08 um) and rows trimmed in five places (about 230 um2),
the new floorplan gives 4.98 um for VDD and 5.00 um for VSS, and passes. The
kit's KLayout deck, run on the floorplan alone, found the same rule
categories as on run 12's floorplan, with M8.S.8 at 392 markers against 356
(a rule that the sign-off does not judge, as in run 12).

Fourth trial: placement without fences
======================================

Run 11's netlist and floorplan, the clock-tree script of ``55a6f59``, a
5 ps hold margin, and no fence for the merge engine or the collector (the
tree script giving the port registers a clock branch of their own). The
third trial of run 13 is the same with the fences.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - third trial (fences)
     - fourth trial (none)
   * - placement
     - HPWL
     - 247,351 um
     - 219,968 um
   * - placement
     - setup slow, ideal clock
     - +119.0 ps
     - +145.7 ps
   * - clock tree
     - hold buffers
     - 365
     - 1,953
   * - clock tree
     - insertion delay, slow mean / spread
     - 467.5 / 194.6 ps
     - 498.3 / 169.9 ps
   * - clock tree
     - port registers from the mean, slow / fast
     - (run 13)
     - 7.2 / 7.9 ps
   * - global route
     - overflow, wire
     - 0, 408,837 um
     - 0, 379,953 um
   * - global route
     - hold buffers
     - 19
     - 235
   * - global route
     - setup slow; hold slow / fast
     - +1.7; +6.5 / +5.2 ps
     - +10.6; +5.0 / +5.1 ps
   * - global route
     - port registers, slow / fast
     - (run 13)
     - 9.1 / 6.4 ps
   * - global route
     - clock-pin slew, slowest corner
     - 73.5 ps
     - 63.2 ps

Without fences the block had 11% less wire after placement and 7% less at
global route, and 8.9 ps more setup there, but 2,188 hold buffers against
384, beyond the release's 1,500, and 30.8 ps more insertion delay at SS. The
fences were kept (``765ade0``). The two fences were taken out
together and not judged one at a time.

A routed ECO
============

The ECO stage of ``7401298`` was run on run 12's final database with a
post-route hold margin of 3 ps (``ECO_HOLD_MARGIN=3``), which puts the one
outlier above (+1.4 ps) under it. It added one hold buffer and gave two nets
to route again. Detailed routing then took 10.6 minutes of pin access for
the whole block, and its iteration 0 stood at 70% after 49.5 minutes with
582 violations, when the machine was shut down. A routed ECO therefore costs
at least an hour on this block, about as much as the first detailed route;
it did not run to its end, so whether it converges is not known. Whether the
full run's ECO stage will be started depends on the routed hold at FF
against the 1 ps margin.
