=======================================================
First full pass: three beams routed, signed off in part
=======================================================

``make signoff NUM_CORES=8`` in a clean clone of the repository, on the RTL
frozen at ``57e0306``. Clones at ``b8cacd7`` and ``82592b1`` stopped as in
the first two rows below. The clone of this record started at ``4448972``;
each later failure was fixed in the flow, committed, pulled into the same
clone, and ``make signoff`` was started again, so that the content stamps
rebuilt the changed stage and every stage after it. Synthesis, floorplan and
placement ran once, on ``4448972``; the clock tree ran again on ``c5b07aa``,
and global route and all later stages on ``950789c``. Every database is from
that one clone, and the flow of ``950789c`` rebuilds each of them from a
clean checkout.

Failures on the way
===================

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - commit
     - failure
     - fix
   * - ``b8cacd7``
     - detailed placement check: 790 row-end cells under the placement
       blockages that kept the pin escapes free (DPL-0004)
     - rows end at each pin escape instead (``82592b1``)
   * - ``82592b1`` (CI)
     - 158 row pieces between ``u_raw1``'s escape and ``u_cinv``'s halo, x 50.4
       to 54.3 um, had no M9 strap above them, so their rails had no via stack
       (PSM-0069 on VSS in the CI grid check)
     - the floorplan script cuts every row around the macros, halos and pin
       escapes, and drops a piece that cannot hold a strap centre of each net
       0.35 um inside its ends (``4448972``)
   * - ``4448972``
     - clock tree: the input registers, hung one by one on a leaf net, gave it
       113 ps of clock slew at SS; 24 of 8,141 hold buffers found no site
       within the placer's default reach of 100 rows (DPL-0036)
     - groups of more than four ungated port registers get a BUFx8 of their
       own, whose input is hung on the tap; legalization after repair may move
       a cell 250 rows (``83979ad``, ``c5b07aa``)
   * - ``c5b07aa``
     - global route: 17 of 146 hold buffers found no site within the default
       reach (DPL-0036)
     - a PRE hook of the stage gives each of its detailed_placement calls the
       same reach (``950789c``)

Stage by stage
==============

Timing is the flow's own, in the func constraints with scan_en left free, at
the slow corner (SS 0.63 V 100 C) and the fast corner (FF), from the stage
logs. Area is standard-cell area.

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
     - see sign-off size
   * - floorplan
     -
     -
     -
     -
     -
     - die 187.164 x 124.740 um, 54.03% of the core less keep-out
   * - global placement
     - +126.6 (ideal clock)
     - 0
     - not timed
     -
     -
     - 50,339 without taps, 11,354 um2 with macros
   * - detailed placement
     - +123.8 (ideal clock)
     - 0
     - not timed
     -
     -
     - 50,342 without taps
   * - clock tree, before repair
     - +0.1
     - 0
     - -128.2 / -99.2 (2,679 endpoints)
     -
     -
     -
   * - clock tree, repaired
     - +6.0
     - 0
     - +24.2 / +14.3
     -
     -
     - 8,100 hold buffers added
   * - global route, repaired
     - +5.1
     - 0
     - +27.6 / +14.6
     - 0 on M1 to M7 (16.83% of resources used, 380,415 um)
     -
     - 146 hold buffers added
   * - detailed route (finish stage, extracted)
     - +64.7
     - 0
     - +12.9 / +2.8
     -
     - 3 router markers
     - 287,330 um of wire
   * - ECO
     - not finished
     -
     -
     -
     -
     - 64 slew violations found

Clock tree figures
==================

The tools' own lines, from the clock tree log::

    clock tree: 10 ungated port registers behind clkport_154344, 52.0 ps from the mean
    clock tree: 15 ungated port registers behind clkport_164345, 47.0 ps from the mean
    clock tree: 5 ungated port registers behind clkport_174346, 42.8 ps from the mean
    clock tree repaired: slow insertion delay min 419.8 mean 499.9 max 609.6 ps, spread 189.8 ps
    clock tree repaired: slow port registers (149) at most 29.5 ps from the mean, at u_collector.beat_data[37]$_DFF_P_
    clock tree repaired: fast port registers (149) at most 23.4 ps from the mean, at u_collector.beat_data[37]$_DFF_P_
    clock tree repaired: slow setup WNS     6.0 TNS       0.0   hold WNS    24.2 TNS       0.0 ps
    clock tree repaired: fast setup WNS   338.0 TNS       0.0   hold WNS    14.3 TNS       0.0 ps
    clock tree repaired: clock pin slew at the registers at most 48.6 ps at the typical corner
    clock tree repaired: clock pin slew at the macros at most 42.7 ps at the typical corner, at u_raw1.u_macro/clk

and from global route::

    Total          2968669        499511           16.83%             0 /  0 /  0
    global route: slow port registers (149) at most 29.7 ps from the mean, at u_collector.beat_data[37]$_DFF_P_
    global route: fast port registers (149) at most 24.4 ps from the mean, at u_collector.beat_data[37]$_DFF_P_
    global route: clock pin slew at most 57.9 ps (slowest corner), at u_weights.u_weff0_b.u_request.req_q$_SDFF_PP0_/CLK
    global route: slow setup WNS     5.1 TNS       0.0   hold WNS    27.6 TNS       0.0 ps
    global route: fast setup WNS   273.7 TNS       0.0   hold WNS    14.6 TNS       0.0 ps

Layout after global route (macros dark grey, keep-out hatched, flops coloured
by unit; the pin escapes are the empty strips beside the macros):

.. image:: 06-first-full-pass-grt.png

