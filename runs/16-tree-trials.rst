===========================================================
Write gates by measured arrival and a split port column
===========================================================

Trials after release 1.1 aimed at its two missed targets, the hold buffers
and the clock-pin slew, judged at global route on eight threads. Each ran
from run 15's flow inputs in a clone of its own, with only
``flow/cts.tcl`` changed, so floorplan and placement repeated run 15's
(HPWL 246,800 um, setup +91.9 ps at SS after placement). Hold buffers are
counted in the databases (cells named ``hold*``), since the repair's own
report reads low. No trial was routed in detail.

Causes
======

In run 15 the weight banks' write gates were hung on taps chosen by arrival
alone. The tree script logged each within 4.3 ps of its target, but the
chosen taps lay up to 185 um from the gates, and that wire was left out:

.. code-block:: text

   u_weff0_a write gate at (83.2, 115.6), tap delaybuf_12_clk at (167.2, 14.6), 185.1 um
   u_weff0_b write gate at (87.2, 115.8), tap delaybuf_121_clk at (89.7, 61.3),   57.0 um
   u_weff1_a write gate at (83.8, 93.2),  tap delaybuf_90_clk at (69.4, 15.1),    92.4 um
   u_weff1_b write gate at (87.2, 95.0),  tap delaybuf_121_clk at (89.7, 61.3),   36.2 um

At SS after the tree (placement parasitics) their registers stood 70, 15,
63 and 15 ps after the merge engine's mean, and 62, 32, 52 and 34 ps after
it on the routed block. The clock-pin slew peak of run 15 (59.3 ps at TT)
was on the input port registers' own net, one BUFx12 over 67 registers from
y = 3.2 to 30.0 um in the west column.

Trial 16
========

* Each write gate tries the twelve taps nearest its target by arrival and
  keeps the one that puts its registers nearest the merge engine's mean, as
  measured with placement parasitics after each connection.
* A port column longer than 15 um gets two BUFx12, one for each half by
  height, each hung on its own tap.

.. code-block:: text

   clock tree: u_weights.u_weff0_a.u_request.u_write_gate.u_icg, 64 registers 91.2 ps from the merge engine's mean, on delaynet_121_clk, now 3.9 ps
   clock tree: u_weights.u_weff0_b.u_request.u_write_gate.u_icg, 64 registers 92.3 ps from the merge engine's mean, on delaynet_101_clk, now 14.9 ps
   clock tree: u_weights.u_weff1_a.u_request.u_write_gate.u_icg, 64 registers 73.3 ps from the merge engine's mean, on delaynet_121_clk, now 2.8 ps
   clock tree: u_weights.u_weff1_b.u_request.u_write_gate.u_icg, 64 registers 86.6 ps from the merge engine's mean, on delaynet_73_clk, now 12.1 ps
   clock tree: clkport_input_north5057/A, 34 port registers 24.2 / 16.3 ps from the mean, on delaynet_98_clk, now -2.6 / 1.3 ps

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 15
     - trial 16
   * - clock tree
     - hold buffers in the database
     - 2,149
     - 2,141
   * - clock tree
     - setup slow; hold slow / fast after repair
     - +2.1; +1.6 / +7.9 ps
     - +17.2; +4.4 / +8.9 ps
   * - clock tree
     - clock-pin slew, slowest corner
     - 57.2 ps
     - 55.5 ps
   * - global route
     - hold buffers in the database
     - 2,280
     - 2,348
   * - global route
     - overflow, wire
     - 0, 414,644 um
     - 0, 415,145 um
   * - global route
     - setup slow; hold slow / fast
     - +2.4; +9.1 / +9.0 ps
     - +8.8; +8.7 / +9.0 ps
   * - global route
     - port registers, slow / fast
     - 5.9 / 6.6 ps
     - 10.2 / 2.7 ps
   * - global route
     - clock-pin slew, slowest corner
     - 71.5 ps
     - 62.3 ps

The split column took the slew peak off the port registers, and setup at
global route gained 6.4 ps, but the hold buffers did not fall. Classed by
the first register or macro pin that each chain of hold buffers reaches at
global route, the write data registers of the weight banks took 40 against
run 15's 239, while the macros' inputs took 127 against none and other
``u_weights`` registers 515 against 343. With the write data registers now
at the merge engine's mean, the weight banks' macros, still clocked 100 ps
ahead of the registers' overall mean, stood only about 70 ps ahead of the
registers that write them.

Trial 17
========

Trial 16 with each macro's gate hung, after the write gates, on the tap that
clocks its macro 100 ps ahead of the mean of the registers that launch into
it (42 to 74 of them), in place of the registers' overall mean. The taps
were still chosen by their own arrival.

.. code-block:: text

   clock tree: u_raw0.u_request.u_macro_gate.u_icg, 74 launching registers at 577.7 ps, on delaynet_12_clk, -2.8 ps from its target
   clock tree: u_weights.u_weff0_a.u_request.u_macro_gate.u_icg, 70 launching registers at 490.9 ps, on delaynet_105_clk, -0.6 ps from its target
   clock tree: fast setup WNS   311.2 TNS       0.0   hold WNS   -82.5 TNS  -15545.7 ps
   global route: slow setup WNS    15.9 TNS       0.0   hold WNS     9.0 TNS       0.0 ps
   global route: fast setup WNS   303.1 TNS       0.0   hold WNS     4.8 TNS       0.0 ps

It was worse: 3,420 hold buffers at the tree and 3,575 at global route, 482
of them at macro inputs, with 425,369 um of wire and no overflow. The mean of
the launching registers is not the right reference, since a macro's hold
binds on its earliest launching register, and the taps again were not
measured. The change was not kept.

Kept
====

Trial 16's tree script is on main after release 1.1: the measured taps
for the write gates follow the specification's intent, and the split
column takes the slew peak off the port registers. Its hold buffers moved
from the write registers into the macro inputs, so the macros' taps need
the same measured choice, against their earliest launching registers,
before the hold-buffer target can be met. Neither trial was routed.
