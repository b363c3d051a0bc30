================================================
Sign-off pass: the whole make signoff, one clone
================================================

``make signoff NUM_CORES=8`` in a clean clone of the repository, on the RTL
frozen at ``57e0306``. The clone started at ``ba98460``; synthesis, floorplan
and placement ran on it. The clock tree fault that the sign-off's equiv check
had found in run 06 was read and fixed in ``92e8e96`` before the clock tree
ran, the clone was pulled and ``make signoff`` started again, so that the
content stamps rebuilt the clock tree and every later stage. ``6d5cf04``
changes only the floorplan check (no stage input), and was pulled during
detailed routing. Every database is from this one clone, and the flow of
``6d5cf04`` with the Makefile fix of ``022050b`` (below) rebuilds each of them
from a clean checkout.

Fixes that went into it
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run 06 failure
     - fix (``ba98460``, ``92e8e96``)
   * - drc: V1.M2.EN.2, V1.S.3, M8.A.1, V8.S.1-2 at the rail via stacks
     - M2 pad of 38 nm (10 nm beyond the cut at each end), M8 pad of 100 x
       76 nm, and a stack under an M8 strap of its own net ends in the strap
   * - drc: M7.W.2 over the macros
     - the grid's via arrays over a macro are held to six columns (M7
       602 nm wide); the westerly macros stand where no strap overhangs
       their supply stripes, since pdngen otherwise dropped the one VDD
       strap's stacks over ``u_cinv`` (PDN-0195)
   * - electrical: seven scan_out ports without a buffer
     - the chain stitch puts a port buffer at each port that the tie drove
       directly
   * - electrical: routed slew over 0.32 ns on 64 pins (scan_en net)
     - repair_design keeps a 25% slew margin at placement and global route
   * - equiv and rtl: 1,732 registers' next states differ
     - read: the clock-tree script counted the scan chain heads and tails as
       port registers, and so moved stage gates of the lanes and the merge
       engine, nested under their unit's root gate, onto the trunk, past the
       root gate's enable. The scan ports are no longer port registers' ports,
       and no pin behind a clock gate moves to the trunk. On this run's
       placement the old script gave 868 differing registers and the new one
       none (``signoff run --only equiv`` on each clock-tree database)
   * - routing: three router markers (stacked banks, out_err at the keep-out)
     - ``163eecc`` (run 06 record), first routed here

A KLayout run of the deck on the floorplan's grid (macros empty) found only
rules that the sign-off counts as stock. On the placed netlist the scan flush
passed with the new port buffers.

Stage by stage
==============

Timing is the flow's own, in the func constraints with scan_en left free, at
the slow corner (SS 0.63 V 100 C) and the fast corner (FF), from the stage
logs.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ps)
     - setup TNS (ps)
     - hold WNS slow / fast (ps)
     - overflow
     - DRC
     - cells
   * - synthesis
     - not timed
     -
     -
     -
     -
     - 51,665, 10,658.8 um2 with macros
   * - detailed placement
     - +152.1 (ideal clock)
     - 0
     - not timed
     -
     -
     - 50,365 without taps, 11,345 um2 with macros
   * - clock tree, before repair
     - +93.3
     - 0
     - -152.3 / -96.4 (2,330 endpoints)
     -
     -
     -
   * - clock tree, repaired
     - +93.7
     - 0
     - -45.7 / -39.8 (left to global route)
     -
     -
     - 5,174 hold buffers added
   * - global route, repaired
     - +71.4
     - 0
     - +28.9 / +12.6
     - 0 on M1 to M7 (16.69% of resources used, 376,633 um)
     -
     - 517 hold buffers, 11 slew buffers added
   * - detailed route (finish stage, extracted)
     - +109.7
     - 0
     - +18.7 / +5.9
     -
     - 0 router markers
     - 287,402 um of wire, 570,122 vias; 12,139 um2 with macros
   * - ECO
     - +109.7
     - 0
     - +18.7 / +5.9
     -
     -
     - nothing to repair: the routed database is the final one

Clock tree figures
==================

From the clock tree log::

    clock tree repaired: slow port registers (134) at most 44.2 ps from the mean, at rst_q$_DFF_P_
    clock tree repaired: fast port registers (134) at most 29.8 ps from the mean, at rst_q$_DFF_P_
    clock tree repaired: clock pin slew at the registers at most 40.5 ps at the typical corner
    clock tree repaired: clock pin slew at the macros at most 83.2 ps at the typical corner, at u_raw0.u_macro/clk

