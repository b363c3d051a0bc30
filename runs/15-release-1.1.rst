===========================================================
Release 1.1: macros clocked ahead, edge straps, 9 ps margin
===========================================================

``make signoff NUM_CORES=8`` in a clean clone at ``6ac88b8``, with the RTL
and netlist of release 1.0 and the flow changes made since: each macro
clocked 100 ps ahead of the registers' mean at SS (``edfc354``), the weight
banks' write gates on the trunk tap at the merge engine's mean
(``55a6f59``), a narrow VSS strap at each core edge with the rows trimmed to
within 5 um of a stack of each net, a hold repair margin of 9 ps and a
post-route margin of 1 ps (``7401298``), and the fences kept (``765ade0``).
Commit ``157f21d``, which changes records only, was pulled into the clone
during detailed routing, so the views, the own checks and the sign-off ran
from it. ``signoff run signoff/bfc.toml --release --out build/release`` then
ran on the same build with the record that ``--record`` had written, which is
commit ``1f0b403``. The run took 2 h 28 min, 71 minutes of it in detailed
routing.

.. image:: 15-release-1.1.png
   :width: 600

Verdict
=======

.. code-block:: text

   SIGNOFF PASS bfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (--release)
   make signoff: check-views PASS, check-final PASS, scan-flush PASS, xcheck PASS,
                 internal-check PASS, power PASS

Stages
======

The flow's own timing, func constraints with ``scan_en`` free, from the
stage logs.

.. code-block:: text

   detailed placement: 50736 cells without taps, HPWL 246800.1 u, worst slack max 91.9
   clock tree: slow insertion delay min 428.5 mean 479.8 max 593.1 ps, spread 164.6 ps
   [INFO RSZ-0032] Inserted 876 hold buffers.
   clock tree repaired: slow setup WNS     2.1 TNS       0.0   hold WNS     1.6 TNS       0.0 ps
   clock tree repaired: fast setup WNS   311.2 TNS       0.0   hold WNS     7.9 TNS       0.0 ps
   [INFO GRT-0018] Total wirelength: 414644 um                  (no overflow on M1 to M7)
   [INFO RSZ-0032] Inserted 131 hold buffers.
   global route: slow setup WNS     2.4 TNS       0.0   hold WNS     9.1 TNS       0.0 ps
   global route: fast setup WNS   302.8 TNS       0.0   hold WNS     9.0 TNS       0.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   eco start: fast setup WNS   334.2 TNS       0.0   hold WNS     1.6 TNS       0.0 ps
   eco: nothing to repair; the routed database is copied unchanged

The routed block kept +1.6 ps of hold at FF, above the 1 ps post-route
margin, so the ECO stage copied the routed database and no routed ECO was
needed. No scan chain end was moved.

The repair reported 876 hold buffers at the tree, but the database after
the stage holds 2,149 cells named ``hold*`` (1,445 chain heads and 704
buffers driven by another hold buffer), and 2,280 after global route, whose
131 agree with its report. The counts of the trials in runs 13 and 14 were
read from the same report and so may lie below what their databases held.
``make clock-report`` counts the database.

Worst paths
===========

.. code-block:: text

   setup/func/SS   +20.8 ps  g_lane[5].u_lane.u_cmul.re_one_q[4] to re_carry_q[16]/D
   hold/func/SS    +17.0 ps  u_weights.u_weff0_a.u_request.wdata_q[35] to u_weights.beam2_q[24]/SI
   hold/func/TT    +10.8 ps  u_merge.g_part[4].part_q[11] to u_weights.u_weff1_b.u_request.wdata_q[11]/D
   hold/func/FF     +1.6 ps  the same path
   clocks slew/TT   59.3 ps  u_collector.beat_data[8]/CLK (at most 60)
   ir drop/VDD      1.469 %  10.3 mV at delaybuf_94_clk (27.756, 91.53)
   ir drop/VSS      1.231 %  8.62 mV at clkport_input5056 (5.562, 19.44)

The clock-pin slew peak is on the input port registers' own clock net.
``flow/cts.tcl`` gathers the 67 input port registers on one net so that
they clock at the mean, and that net (``clkportnet_input5055``) is driven by
one BUFx12 at (5.13, 19.44) um over the west column from y = 3.2 to 30.0 um.
The far end reads 59.3 ps at TT. The same buffer is the VSS peak, now 1.231%
against 2.50% in run 11, since the edge strap lies beside it. Splitting
the net between two drivers was not run.

Hold moved further between the tree and the routed block than in run 12
(``make hold-movement``, FF, 6,049 endpoints below 20 ps after the tree):

