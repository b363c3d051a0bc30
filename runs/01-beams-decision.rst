=======================================
BEAMS decision from the first synthesis
=======================================

The full RTL at ``BEAMS`` = 2 was synthesized and placed once to count cells
before the beam count was fixed. Synthesis used the flow's settings for the
slow corner (SS 0.63 V 100 C), LVT with SLVT allowed, an empty adder map and
the delay-oriented mapping. Placement ran on the designed floorplan with the
scan flops swapped in.

.. list-table::
   :header-rows: 1

   * - figure
     - ``BEAMS`` = 2, measured
     - ``BEAMS`` = 3, estimated
   * - synthesized cells
     - 40,269
     - about 53,900
   * - flops
     - 5,950
     - about 7,500
   * - clock gates
     - 114
     - about 150
   * - standard-cell area
     - 5,529 um2
     - about 7,300 um2
   * - placed cells before the clock tree
     - 39,005
     - about 52,600

The estimate adds two lanes (about 3,850 cells each in a separate synthesis of
``bfc_lane``), a third complex multiply-accumulate in the merge engine (about
2,500 cells), its 1,152-bit weight register with its loading logic (about
2,000 cells), the row-8 registers and the wider output stage (about 1,400
cells), 13,600 cells in all. Both counts grow by a similar share through the
clock tree and timing repair, so they were compared at the same stage.
``BEAMS`` = 3 lies about 2,600 cells from the planned 50,000 placed cells and
``BEAMS`` = 2 about 11,000, so ``BEAMS`` is 3.

The three-beam weight path was written into the specification and reviewed
before its RTL. The review's ten findings (B1 to B10 in *Afognak-BFC design
review*) changed the packet format back to two weights a word, moved the merge's
done cycle to m+352, limited the row-8 read to cycles with a swap, and defined
the loss of a frame's second beat in a reset.

Placed timing of the two-beam netlist
=====================================

The same placement at SS with ideal clocks, 5% OCV and the scan flops in gave
a worst setup slack of -58.9 ps (total -182.9 ps) before any timing repair.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - path
   * - -58.9
     - merge complex multiplier, stage 2 (``ri_sum_q`` to ``prod_im``)
   * - -16.7
     - lane complex multiplier, stage 2
   * - -10.8
     - lane accumulate-and-clear loop
   * - -5.8
     - lane accumulator to output half-sum

The multiplier's second stage ends in a 24-level carry-propagate add and
complex combine, launched from scan flops with about 150 ps clock-to-output
under load. It was restructured in the three-beam RTL together with the
accumulator adder. What was not run here: clock tree, routing, hold, power.
