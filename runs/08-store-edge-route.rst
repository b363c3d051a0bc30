========================================================
Store at the core edge and the tree's last round, routed
========================================================

``make signoff NUM_CORES=8`` in a clean clone at ``ff7c910``, whose stages
are those of run 07 with ``913d64b`` and ``919a4fc``: ``u_raw0`` stands at the
core edge again, the grid's stacks over its short strap overlap are removed,
and the clock-tree script takes a last round over every port group. The
clone took the ECO stage of ``44c12a2`` (a chain end far from the mean changes
places with a register near it) by cherry-pick during detailed routing, as
``7e9649d``; no other stage input changed. It is the first of the attempts on
the port-register skew, and it shares the machine with run 09.

Stage by stage
==============

Timing is the flow's own, in the func constraints with scan_en left free, at
the slow and the fast corner, from the stage logs.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 07
     - this run
   * - detailed placement
     - setup WNS, ideal clock
     - +152.1 ps
     - +140.0 ps
   * - clock tree
     - hold buffers
     - 5,174
     - 5,921
   * - clock tree
     - port registers from the mean, slow / fast
     - (not kept)
     - 37.5 / 26.1 ps, at ``u_collector.beat_valid``
   * - clock tree
     - setup slow; hold slow / fast
     - +93.7; -45.7 / -39.8 ps
     - +71.7; +25.9 / -8.7 ps
   * - clock tree
     - clock-pin slew at TT, registers / macros
     - 53.7 / 83.2 ps
     - 55.8 / 43.6 ps
   * - global route
     - overflow, wire
     - 0, 376,633 um
     - 0, 375,541 um
   * - global route
     - hold buffers
     - 517
     - 424
   * - global route
     - port registers, slow / fast
     - (not kept)
     - 35.2 / 25.2 ps
   * - global route
     - setup slow; hold slow / fast
     - +71.4; +28.9 / +12.6 ps
     - +43.2; +23.6 / +13.2 ps

With ``u_raw0`` at the core edge the macros' clock slew at TT fell from
83.2 ps to 43.6 ps after the tree. The last round brought the input
registers to 37.5 ps from the mean at the slow corner, but no trunk tap
near the collector's registers, which the placer put north of the centre,
arrives earlier, so the flow's own port-register figure stays above the
specification's 30 ps.

Routing and sign-off
====================

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 07
     - this run
   * - detailed route
     - markers after each iteration
     - 9,674 / 999 / 525 / 18 / 1 / 1 / 0
     - 14,630 / 1,309 / 629 / 17 / 1 / 1 / 0
   * - detailed route
     - wire, vias, time on 8 threads
     - 287,402 um, 570,122, 1 h 51 min
     - 282,465 um, 570,968, 2 h 32 min (machine shared)
   * - finish
     - setup slow; hold slow / fast
     - +109.7; +18.7 / +5.9 ps
     - +94.1; +29.7 / +6.0 ps
   * - finish
     - port registers, slow / fast (flow's measure)
     - (not kept)
     - 51.3 / 32.6 ps, at ``u_collector.beat_data[61]``
   * - ECO
     - repairs
     - none
     - none; the routed database is the final one

The sign-off (``signoff run signoff/bfc.toml --record``, inside ``make
signoff``) ended SIGNOFF OPEN: 28 checks passed, clocks is open under its
pending row, and frozen, antenna, rebuilt, levels and record had nothing to
judge. Its figures:

.. code-block:: text

   port_skew/func/SS/clk fail 0.052071 ns (at most 0.04521), u_merge.column_sum[3][6]$_DFF_P_/CLK
                              at 0.368, mean 0.4201; 11 of 149 port registers over
   port_skew/func/TT/clk pass 0.039343 ns, u_merge.column_sum[3][6]$_DFF_P_/CLK at 0.2736, mean 0.3129
   port_skew/func/FF/clk pass 0.032594 ns, u_collector.beat_data[59]$_DFF_P_/CLK at 0.2855, mean 0.2529
   slew/func/TT          pass 57.419 ps (at most 60), u_cfg.carry_q[44]$_SDFF_PN0_/CLK
   setup/func/SS         pass 0.13056 ns; hold/func/SS 0.027176 ns; hold/func/FF 0.006004 ns
   electrical            pass, worst slew 0.2378 ns (at most 0.32)
   ir drop/VDD           pass 2.5571 % (at most 3), 17.9 mV; VSS 1.6057 %
   power total           pass 38.83 mW on test=workload at TT (estimate)
   size cells            pass 48739 cells (at most 1.5e+05)

The worst port register at SS is a scan chain end in the merge engine, 52.1 ps
before the mean; the collector's input registers, north of the centre, stand
51.3 ps after it by the flow's own measure on the routed database, against
35.2 ps at global route, since their clock reaches them over long routed
wires from late trunk buffers. The own checks passed: check-final (SLVT
9.25%, chains 1,010 / 1,009), the scan flush of the final netlist, the
four-state reset check, and the routed power ratios of the flow at
``ff7c910`` (full load 30.212 mW, idle 8.2%, one beam 48.6%, steady windows,
estimates). Run 09 takes the fix at the cause.
