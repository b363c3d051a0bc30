=========================================
Chain order and chain ends, at the tree
=========================================

Placement and the clock tree of the flow at ``44c12a2`` (stage inputs as at
``faf8851``), built in a working folder from the synthesis and floorplan of
run 09's inputs with ``make cts NUM_CORES=4``, beside runs 08 and 09. It was
not routed. It checks two changes of the scan stitch against run 09, which
has the same placement flow.

* Each clock group (the flops behind one gate or leaf) is walked whole,
  nearest flop next, and the groups follow a Hilbert curve through their
  centres from the southwest corner; the walk is cut into the eight chains.
  On run 07's final database, ``flow/hold_buffers.tcl`` found that a link
  inside one leaf took a hold buffer one time in fifty, one between two
  leaves of a gate one time in two, and one between two gates 1.7 on
  average. 1,309 of the 1,524 buffered links had positive slack without
  their buffers: the 15 ps hold margin and the derate on the unshared part
  of the two clock paths, not the arrival difference (median 0.8 ps at FF),
  called for them.
* Every chain starts at an input register and ends at an output register,
  since the sign-off counts the chain ends among its 150 port registers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - this run
   * - links between clock groups
     - not counted
     - 130
   * - hold buffers at the clock tree
     - 6,840
     - 5,329
   * - setup slow after the tree; hold slow / fast
     - +30.7; +20.1 / +14.0 ps
     - +4.8; +32.4 / +13.7 ps
   * - 134 functional port registers from the mean, slow / fast
     - 10.4 / 15.1 ps
     - 15.5 / 2.5 ps
   * - 16 chain ends from the mean, slow / fast
     - 79.2 / 51.6 ps (``u_cfg.g_gain[2].gain_q[10]``)
     - 12.4 / 2.1 ps
   * - scan flush of the tree's netlist
     - not run
     - pass, 8 chains of 1,010 or 1,009 flops

The chain-end figures come from a session that reads the tree's database
with the flow's placement parasitics (clock wires on M5) and the port
budgets' own measure, the same that the tree script reports. Two trees of the flow of
``ff7c910``, one with each chain order and otherwise alike, gave 5,921 and
5,838 hold buffers, 2,322 and 1,558 of them on scan links, and 567 and 126
links between clock gates; there the functional and macro buffers rose by
about as much as the scan ones fell, between two trees that differed in
spread (168.6 and 185.6 ps).

Setup after the tree is +4.8 ps, on the path from ``rst_q`` at the southwest
corner through the reset buffers to ``g_lane[5].u_lane.u_root_gate``, whose
clock arrives 176 ps after the edge against 481 ps for ``rst_q``. Run 09 had
+30.7 ps there. A reset pin nearer the middle of the south edge would
shorten that path; it is not tried.

The ECO stage of ``44c12a2`` moves a chain end that is more than 30 ps from
the mean. Run on a copy of run 07's final database it moved five ends
(44.3, 40.3, 42.4, 46.0 and 52.1 ps, each to a register within 15 ps) and
found none for two ends of chain 2; its reroute of 669 nets was stopped 28
minutes into the router's first pass (30%, 565 markers) to free the
machine, so that path is not proven to the end.
