==============================
Closing run: SIGNOFF PASS
==============================

``make signoff NUM_CORES=8`` in a clean clone at ``1470255``. The machine
also ran a clock-tree check and a CI trial in its first hour and an ECO
trial on six threads during the first two passes of detailed route. The
sign-off at its end failed only because the pending rows of run 09 named
failures that no longer occurred. With the rows removed (``60eee4d``, no
stage input changed), ``signoff run signoff/bfc.toml --record`` on the same
build gave SIGNOFF PASS with 29 checks passed. ``signoff run
signoff/bfc.toml --release`` on that build then gave SIGNOFF PASS with 30
checks passed (its record check compared the 19 figures of
runs/signoff.csv).

.. image:: 11-closing.png
   :width: 600

What changed since run 09
=========================

* Every scan chain starts at an input register and ends at an output
  register (``faf8851``), so the 16 chain ends are port registers whose
  clock the tree script puts at the mean. Run 09 had one chain end
  (``u_cfg.g_gain[2].gain_q[10]``) 72.1 ps from the mean at SS.
* Each clock group is walked whole along a Hilbert curve when the chains
  are stitched, which cut the hold buffers at the tree from 6,840 to 5,343.
* The ECO stage moves a chain end more than 30 ps from the mean
  (``44c12a2``). In this run no chain end was that far, and the routed
  database went through unchanged.
* The port and leaf clock buffers that the tree script adds are placed
  midway between a VDD and a VSS M9 strap (``1470255``). In run 09 the
  input side's BUFx12 stood at x = 2.81 um, 5 um of M1 rail from its VSS
  stack, and the rail dropped 23.8 mV. It now stands at x = 5.13 um.
* ``make signoff`` runs the views and the own checks beside the sign-off,
  each with its log in build/flow/ending.

Stage by stage
==============

Timing is the flow's own, in the func constraints with scan_en left free,
from the stage logs.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 09
     - this run
   * - detailed placement
     - setup, ideal clock; placed cells
     - +124.5 ps; 50,732
     - +119.0 ps; 50,771
   * - clock tree
     - hold buffers
     - 6,840
     - 5,343
   * - clock tree
     - 134 port registers from the mean, slow / fast
     - 10.4 / 15.1 ps
     - 14.5 / 2.3 ps
   * - clock tree
     - setup slow; hold slow / fast
     - +30.7; +20.1 / +14.0 ps
     - +14.6; +33.0 / +13.7 ps
   * - global route
     - overflow, wire, hold buffers
     - 0, 424,327 um, 91
     - 0, 423,622 um, 85
   * - global route
     - port registers, slow / fast; setup slow
     - 8.6 / 15.0 ps; +7.6 ps
     - 19.2 / 4.3 ps; +9.0 ps
   * - detailed route
     - markers after each iteration
     - 15,716 / 1,588 / 772 / 10 / 0
     - 15,973 / 1,515 / 702 / 11 / 0
   * - detailed route
     - wire, vias, time on 8 threads
     - 331,301 um, 592,265, 2 h 34 min
     - 331,403 um, 587,885, 2 h 26 min
   * - finish
     - setup slow; hold slow / fast
     - +56.5; +25.1 / +6.9 ps
     - +45.9; +36.5 / +1.4 ps
   * - ECO
     - repairs
     - none
     - none, 0 chain ends moved

The whole ``make signoff`` took 3 h 54 min, the sign-off 12 min of it.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS bfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   port_skew/func/SS/clk pass 0.024858 ns (at most 0.04521), u_output.out_err$_SDFF_PP0_/CLK
                              at 0.3925, mean 0.4173; 0 of 134 port registers over
   port_skew/func/TT/clk pass 0.021249 ns; port_skew/func/FF/clk pass 0.017774 ns
   slew/func/TT          pass 55.928 ps (at most 60), u_collector.beat_data[24]$_DFF_P_/CLK
   setup/func/SS         pass 0.046458 ns, u_collector.beat_sym$_DFF_P_/QN to
                              u_raw1.u_request.u_request_gate.u_icg/ENA
   hold/func/FF          pass 0.001391 ns, u_output.out_sym$_SDFF_PP0_/QN to
                              u_cfg.g_gain[14].gain_q[17]$_DFF_P_/SI
   ir drop/VDD           pass 1.437 % (at most 3), 10.1 mV at clkport_input5084 (5.562, 23.49)
   ir drop/VSS           pass 2.5003 % (at most 3), 17.5 mV at hold9584 (1.323, 23.22)
   routing rules         pass 0 violations
   power total           pass 39.36 mW on test=workload at TT (estimate)

.. list-table::
   :header-rows: 1

   * - check
     - run 09
     - this run
   * - clocks, worst port register at SS / TT / FF
     - 72.1 / 55.7 / 46.3 ps, fail (1 of 150)
     - 24.9 / 21.2 / 17.8 ps, pass
   * - ir, VDD / VSS
     - 2.26% / 3.40%, fail
     - 1.44% / 2.50%, pass
   * - routing
     - 1 M4 corner spacing marker, fail
     - 0, pass
   * - slack, setup SS / hold FF
     - +56.5 / +5.7 ps
     - +46.5 / +1.4 ps

The port registers also meet the specification's 30 ps at every corner. The
VSS drop still peaks in the input register column at the west edge, now
among its hold buffers at x = 1.3 um, 6.5 um of rail from the first VSS
stack.

The own checks ran beside the sign-off on the final database and all passed:
check-views (LEF and GDS match the block, 450 port arcs a corner within
0.00 ps), check-final (SLVT 9.21% of logic cells, chains 1,010 / 1,009),
the scan flush of the final netlist (8 chains, 8,075 flops), the four-state
reset check, the internal rules, and the routed power table (estimates):

.. code-block:: text

   full         30.569 mW   (steady 30.449, merge window 43.625, weighted 354 / 39,000)
   idle          2.547 mW  8.3% of full load, limit 15%
   one_beam     15.008 mW  49.1% of full load, limit 60%
   flops behind a clock gate 98.7% (at least 90%), macros 7 of 7
   POWER PASS

Not checked or thin
===================

* Hold at FF is +1.4 ps, on a scan link in the func mode. Flat timing at a
  top level can read hold inside a block a few ps worse than the block
  alone, so the top must time it again.
* The clock slew at TT is 55.9 ps against a bar of 60 ps.
* The drc check ran the deck on 50 of the die's 247 windows. The 13,483
  markers in rules that stock blocks also break were not judged.
* Paths through the SRAMs and all power figures rest on typical-only SRAM
  views and are estimates.
* The ECO stage's chain-end swap and its routing-marker reroute were not
  needed. A trial of both on run 09's final database moved two chain ends
  and rerouted 637 nets, and its first detailed-route pass alone took
  55 minutes on six threads. It was stopped there, so the reroute is not
  proven and is not on main.