.. code-block:: text

   hold movement: median -0.2 ps, 1% -7.0 ps, 0.1% -10.8 ps, largest loss -12.7 ps
                  at g_lane[5].u_lane.u_cmul.im_carry_q[13]$_DFF_P_/SI (+16.6 to +3.9 ps)
   hold movement: worst slack +7.9 ps in the first, +1.5 ps in the second

The 9 ps margin covered it at every endpoint, but the 0.1% figure (10.8 ps)
now exceeds the 6.7 ps that sized the margin, so the next margin needs this
run's figure too.

Hold buffers and the clock tree
===============================

``make clock-report`` on the final database (FF for the classes, power from
make power's full load at TT, estimates):

.. code-block:: text

   scan link (ends at SI)              289     21.07      21.6               0.07%
   merge to weights write              644     46.95       0.9               0.00%
   SRAM input (ends at a macro pin)      0      0.00       0.0               0.00%
   other functional                   1347     98.30     324.3               1.06%
   hold buffers                       2280    166.31     346.8               1.14%
   clock tree                         2136    408.11    4993.1              16.38%

   corner  registers  earliest  latest  spread   mean   macro mean
   SS           8075     383.5   552.5   169.0  429.5        335.1
   TT           8075     285.6   417.1   131.5  321.3        253.7
   FF           8075     230.6   340.7   110.1  260.5        208.1

No hold buffer stands at a macro input, where run 11 had 2,219. The merge
engine's writes into ``u_weights`` still take 644, because the write gate
of ``u_weff0_a`` clocks its registers at 296 ps at FF against 240 ps for
the ``u_merge.u_extra_gate`` registers that launch into them (287 buffers
on that pair alone). Of the 1,347 other functional buffers, 401 sit on
paths from the input ports, 460 end in ``u_output`` and 397 in
``u_collector``. The mean clock arrival grew by 30.2 ps at SS over run
11's, and the spread at SS was 169.0 ps, about that of run 10's two trees
(168.6 and 185.6 ps), so these changes did not improve the tree's balance.

Before and after
================

Run 11 is release 1.0. Sign-off figures unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 15
   * - hold buffers, final database
     - 5,428
     - 2,280
   * - of them scan link / merge to weights / SRAM input / other
     - 1,386 / 790 / 2,219 / 1,033
     - 289 / 644 / 0 / 1,347
   * - setup SS; hold SS / TT / FF
     - +46.5; +36.5 / +14.2 / +1.4 ps
     - +20.8; +17.0 / +10.8 / +1.6 ps
   * - mean clock arrival SS / TT / FF
     - 399.3 / 298.2 / 241.0 ps
     - 429.5 / 321.3 / 260.5 ps
   * - port registers from the mean, SS / TT / FF
     - 24.9 / 21.2 / 17.8 ps
     - 11.8 / 11.8 / 12.4 ps
   * - clock-pin slew at TT
     - 55.9 ps
     - 59.3 ps
   * - IR drop VDD / VSS
     - 1.44% / 2.50%
     - 1.47% / 1.23%
   * - cell area; SLVT share (check-final)
     - 8,898.4 um2; 9.21%
     - 8,668.4 um2; 9.77%
   * - global-route wire (flow); routed wire; vias
     - 423,622; 331,403 um; 587,885
     - 414,644; 325,309 um; 573,211
   * - full load at TT, make power (estimate)
     - 30.569 mW
     - 30.480 mW
   * - idle; worst one beam; gated flops (make power)
     - 8.3%; 58.5%; 98.7%
     - 8.2%; 58.6%; 98.7%
   * - clock tree share of full load (make clock-report)
     - 16.38%
     - 16.38%
   * - sign-off power (workload, macro allowance)
     - 39.36 mW
     - 39.28 mW

Own checks
==========

All passed beside the sign-off. check-views compared 450 func and 454 shift
port paths of each Liberty model against flat parent timing, with the
largest difference 3.70 ps (func, SS) and 4.47 ps (shift, SS). check-final
measured each rail within 5 um of a stack of its net (VDD 4.98 um, VSS
5.00 um), 9.77% SLVT and eight chains of 1,009 or 1,010 flops. scan-flush
shifted 200 pattern bits through every chain of the routed netlist. make
power gave full load 30.480 mW, idle 8.2%, beam 2 alone 58.6% (estimates).

Not run or not met
==================

* Hold buffers: 2,280 against release 1.1's target of at most 1,500.
* Clock-pin slew at TT: 59.3 ps, worse than run 11's 55.9 ps.
* The insertion delay and the spread did not fall.
* drc ran on the sign-off's 50 windows of 247.
