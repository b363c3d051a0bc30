============================================================
Macros clocked ahead and a 5 ps hold margin, to global route
============================================================

Three trials of fixes for the hold buffers and the clock tree, judged at the
clock tree and at global route on four threads. The first starts from run
11's placement (stage inputs of release 1.0 up to placement, copied with
their stamps), runs the ``flow/cts.tcl`` of ``edfc354`` and passes ``HOLD_SLACK_MARGIN=5`` on make's command line. No trial
was routed in detail. The picture is the first trial at global route.

.. image:: 13-sram-lead-trial.png
   :width: 600

Cause
=====

The measurement of run 11's final database (``make clock-report``) put its
5,428 hold buffers in four classes at FF:

.. code-block:: text

   scan link (ends at SI)             1386    101.04 um2     69.7 uW   0.23%
   merge to weights write              790     57.59 um2      1.2 uW   0.00%
   SRAM input (ends at a macro pin)   2219    161.77 um2     21.1 uW   0.07%
   other functional                   1033     75.31 um2    321.8 uW   1.05%
   clock tree                         2147    408.03 um2   5007.2 uW  16.38%

The seven macros' clock pins arrived 5.7 ps after the registers' mean at FF
(258.4 against 252.7 ps), so the macros' 50 ps hold time fell wholly on the
request paths into them. Those paths have setup to spare: at SS the worst
input pin of a macro had 402.7 ps of setup slack (``u_raw0``) and the worst
read path from a macro 443.3 ps.

``make hold-movement`` took the hold slack at each register and macro input
of run 11 at FF after the tree (``4_cts.odb``, placement parasitics) and at
the end (``6_final.odb`` with its SPEF), both with the func constraints:

.. code-block:: text

   hold movement: 16627 endpoints in both, 5195 below 20 ps in the first
   hold movement: median -0.1 ps, 1% -2.6 ps, 0.1% -4.8 ps, largest loss -16.7 ps
                  at u_cfg.g_gain[14].gain_q[17]$_DFF_P_/SI (+18.1 to +1.4 ps)

Of the 5,195 endpoints that had
less than 20 ps after the tree, the median moved by -0.1 ps, 99% by no more
than -2.6 ps and 99.9% by no more than -4.8 ps. The largest loss was
16.7 ps, on the scan link that ends at ``u_cfg.g_gain[14].gain_q[17]/SI``,
which gave run 11's +1.4 ps at FF. Macro inputs gained 15 ps at the median.
A 15 ps repair margin therefore buffers thousands of endpoints against a
movement that only a handful show.

Fixes tried
===========

* Each macro's clock gate moves to the trunk tap that clocks the macro
  100 ps ahead of the registers' mean at SS (``flow/cts.tcl``), which is
  about 60 ps at FF and leaves the request paths about 300 ps of setup.
