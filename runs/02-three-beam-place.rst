====================================
Three-beam netlist through placement
====================================

The first three-beam RTL (commit 0ec3b1e) was synthesized and placed with the
flow of commit 684f8d3, in build/flow, with eight threads. The run checked the
restructured multiplier against the two-beam run's -58.9 ps and gave the
placed cell count behind the beam decision.

.. image:: 02-three-beam-place.png
   :width: 600

Macros are dark grey, the keep-out is hatched and flops are coloured by unit
(collector blue, merge engine purple, configuration brown, weight path pink,
lanes green, yellow and red in beam pairs, output stage orange). Other cells
are light grey.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 52,150 standard cells and 7 macros, 8,075 flops, 139 clock gates
   * - placed cells
     - 50,782 without taps (3,053 taps), 10.1% SLVT
   * - standard-cell area
     - 8,124 um2 placed
   * - die and core
     - 187.542 x 125.010 um and 185.382 x 122.850 um (aspect 1.500)
   * - starting utilization
     - 54.01% of the core less the keep-out
   * - setup WNS at SS, ideal clock, func
     - +116.7 ps, TNS 0
   * - setup WNS at SS, flow SDC with scan_en free
     - +39.4 ps (scan_en to the scan flops' SE pins)
   * - power at TT 0.7 V 25 C, placement parasitics (estimate)
     - full load 26.09 mW, idle 1.29 mW (4.9%), one beam 12.16 mW (46.6%)
   * - flops behind a clock gate
     - 98.7%, and all seven macros
   * - floorplan check and signoff --early
     - all items pass

The worst func path, from ``STA`` at SS with placement parasitics::

    Startpoint: u_merge.weight_sum[4]$_DFF_P_
    Endpoint: u_merge.g_part[11].part_q[7]$_DFF_P_
      u_merge.weight_sum[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    65.8   65.8
      ...  (15 gates of the gain-pair rounding and saturation)
      place2795/Y (BUFx2_ASAP7_75t_L)                          65.9  675.0
      u_merge.g_part[11].part_q[7]$_DFF_P_/D                   34.6  709.6
                                                                    116.6   slack (MET)

Cause and fix
=============

The two-beam run lost 58.9 ps in the second stage of the complex multiplier,
where the four carry-save rows of each output were still compressed before the
final add. All four rows are now compressed in stage 1, so stage 2 is one
29-bit add, and the weight's Booth recoding moved ahead of the operand
register. The merge weight select now travels one-hot, which removed a fan-out
of about 580 on one select bit. The lanes' multiplier and accumulator are no
longer among the worst paths.

.. list-table::
   :header-rows: 1

   * - path
     - two beams (run 01)
     - three beams (this run)
   * - merge multiplier stage 2
     - -58.9 ps
     - above +116.7 ps
   * - lane multiplier stage 2
     - -16.7 ps
     - above +116.7 ps
   * - lane accumulate loop
     - -10.8 ps
     - above +116.7 ps
   * - design WNS, func
     - -58.9 ps
     - +116.7 ps

The power window of each workload is the longest stretch of steady traffic
with no merge running, because the bench's symbols are about 500 cycles long
and a merge fills 60% of them, where a 39,000-cycle symbol spends under 1% of
its time in the merge. With the merges inside the windows the two-beam
synthesized netlist read 65.1% for one beam, and the three-beam one 56.8%.

Not run or not judged here: clock tree, hold, routing, extraction, DRC, LVS,
IR drop. The collector's flops sit in the channel between the coupling store
and the western bank column rather than at the west edge, which costs nothing
at placement but is to be read again after the clock tree.