and from global route::

    Total          2978724        497205           16.69%             0 /  0 /  0
    global route: slow port registers (134) at most 41.0 ps from the mean, at rst_q$_DFF_P_
    global route: fast port registers (134) at most 30.4 ps from the mean, at u_output.out_err$_SDFF_PP0_
    global route: slow setup WNS    71.4 TNS       0.0   hold WNS    28.9 TNS       0.0 ps
    global route: fast setup WNS   293.7 TNS       0.0   hold WNS    12.6 TNS       0.0 ps

Two figures miss their targets here. The port registers lie up to 41.0 ps
from the mean at the slow corner (limit 30 ps): the collector's and the
reset's registers, whose nearest trunk buffers all arrive late; the script's
moves brought each group from 65 to 90 ps down to 5 to 43 ps. The clock pin
of ``u_raw0`` sees 83.2 ps of slew at TT (limit 60 ps): moved 0.972 um off
the core edge so that no M9 strap overhung its supply stripes, ``u_raw0``
left its pin channel too narrow for a strap of each net, the floorplan gave
the channel no rows, and the macro's clock buffer stood 42 um below its pin.
``913d64b`` puts ``u_raw0`` back at the core edge and removes instead the
grid's stacks over its one short strap overlap; on this session's placement of
that floorplan the tree gave 43.6 ps of macro clock slew, and port registers
39.0 / 26.6 ps from the mean. Neither is routed yet.

Layout after global route (macros dark grey, keep-out hatched, flops coloured
by unit; the empty strips beside the westerly macros are the pin escapes and,
in this run, the channels without rows):

.. image:: 07-signoff-pass-grt.png

Worst setup paths at detailed placement (ideal clock, slow corner): in the
merge engine, +152.1 ps from ``u_merge.weight_sum[28]`` to
``u_merge.g_part[11].part_q[5]``, then +152.2 and +152.3 ps to its
neighbours.

Detailed route
==============

The router reached no marker after its 6th iteration, in 1 h 51 min on eight threads (16.3 GB at
most): 287,402 um of wire and 570,122 vias, no antenna violation. Markers
after each iteration::

    0th optimization iteration   9,674
    1st optimization iteration     999
    2nd optimization iteration     525
    3rd optimization iteration      18
    4th and 5th                      1
    6th                              0

The three markers of run 06 (the stacked banks, out_err at the keep-out) did
not come back.

The finish stage's own timing on the extracted parasitics, and the ECO
stage, which found nothing to repair::

    detailed route: slow port registers (134) at most 55.2 ps from the mean, at u_collector.beat_data[62]$_DFF_P_
    detailed route: fast port registers (134) at most 35.3 ps from the mean, at u_output.out_err$_SDFF_PP0_
    detailed route: clock pin slew at most 41.5 ps (slowest corner), at u_collector.beat_data[62]$_DFF_P_/CLK
    detailed route: slow setup WNS   109.7 TNS       0.0   hold WNS    18.7 TNS       0.0 ps
    detailed route: fast setup WNS   310.5 TNS       0.0   hold WNS     5.9 TNS       0.0 ps
    eco: setup miss, hold miss, slew and capacitance violations: 0 0 0 0
    eco: nothing to repair; the routed database is copied unchanged

The slew margin held: the ECO stage found no slew violation where run 06's
found 64.

The ECO variant's GDS step then stopped, since nothing had made the variant's
log folder (``022050b`` makes it). Pulling that fix also brought the later
floorplan and clock-tree commits, whose new stamps removed the clone's
floorplan and clock-tree databases before the run was stopped; the routed,
finished and ECO databases were untouched. The rest of the run was made with
``make build/flow/results/asap7/bfc/eco/6_final.gds`` and
``make -o eco -o finish signoff``, so that no stage was rebuilt.

Project's own checks
====================

