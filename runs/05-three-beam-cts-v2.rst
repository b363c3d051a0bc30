==================================================
Clock tree and scan stitch rebuilt for three beams
==================================================

Run 04's clock tree stage failed in legalization. This run, in its own work
folder with six threads, rebuilt synthesis through the clock tree on the RTL
of commit 24fd3d1 with the flow of commit f8d0db3, which carries the fixes
below. The clock tree stage now completes with setup and hold met at both
corners.

Cause and fix
=============

* Hold. Scan chains were stitched in eight vertical bands without regard to the
  clock gates, so 4,072 scan links crossed from one gated branch to another,
  with up to 160 ps of skew between them. Each chain now stays with the flops
  of one clock gate within every 20 um step of its band, and its ends stay near
  the south scan pins. Links between branches fell to 669, the longest link is
  55 um, and the scan wire shrank from 28.9 to 17.6 mm.
* Clock slew. The tree builder clusters only nets of more than about 200
  sinks, so the 101 ungated registers got a shallow tree whose leaf buffers
  drove east-edge flops 55 to 80 um away (198.6 ps at SS). Any clock net above
  60 ps of slew now gives each group of registers more than 25 um from its
  driver a BUFx8 beside them, and each SRAM takes its clock through a BUFx8
  beside its pin, since the ICGx1 alone gave about 160 ps at TT there.
* Port registers. The output stage's data gate hung on a delay buffer that the
  tree builder had added, 53 ps late. A gate or leaf buffer whose branch holds
  port registers now moves to the trunk buffer whose arrival puts them at the
  mean, if one lies within 60 um and 15 ps of the target.
* The SRAM gate move of run 03 subtracted a mean in seconds from arrivals in
  ps. That was corrected.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - this run
   * - placed setup WNS, slow, ideal clock
     - +125.4 ps
     - +156.3 ps
   * - hold endpoints before repair
     - 5,624
     - 3,536
   * - setup WNS before repair, slow
     - -104.8 ps
     - -52.6 ps
   * - hold buffers inserted
     - 14,251, then legalization failed
     - 5,525
   * - setup WNS after repair, slow / fast
     - stage failed
     - +1.6 / +328.5 ps
   * - hold WNS after repair, slow / fast
     - stage failed
     - +22.9 / +11.3 ps
   * - clock-pin slew, SS registers / TT registers / TT macros
     - 198.6 ps / not measured / not measured
     - 58.6 / 53.7 / 25.2 ps
   * - insertion, slow, min / mean / max
     - 440 / 492 / 572 ps
     - 420 / 494 / 590 ps
   * - port registers from the mean, slow / fast
     - 76.1 / 60.3 ps
     - 49.1 / 28.4 ps, limit 30
   * - cells without taps
     - 50,364 placed
     - 50,363 placed, 61,322 after the tree

The floorplan check and the CI flow gates pass on this run's placement.

Global route
============

The same work folder then ran global route with the flow of commit f8d0db3.
It found no overflow on any layer, and after the stage's own repair setup and
hold were met at both corners.

The tool's own lines::

    Total          2966585        491551           16.57%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 377219 um
    global route: slow port registers (149) at most 39.4 ps from the mean, at u_collector.beat_data[46]$_DFF_P_
    global route: fast port registers (149) at most 20.1 ps from the mean, at u_collector.beat_data[46]$_DFF_P_
    global route: clock pin slew at most 50.9 ps (slowest corner), at u_ctrl.sym_q$_SDFFE_PP0P_/CLK
    global route: slow setup WNS     3.5 TNS       0.0   hold WNS    24.4 TNS       0.0 ps
    global route: fast setup WNS   340.4 TNS       0.0   hold WNS    14.8 TNS       0.0 ps

M2 carries 38.1% of its tracks, M3 29.6%, M4 to M7 under 10%.

Detailed route
==============

Detailed routing stopped in its first pass after 15 minutes::

    [ERROR DRT-0255] Maze Route cannot find path of net u_weights.u_weff1_b.rdata\[59\] in worker of routeBox ( 119700 87780 ) ( 123690 91770 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clkmacronet4301 in worker of routeBox ( 119700 119700 ) ( 123690 123690 ).
    Error: detail_route.tcl, 54 DRT-0255

Every failing box lies in x 119.7 to 123.7 um, the 4 um just west of the
eastern bank column (``u_weff0_b`` and ``u_weff1_b`` at x 123.606, pins on
their west edge on M4), inside the 12.2 um channel between the two columns.
That strip holds 34 of the power grid's rail via stacks, which stand in the
pins' M4 escape. The likely cause is therefore the stacks in the pin channel.
The fix to try next is to keep rail via stacks out of every macro's pin
channel, letting the M9 straps cross it without dropping to M1, and to widen
the channel between the bank columns. This was read from the database, not
yet tried.

Open
====

The input registers (``u_collector.beat_data``) sit behind a leaf buffer that
is 44 ps late, and no trunk buffer within 60 um of them is early enough, so
the slow corner still misses the 30 ps port limit, by 19.1 ps after the tree
and by 9.4 ps after global route. They need an
earlier feed point at the west edge. The chain-end flops behind three of the
merge engine's multiplier gates are 26 to 27 ps early, inside the limit with
little margin. Setup after repair has 1.6 ps to spare at the slow corner.
Detailed routing failed as above, and extraction and the sign-off checks of
the layout were not run.