Worst setup paths at detailed placement (ideal clock, slow corner), from the
stage's path report: all in lane 0's multiplier, +123.8 ps from
``g_lane[0].u_lane.u_cmul.im_one_q[0]`` to ``im_carry_q[14]``, then +127.4
and +131.0 ps to its neighbours.

Detailed route
==============

The router read the design without a DRT-0419 warning (every macro pin now
lies on its track) and passed the region that stopped run 05. It ran all 64
iterations in 2 h 24 min on eight threads (16.6 GB at most), 287,330 um of
wire and 580,546 vias. Markers after each iteration::

    0th optimization iteration   14,974
    1st optimization iteration    1,661
    2nd optimization iteration      738
    3rd optimization iteration        6
    4th and 5th                       4
    6th to 64th                       3 or 4, ending at 3

The three markers, from the router's report::

    violation type: Metal Spacing
        srcs: obstruction: ... net:out_err
        bbox = (187.1280, 87.1970) - (187.1460, 87.2100) on Layer M3
    violation type: Metal Spacing
        srcs: net:u_weights.u_weff0_a.rdata\[0\] inst:u_weights.u_weff1_a.u_macro
        bbox = (94.7160, 102.0480) - (94.7400, 102.0960) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_weights.u_weff1_b.u_macro net:u_weights.u_weff0_b.rdata\[0\]
        bbox = (123.6060, 102.0480) - (123.6300, 102.0960) on Layer M4

They are floorplan faults, not congestion: the topmost east pin (out_err)
stands 13 nm below the keep-out's routing obstruction, and each upper bank's
lowest M4 pin stands on the edge of the bank below it, stacked flush. Commit
``163eecc`` keeps the east pins 1 um below the keep-out and leaves 0.528 um
between the stacked banks; it has not been routed yet.

The finish stage's own timing on the extracted parasitics::

    detailed route: slow port registers (149) at most 26.3 ps from the mean, at u_collector.beat_data[8]$_DFF_P_
    detailed route: fast port registers (149) at most 20.1 ps from the mean, at u_collector.beat_data[8]$_DFF_P_
    detailed route: clock pin slew at most 48.8 ps (slowest corner), at u_collector.beat_data[60]$_DFF_P_/CLK
    detailed route: slow setup WNS    64.7 TNS       0.0   hold WNS    12.9 TNS       0.0 ps
    detailed route: fast setup WNS   339.4 TNS       0.0   hold WNS     2.8 TNS       0.0 ps

ECO stage
=========

It found 64 slew violations and no setup or hold miss::

    eco: setup miss, hold miss, slew and capacitance violations: 0 0 64 0
    eco: -75453 cells added, 680 nets to route again

(The cell count includes the 75,000 or so fill cells that the stage removes
before repair; the message is to count logic cells only.) Its router was
running when the session ended.

Sign-off on the routed database
===============================

``signoff run signoff/bfc.toml -D variant=base --out build/signoff/base -j 6``
(configuration of ``7f7729f``) judged the routed database before the ECO
stage, beside the ECO run. Reported before the session ended:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - slack
     - passed in both modes at every corner: func setup +64.7 ps at SS, hold
       +16.4 ps at SS and +2.8 ps at FF (typical-only SRAM views: estimates
       for paths through the macros)
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - passed
   * - power, grid, placement, macros, antenna, structure, size
     - passed (antenna: the kit has no rules; size: 48,739 cells)
   * - lvs
     - passed as traced: the kit has no LVS deck, so the GDS's metal and vias
       were traced to the cells' pins, with the SRAMs as black boxes
   * - design, bench, lock
     - passed
   * - equiv
     - failed: 1,732 of 8,082 registers' next states differ from the
       synthesised netlist, first ``u_merge.g_beam[0].u_cmul.im_carry_q[10]``
       to ``[14]``, compared with scan_en = 0; cause not read yet. The
       bench passes on the same netlist (gatesim), so the differing next
       states may lie outside the reachable states; that is not shown
   * - electrical
     - failed: max slew over 0.32 ns on 64 pins at SS (56 at TT, 54 at FF) in
       both modes, worst ``u_ctrl.symbol[2]`` SE at 0.417 ns (the scan_en
       net); seven scan_out ports meet logic with no buffer
   * - routing
     - open: the router's checker, run afresh, found the same three spacing
       markers (one M3, two M4); opens, shorts and wires outside the die
       passed
   * - gatesim, crossings, ir, coverage
     - passed (gatesim: the bench on the routed netlist; ir: static, supplies
       over the M9 pin shapes)
   * - rtl
     - failed: the same 1,732 registers (of 8,156) as equiv, against the RTL
   * - drc
     - open: the deck ran on 50 of the die's 247 windows and found M7.W.2
       (48), M8.A.1 (3,246), V1.M2.EN.2 (3,336), V1.S.3 (58) and V8.S.1-2
       (548); 27,049 more markers lie in 22 rules that stock blocks break too
       and are not judged. By their positions (strap centre +- 0.25 um),
       the V1, M8 and V8 markers lie at the rail via stacks; not read
       further
   * - mutants, goals, faults
     - passed
   * - record
     - open: no run with --record yet

Verdict: SIGNOFF FAIL, 11 passed; the checks listed as passed above also
failed for their stale pending rows. Figures: synth_cells 51,658,
die_area 23,347 um2, core_area 22,678 um2, cell_area 9,057 um2,
wire_length 287,330 um, power 39.076 mW at TT (estimate), setup slack
+64.75 ps, hold slack +2.75 ps, 33,668 timed endpoints, 2 exceptions.

Each check that passed also reported its stale pending row, which the
pending list no longer carries.

Not reached
===========

The ECO stage's result, the views, check-final, the routed scan flush, the
routed power measurement and the sign-off of the final database with
``--record`` were not reached in this run.