Run one by one in the clone after the views (``make -o eco -o finish`` with
``check-final`` and ``power``; ``make scan-flush``; ``make xcheck``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - check-final
     - first stopped at the first routed net (a dbWire has no getGeometry in
       Tcl; ``6ead18d`` decodes the wires), then passed on the final
       database: no signal wire above M7 or in the keep-out (1,530,489 path
       points read), SLVT 9.29% of logic cells (5,397 of 58,114), eight
       chains of 1,009 or 1,010 flops. Its starting-utilization line (54.40%
       with taps) read a floorplan database that the pull of the later
       floorplan commit had rebuilt; the outline and the cells are the same
   * - scan-flush
     - SCAN FLUSH PASS on the routed netlist: 8 chains, 8,075 flops, 200
       pattern bits each
   * - xcheck
     - XCHECK PASS
   * - power
     - POWER PASS at TT 0.7 V 25 C on the final database with its SPEF
       (estimates: typical-only SRAM views): full load 30.066 mW, idle 2.356
       mW (7.8%, limit 15%), one beam 14.551 mW (48.4%, limit 60%); 98.7% of
       flops and 7 of 7 macros behind a clock gate

Sign-off of the final database
==============================

``signoff run signoff/bfc.toml --record -j 8`` (pending list of ``022050b``)
on the ECO variant, which is the routed database unchanged. 23 checks passed;
equiv, rtl, routing, drc, electrical and record failed only because their
pending rows of run 06 had nothing left under them, and are gone from the list
since ``d103b43``. The one real failure:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - clocks
     - failed ``port_skew/func/SS/clk``: 0.055205 ns (at most 0.04521),
       ``u_collector.beat_data[62]`` at 0.4448 ns against a mean of 0.3896 ns;
       39 of 150 port registers over. TT (41.8 ps) and FF (35.3 ps) meet the
       sign-off's bar; the requirements' 30 ps is missed at every corner.
       Clock-pin slew 36.8 ps at TT (limit 60) passed
   * - slack
     - passed, 36 items: func setup +109.7 ps at SS (``rst_q`` to
       ``u_merge.u_root_gate``), hold +22.4 ps at SS, +15.5 ps at TT, +6.0 ps
       at FF (``u_weights.u_weff1_b`` write data into its macro); shift mode
       alike. Paths through the macros are estimates (typical-only views)
   * - electrical
     - items passed: no slew over 0.32 ns (worst 0.284 ns, an SE pin at FF),
       no capacitance over, and every port that switches has a buffer
   * - equiv, rtl
     - items passed, compared with scan_en = 0 (outputs scan_out not
       compared)
   * - routing
     - items passed: no marker, open or short
   * - drc
     - items passed on 50 of the die's 247 windows: no marker in a judged
       rule; 12,747 markers lie in 19 rules that stock blocks break too
   * - lvs
     - passed as traced (no deck in the kit), the SRAMs as black boxes
   * - gatesim, bench, coverage, mutants, goals, faults, crossings,
       corners, parasitics, power, ir, grid, placement, macros, structure,
       size, design, sdc, constrained, exceptions, lock
     - passed
   * - frozen, rebuilt, antenna, levels
     - not applicable (nothing frozen, no rebuilt view, no antenna rules in
       the kit, one level)

Figures (runs/signoff.csv): synth_cells 51,658, die 23,347 um2, core
22,678 um2, cell area 8,871 um2, wire 287,402 um, power 38.708 mW in the
sign-off's workload at TT (estimate), setup slack +109.72 ps, hold slack
+6.00 ps, 33,668 timed endpoints, 2 exceptions. The verdict was SIGNOFF FAIL,
23 passed; with the pending list of ``d103b43`` the clocks failure is listed.

With that list, ``signoff run signoff/bfc.toml --only
clocks,electrical,equiv,rtl,record,routing --out build/signoff/verify`` on the
same database passed equiv, electrical, rtl, routing and record, and gave
clocks as OPEN under its row (SIGNOFF PARTIAL, as --only leaves checks out).


What stays open
===============

* Port registers 55.2 ps from the mean at SS (sign-off bar 45.2 ps,
  requirement 30 ps). The clock-tree script's moves are limited by the trunk
  buffers near the collector, which all arrive late; an earlier branch for
  the input registers is the next step, not tried.
* ``913d64b`` and ``919a4fc`` (``u_raw0`` back at the core edge, the stacks
  over its short overlap removed, a last round of the tree script) are not
  routed; their clock tree on this session's placement gave 39.0 / 26.6 ps
  for the port registers and took 35 minutes.


