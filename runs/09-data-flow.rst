=============================================================
Placement along the data flow and a clock for port registers
=============================================================

``make signoff NUM_CORES=8`` in a clean clone at ``8ff1b39``, beside run 08.
It is the second attempt on the port-register skew, made at the cause that
run 07's layout showed: the input register and the collector stood north of
the centre, some 70 um from their west pins, and the tree reached them only
through late trunk buffers.

What changed
============

* The merge engine (3,111 um2 of cells, 38% of the logic) and the collector
  are fenced for global placement (``flow/regions.tcl``). A logic cell joins
  a unit when every register it reaches through logic is that unit's. The
  merge engine's fence spans the band below the stores and the bank columns
  from the west edge to x = 143.25 um (55% of its area), the collector's lies
  at the west end of the south band. The global placer counted the keep-out's
  hard blockage into each fence (GPL-0017: 1,667 um2 of fixed cells in every
  fence) and diverged on the small ones (GPL-0305), so the blockage is lifted
  for the two global placements and put back after them; the keep-out has no
  rows, and no cell landed in it.
* After global placement the fences are removed and each of the 134 port
  registers and its port buffer is placed beside its pin: a column at the
  west edge for the 66 input registers and ``rst_q``, one at the east edge
  for the 67 output registers. The in and out pins are held to the south
  band.
* The tree script gives each side's ungated port registers one BUFx12 of
  their own and tries its input, and the output register's clock gate, on
  the twelve trunk taps within 120 um whose arrival lies nearest the target,
  keeping the one that brings the group nearest the mean at both corners.

.. list-table::
   :header-rows: 1

   * - group
     - before the move, slow / fast
     - after, slow / fast
   * - 67 input registers and ``rst_q`` on ``clkport_input``
     - +87.7 / +55.0 ps
     - +8.2 / +12.8 ps
   * - 3 ungated output registers on ``clkport_output``
     - +115.3 / +72.1 ps
     - -6.1 / -1.7 ps
   * - 64 ``out_data`` registers behind ``u_output_gate``
     - +19.1 / +12.1 ps
     - -2.0 / +1.0 ps

Stage by stage
==============

Timing is the flow's own, in the func constraints with scan_en left free, at
the slow and the fast corner, from the stage logs.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 08
     - this run
   * - detailed placement
     - setup WNS, ideal clock
     - +140.0 ps
     - +124.5 ps
   * - clock tree
     - hold buffers
     - 5,921
     - 6,840
   * - clock tree
     - port registers from the mean, slow / fast
     - 37.5 / 26.1 ps
     - 10.4 / 15.1 ps, at ``rst_q``
   * - clock tree
     - setup slow; hold slow / fast
     - +71.7; +25.9 / -8.7 ps
     - +30.7; +20.1 / +14.0 ps
   * - clock tree
     - clock-pin slew at TT, registers / macros
     - 55.8 / 43.6 ps
     - 47.4 / 42.5 ps
   * - global route
     - overflow, wire
     - 0, 375,541 um
     - 0, 424,327 um
   * - global route
     - hold buffers
     - 424
     - 91
   * - global route
     - port registers, slow / fast
     - 35.2 / 25.2 ps
     - 8.6 / 15.0 ps
   * - global route
     - setup slow; hold slow / fast
     - +43.2; +23.6 / +13.2 ps
     - +7.6; +28.7 / +15.0 ps

The port registers meet the specification's 30 ps at both corners from the
tree on. The fences cost wire (424,327 um against 375,541 um at global
route, 13% more) and setup slack: the worst path after the tree runs from
``rst_q``, now at the southwest corner, through the reset buffers to the root
gate enables of the east lanes, whose clocks arrive early.

The sign-off counts 150 port registers, the 134 functional ones and the 16
scan chain ends, since scan_in and scan_out are ports of the func mode too.
This run's chains were stitched as before, and one chain end,
``u_cfg.g_gain[2].gain_q[10]``, stands 79.2 ps (slow) and 51.6 ps (fast) after
the mean at the tree, by the flow's own measure on the tree's database. That
is over the sign-off's 45.2 ps. ``faf8851`` starts every chain at an input
register and ends it at an output register, which run 10 checks at the tree.

Routing and sign-off
====================

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 08
     - this run
   * - detailed route
     - markers after each iteration
     - 14,630 / 1,309 / 629 / 17 / 1 / 1 / 0
     - 15,716 / 1,588 / 772 / 10 / 0
   * - detailed route
     - wire, vias, time on 8 threads (machine shared)
     - 282,465 um, 570,968, 2 h 32 min
     - 331,301 um, 592,265, 2 h 34 min
   * - finish
     - setup slow; hold slow / fast
     - +94.1; +29.7 / +6.0 ps
     - +56.5; +25.1 / +6.9 ps
   * - finish
     - functional port registers, slow / fast (flow's measure)
     - 51.3 / 32.6 ps
     - 13.0 / 16.9 ps, at ``u_collector.beat_data[30]``
   * - ECO
     - repairs
     - none
     - none; the routed database is the final one

``make signoff`` was stopped once the ECO stage and its GDS were done, and its
remaining steps were started side by side from the same clone, with no stage
rebuilt: ``make views`` then ``make check-views``, ``make check-final``,
``scan-flush``, ``xcheck``, ``internal-check``, ``power``, and ``signoff run
signoff/bfc.toml --record``. Every own check passed: check-views (LEF and GDS
match the block, 450 arcs a corner within 0.01 ps), check-final (SLVT 8.98%,
chains 1,010 / 1,009), the scan flush of the final netlist, the four-state
reset check, the internal rules, and the routed power table (full load
30.624 mW, idle 8.2%, one beam 49.0%, 98.7% of flops gated; estimates). The
sign-off ended SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   port_skew/func/SS/clk fail 0.072079 ns (at most 0.04521), u_cfg.g_gain[2].gain_q[10]$_DFF_P_/CLK
                              at 0.4866, mean 0.4145; 1 of 150 port registers over
   port_skew/func/TT/clk fail 0.055659 ns, the same register; 1 of 150 over
   port_skew/func/FF/clk fail 0.046315 ns, the same register; 1 of 150 over
   slew/func/TT          pass 50.032 ps (at most 60), u_collector.beat_data[30]$_DFF_P_/CLK
   setup/func/SS         pass 0.056518 ns, rst_q$_DFF_P_/QN to g_lane[5].u_lane.u_root_gate.u_icg/ENA
   hold/func/SS          pass 0.020298 ns; hold/func/FF 0.005662 ns
   ir drop/VDD           pass 2.2627 % (at most 3), 15.8 mV
   ir drop/VSS           fail 3.404 % (at most 3), 23.8 mV at hold9888 (1.323, 22.68)
   rules/Corner_Spacing/M4 fail 1: _13763_ and net4932 at 68.481 37.668 um
   power total           pass 39.36 mW on test=workload at TT (estimate)

The one register over the clocks bar is the chain end that the tree's
database showed. The VSS drop sits in the input register column's corner of
the die, where the input paths' hold buffers now stand beside the registers
at the west edge, about 7 um west of the first VSS M9 strap; run 08 read
1.61% on VSS. The corner spacing marker lies in the south band, which the
fences fill more densely; the router ended with none. Neither is read
further yet. Equiv, rtl, gatesim, lvs (traced), drc (50 of 247 windows),
electrical, slack, crossings, mutants, coverage and the rest passed.
