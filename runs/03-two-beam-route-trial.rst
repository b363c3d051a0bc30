=====================================
Clock tree and route trial, two beams
=====================================

The stages after placement were first run on the two-beam netlist of run 01
(RTL of commit fa27708) with the flow files of commit 684f8d3, eight threads,
in a work folder of their own. The run was stopped in detailed routing once the
three-beam RTL was ready, so it has no DRC count, no timing after detailed
routing and no GDS. It decided the clock structure and the flow SDC change of
commit 8fa9b53.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ps)
     - hold WNS, slow / fast (ps)
     - overflow
     - notes
   * - placement, ideal clock
     - -58.9 / -182.9
     - not timed
     - not run
     - as run 01
   * - clock tree, before repair
     - -208.0 / -21,716
     - -105.2 / -99.0
     - not run
     - 4,209 hold endpoints, mostly scan links
   * - clock tree, after repair
     - -28.0 / -248.4
     - +23.6 / +10.9
     - not run
     - 8,737 hold buffers, 8.2% more area
   * - global route, after repair
     - -49.8 / -135.9
     - +28.9 / +15.0
     - 0 on M1 to M7
     - 315,709 um of wire, M2 at 39% usage

Clock tree
==========

The tree was built with the SRAM clock pins disconnected, the clock wire RC of
M5, a BUFx12 root and BUFx8 and BUFx12 buffers. Reconnected to their own leaves,
the SRAMs were clocked 110 to 170 ps after the registers' mean arrival, which
failed hold by 121.5 ps at ``u_raw0`` ``ce_in``. Each SRAM's clock gate was then
moved to the buffer of the ungated trunk whose arrival is nearest the mean,
about 150 ps ahead of its leaf, which removed that miss.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion min / mean / max (ps)
     - spread (ps)
     - worst port register from the mean (ps)
   * - slow
     - 395 / 448 / 527
     - 132
     - 56.5 (``u_output.out_valid``), limit 30
   * - fast
     - 242 / 273 / 319
     - 77
     - 34.8

Findings
========

* The flow SDC left ``scan_en`` free with the func input budget of 362 ps, so
  repair worked on scan_en-to-SE paths (-208 ps) that no mode has. The flow SDC
  now times ``scan_en`` from the clock edge; ``scan_en`` is held in func and has
  6,000 ps in shift.
* Most hold buffers sit on scan links that cross gated branches with up to
  160 ps of skew. Stitching each chain within a clock gate's group of flops is
  the fix to try next.
* The port registers miss the 30 ps limit by up to 26.5 ps at the slow corner,
  and clock-pin slew reached 100 ps at SS (TT not measured; the limit is 60 ps
  at TT).
* The scan flush simulation passed on this run's placed netlist (8 chains of
  744 or 743 flops, 200 random bits a chain) and failed, as it must, on a copy
  with two scan inputs swapped.

Not run: detailed routing to the end, antenna repair after it, fill, GDS, the
ECO stage, the views, extraction and any sign-off check of the layout.