* Hold is repaired to a 5 ps margin at the tree and at global route
  (``HOLD_SLACK_MARGIN=5`` on make's command line), which covers 99.9% of
  the movement above. The few endpoints that move further must be repaired
  after routing.

Figures
=======

The flow's own timing, func constraints with ``scan_en`` free, from the
stage logs.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 11
     - this trial
   * - clock tree
     - hold buffers
     - 5,343
     - 1,552
   * - clock tree
     - setup slow; hold slow / fast
     - +14.6; +33.0 / +13.7 ps
     - +18.2; +6.8 / +5.0 ps
   * - clock tree
     - 134 port registers from the mean, slow / fast
     - 14.5 / 2.3 ps
     - 17.6 / 15.4 ps
   * - clock tree
     - insertion delay, slow mean / spread
     - 463.5 / 152.5 ps
     - 468.0 / 179.0 ps
   * - global route
     - overflow, wire
     - 0, 423,622 um
     - 0, 410,186 um
   * - global route
     - hold buffers
     - 85
     - 27
   * - global route
     - setup slow; hold slow / fast
     - +9.0; +31.1 / +14.8 ps
     - +0.4; +6.9 / +5.1 ps
   * - global route
     - port registers, slow / fast
     - 19.2 / 4.3 ps
     - 19.1 / 17.9 ps
   * - global route
     - clock-pin slew, slowest corner
     - 67.5 ps
     - 70.1 ps

Hold buffers fell from 5,428 to 1,579 over both stages, with no overflow
and 3.2% less wire. Setup at global route came out at +0.4 ps, after
repair of paths into clock-gate enables (``u_merge.u_sum_gate`` SE from
``scan_en``, ``g_lane[1]`` and ``g_lane[5]`` root gates), 8.6 ps less than in
run 11. The spread of the insertion delay grew by 26.5 ps at SS.

A second trial
==============

A second trial added two changes to the first, from run 11's floorplan, so
that placement ran again: ``clk`` at the middle of the south edge
(``flow/pins.tcl``), as near the west input column as the east output
column, and each weight bank's write gate on the trunk tap that clocks its
registers at the merge engine's mean arrival (``flow/cts.tcl``). The write
gates moved as intended (1.8, 3.5, 2.3 and 0.9 ps from their targets).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - first trial
     - second trial
   * - clock tree
     - hold buffers
     - 1,552
     - 1,872
   * - clock tree
     - insertion delay, slow mean / spread
     - 468.0 / 179.0 ps
     - 435.9 / 183.6 ps
   * - clock tree
     - port registers, slow / fast
     - 17.6 / 15.4 ps
     - 11.4 / 2.6 ps
   * - clock tree
     - setup slow; hold slow / fast
     - +18.2; +6.8 / +5.0 ps
     - +13.8; -0.1 / +5.0 ps
   * - global route
     - hold buffers; wire
     - 27; 410,186 um
     - 175; 407,640 um
   * - global route
     - setup slow; hold slow / fast
     - +0.4; +6.9 / +5.1 ps
     - +1.0; +5.2 / +5.0 ps
   * - global route
     - insertion delay, slow mean
     - 485.1 ps
     - 449.9 ps
   * - global route
     - clock-pin slew, slowest corner
     - 70.1 ps
     - 82.0 ps (``g_lane[5]`` register)

The clock pin at the middle of the edge took 30 to 35 ps off the insertion
delay at SS, but the run added 493 more hold buffers than the first and its
worst clock-pin slew rose by 11.9 ps. Placement ran again, so the two
changes are not separated by this run. The write gates' move is kept and
measured alone in the third trial. The clock pin's move is not kept:

.. code-block:: diff

   diff --git a/flow/pins.tcl b/flow/pins.tcl
   index d6a39b4..1721c2a 100644
   --- a/flow/pins.tcl
   +++ b/flow/pins.tcl
   @@ -27,8 +27,16 @@ set x0 [expr {double([$core xMin]) / $dbu}]
    set y0 [expr {double([$core yMin]) / $dbu}]
    set reset [lsearch -exact $south rst_n]
    set south [lreplace $south $reset $reset]
   +set clock [lsearch -exact $south clk]
   +set south [lreplace $south $clock $clock]
    set_io_pin_constraint -pin_names $west -region left:[expr {$y0 + 2.0}]-[expr {$band - 1.0}]
    set_io_pin_constraint -pin_names rst_n -region bottom:[expr {$x0 + 2.0}]-[expr {$x0 + 6.0}]
    set_io_pin_constraint -pin_names $east -region right:[expr {$y0 + 2.0}]-[expr {$band + 10.0}]
    set_io_pin_constraint -pin_names $south -region bottom:*
   +
   +# the clock enters at the middle of the south edge, as near to the west input column as to the east
   +# output column, which must both clock at the mean
   +set die [$block getDieArea]
   +set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
   +set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]
    puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"

A third trial
=============

The third trial is the first with the write gates' move of the second
(``flow/cts.tcl`` as committed with this section), again from run
11's placement with ``HOLD_SLACK_MARGIN=5``, on six threads.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 11
     - first trial
     - third trial
   * - clock tree
     - hold buffers
     - 5,343
     - 1,552
     - 365
   * - clock tree
     - setup slow; hold slow / fast
     - +14.6; +33.0 / +13.7 ps
     - +18.2; +6.8 / +5.0 ps
     - +8.3; +10.1 / +5.1 ps
   * - clock tree
     - port registers, slow / fast
     - 14.5 / 2.3 ps
     - 17.6 / 15.4 ps
     - 14.9 / 7.4 ps
   * - clock tree
     - insertion delay, slow mean / spread
     - 463.5 / 152.5 ps
     - 468.0 / 179.0 ps
     - 467.5 / 194.6 ps
   * - clock tree
     - clock-pin slew at the registers, TT
     - 47.3 ps
     - 47.3 ps
     - 47.3 ps
   * - global route
     - hold buffers; overflow; wire
     - 85; 0; 423,622 um
     - 27; 0; 410,186 um
     - 19; 0; 408,837 um
   * - global route
     - setup slow; hold slow / fast
     - +9.0; +31.1 / +14.8 ps
     - +0.4; +6.9 / +5.1 ps
     - +1.7; +6.5 / +5.2 ps
   * - global route
     - port registers, slow / fast
     - 19.2 / 4.3 ps
     - 19.1 / 17.9 ps
     - 23.6 / 16.1 ps
   * - global route
     - clock-pin slew, slowest corner
     - 67.5 ps
     - 70.1 ps
     - 73.5 ps

With the write registers clocked at the merge engine's mean, the hold
buffers fell to 365 at the tree and 19 at global route, 384 in all against
5,428 in run 11, which is inside the 1,500 aimed at for release 1.1. The
write gates moved to within 0.0 to 3.6 ps of their targets. The port
registers stay within 30 ps of the mean, though 23.6 ps at SS is nearer it
than run 11's 19.2 ps, and the spread of the insertion delay grew to
198.5 ps at SS at global route.

Not done
========

Detailed routing, extraction and the sign-off were not run, so the final
hold at FF, the port-register spread and the clock-pin slew at TT are not
known for this tree. The ECO stage repairs hold only below 0 ps, and run
11's worst scan link lost 16.7 ps after the tree, so a post-route hold
margin for the ECO stage must come with this change. The classes of the
remaining buffers were not measured, since the clock report needs a final
database and its power tables.
