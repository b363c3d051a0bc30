====
Runs
====

Each run that decided something has a record beside this table. Slack is
setup at SS 0.63 V 100 C with 5% OCV and the specification's uncertainty,
in the func mode unless the record says otherwise. Area is standard-cell area
without taps.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `01 <01-beams-decision.rst>`_ two beams
     - fa27708
     - detailed placement
     - -58.9
     - -182.9
     - not run
     - not run
     - not run
     - 39,005
     - 5,963
   * - `02 <02-three-beam-place.rst>`_ three beams
     - 0ec3b1e
     - detailed placement
     - +116.7
     - 0
     - not run
     - not run
     - not run
     - 50,782
     - 8,124
   * - `03 <03-two-beam-route-trial.rst>`_ two beams
     - fa27708
     - global route (detailed route stopped)
     - -49.8
     - -135.9
     - +28.9 slow, +15.0 fast
     - 0
     - not run
     - about 48,000 with 8,737 hold buffers
     - not recorded
   * - CI gate on 24fd3d1, three beams
     - 24fd3d1
     - detailed placement
     - +125.4
     - 0
     - not run
     - not run
     - not run
     - 50,357
     - 8,078
   * - CI gate on f8d0db3, three beams, chains per clock gate
     - 24fd3d1
     - detailed placement
     - +156.3
     - 0
     - not run
     - not run
     - not run
     - 50,356
     - 8,078
   * - `04 <04-three-beam-cts.rst>`_ three beams
     - 24fd3d1
     - clock tree (failed in legalization)
     - not timed
     - not timed
     - -134.8 before repair
     - not run
     - not run
     - 50,357 and 14,251 hold buffers
     - not recorded
   * - `05 <05-three-beam-cts-v2.rst>`_ three beams
     - 24fd3d1
     - global route (detailed route failed, DRT-0255)
     - +3.5
     - 0
     - +24.4 slow, +14.8 fast
     - 0
     - not run
     - 61,322 after the tree (5,525 hold buffers)
     - not recorded
   * - `06 <06-first-full-pass.rst>`_ three beams, first full pass
     - 57e0306
     - detailed route, sign-off in part (ECO not finished)
     - +64.7 routed (sign-off)
     - 0
     - +16.4 slow, +2.8 fast routed (sign-off)
     - 0
     - 3 router markers; 7,236 deck markers in 5 rules (50 of 247 windows)
     - 50,342 placed, 8,100 + 146 hold buffers
     - 11,355 with macros, placed
   * - `07 <07-signoff-pass.rst>`_ three beams, whole make signoff
     - 57e0306
     - GDS and the whole sign-off with --record
     - +109.7 routed (sign-off)
     - 0
     - +22.4 slow, +6.0 fast routed (sign-off)
     - 0
     - 0 router markers; no deck marker in a judged rule (50 of 247 windows)
     - 50,365 placed, 5,174 + 517 hold buffers
     - 12,139 with macros, routed
   * - `08 <08-store-edge-route.rst>`_ store at the core edge, tree's last round
     - 57e0306
     - GDS and the whole sign-off with --record
     - +130.6 routed (sign-off)
     - 0
     - +27.2 slow, +6.0 fast routed (sign-off)
     - 0
     - 0 router markers; no deck marker in a judged rule (50 of 247 windows)
     - 50,367 placed, 5,921 + 424 hold buffers
     - 8,922 cells, routed (sign-off)
   * - `09 <09-data-flow.rst>`_ placement along the data flow, port-register clock
     - 57e0306
     - GDS and the whole sign-off with --record
     - +56.5 routed (sign-off)
     - 0
     - +20.3 slow, +5.7 fast routed (sign-off)
     - 0
     - 0 router markers; 1 M4 corner spacing (sign-off routing); no deck marker in a judged rule (50 of 247 windows)
     - 50,732 placed, 6,840 + 91 hold buffers
     - not recorded
   * - `10 <10-chain-order-tree.rst>`_ chain order and chain ends
     - 57e0306
     - clock tree
     - +4.8 after the tree (flow)
     - 0
     - +32.4 slow, +13.7 fast (flow)
     - not run
     - not run
     - 50,771 placed, 5,329 hold buffers
     - not recorded
   * - `11 <11-closing.rst>`_ closing run, SIGNOFF PASS
     - 57e0306
     - GDS and the whole sign-off with --record, then --release
     - +46.5 routed (sign-off)
     - 0
     - +36.5 slow, +1.4 fast routed (sign-off)
     - 0
     - 0 router markers; 0 in the sign-off's routing check; no deck marker in a judged rule (50 of 247 windows)
     - 50,771 placed, 5,343 + 85 hold buffers
     - 8,898 cells, routed (sign-off)
   * - `12 <12-release-1.0.1.rst>`_ release 1.0.1, SIGNOFF PASS
     - 57e0306
     - GDS, views, own checks and the whole sign-off with --record, then --release
     - +46.5 routed (sign-off)
     - 0
     - +36.5 slow, +1.4 fast routed (sign-off)
     - 0
     - 0 router markers; 0 in the sign-off's routing check; no deck marker in a judged rule
     - 50,771 placed, 5,343 + 85 hold buffers (as run 11)
     - 8,898 cells, routed (sign-off)
   * - `13 <13-sram-lead-trial.rst>`_ macros clocked 100 ps ahead, write gates at the merge mean, 5 ps hold margin (third trial)
     - 57e0306
     - global route, from run 11's placement
     - +1.7 (flow)
     - 0
     - +6.5 slow, +5.2 fast (flow)
     - 0
     - not run
     - 50,771 placed, 365 + 19 hold buffers (first trial 1,552 + 27)
     - not recorded
   * - `14 <14-fence-and-eco-trials.rst>`_ placement without fences (fourth trial); a routed ECO on run 12's database
     - 57e0306
     - global route (fourth trial); ECO cut off in its first detailed-route pass
     - +10.6 (flow, fourth trial)
     - 0
     - +5.0 slow, +5.1 fast (flow, fourth trial)
     - 0
     - not run
     - 1,953 + 235 hold buffers (fourth trial)
     - not recorded
   * - `15 <15-release-1.1.rst>`_ release 1.1, SIGNOFF PASS
     - 57e0306
     - GDS, views, own checks and the whole sign-off with --record, then --release
     - +20.8 routed (sign-off)
     - 0
     - +17.0 slow, +1.6 fast routed (sign-off)
     - 0
     - 0 router markers; 0 in the sign-off's routing check; no deck marker in a judged rule
     - 50,736 placed, 2,280 hold buffers in the final database
     - 8,668 cells, routed (sign-off)
   * - `16 <16-tree-trials.rst>`_ write gates by measured arrival, split port column (trial 16); macros from their launching registers (trial 17)
     - 57e0306
     - global route, from run 15's inputs
     - +8.8 (flow, trial 16)
     - 0
     - +8.7 slow, +9.0 fast (flow, trial 16)
     - 0
     - not run
     - 2,348 hold buffers in the database (trial 17: 3,575)
     - not recorded
   * - `17 <17-size-check.rst>`_ sign-off size check against 50,000 planned cells
     - 57e0306
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 51,658 synthesized, 48,739 against the bar of 75,000
     - not recorded
