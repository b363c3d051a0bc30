# Afognak-BFC

Afognak-BFC is the uplink beam combiner of a massive-MIMO radio unit. One
instance takes the sixteen antenna samples of a sub-panel, two antennas a beat
in nine-cycle frames, applies beam weights corrected for mutual coupling and
receive calibration, and sends three beams east in two 64-bit beats a frame.
At every symbol marker a merge engine multiplies the symbol's raw beam weights
by the 16 x 16 coupling inverse and the calibration gains into a shadow weight
bank. It is one flat ASAP7 block on one clock at 1105.92 MHz (904.2 ps), with
six complex MAC lanes and seven SRAM macros.

![Layout of run 09 after global route, units coloured as the legend gives](runs/09-data-flow-grt.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are in
[doc/interface.rst](doc/interface.rst), the review findings with the tests
that cover them are in [doc/design_review.rst](doc/design_review.rst), and
[doc/integration.rst](doc/integration.rst) has the notes for the top level.

## Status

The block is **not signed off**. RTL, model, bench, constraints and the flow
are complete at full size, and the RTL is frozen (below). No run has passed
the whole sign-off. Clocks has failed in every run: the port registers, which
the sign-off counts with the 16 scan chain ends (149 or 150 registers), must
lie within 45.2 ps (5% of the period) of the mean clock arrival, and the
specification asks for 30 ps at every corner. The latest run, 09, also fails
ir and routing.

Run 08 ([runs/08-store-edge-route.rst](runs/08-store-edge-route.rst)) took
the flow of `ff7c910` through `make signoff` in a clean clone: no router
marker, nothing for the ECO stage to repair, SIGNOFF OPEN with 28 checks
passed (slack in both modes at every corner, equiv, rtl, gatesim, lvs traced,
drc on 50 of 247 windows, electrical, ir, power, mutants, coverage and the
rest) and clocks open at 52.1 ps at SS (39.3 ps TT, 32.6 ps FF). The project's
own checks passed on its final database.

Run 09 ([runs/09-data-flow.rst](runs/09-data-flow.rst)) is the fix at the
cause, in a clean clone at `8ff1b39`: the merge engine and the collector are
fenced for global placement, each port register stands beside its pin in a
column at the west or the east edge, and each side's port registers have a
leaf buffer of their own on the trunk tap that puts them nearest the mean at
both corners. The 134 functional port registers then lie 8.6 ps (slow) and
15.0 ps (fast) from the mean at global route. Routed with no router marker
and nothing for the ECO stage to repair, they lie 13.0 ps (slow) and 16.9 ps (fast) from the mean by the flow's own
measure. Its sign-off (SIGNOFF FAIL, 26 passed) leaves three items: one scan
chain end, `u_cfg.g_gain[2].gain_q[10]`, 72.1 ps from the mean at SS (the
other 149 within the bar), the VSS drop of 3.40% among the hold buffers of the
input register column at the west edge (VDD 2.26%), and one M4 corner spacing
marker that the router did not report. The project's own checks passed on its
final database.

Run 10 ([runs/10-chain-order-tree.rst](runs/10-chain-order-tree.rst)) checks
two later changes of the scan stitch at the clock tree: each clock group is
walked whole (hold buffers at the tree 5,329 against run 09's 6,840), and the
chains start at input registers and end at output registers, so that all 150
registers that the sign-off counts lie within 15.5 ps (slow) and 2.5 ps
(fast) of the mean. `44c12a2` adds an ECO step that moves a chain end far from
the mean. Neither is routed yet: the stages of the commit that this README
belongs to differ from run 09's in the scan stitch and the ECO stage, and
the ir and routing failures of run 09 are not fixed.

The table gives the figures of the runs it names; [runs/](runs/index.rst)
has the details. Timing after the tree and at global route is the flow's own
(estimated parasitics), not the sign-off's.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 9 cycles a frame | 9 | bench, test=workload |
| latency, first input beat to first output beat | 30 cycles | 25 | bench, test=workload |
| merge fills the shadow bank after the marker | 2,048 cycles | 359 (first frame with new weights) | bench, test=workload |
| bit-exact against the model | every beat | ten runs; also on the routed netlist | signoff bench, gatesim (run 08) |
| coverage, lines and branches | 90% | 100% and 100% | signoff coverage, in CI |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants |
| setup slack at SS, placed, ideal clock, func | no worse than -45 ps | +140.0 ps; +124.5 ps with the fences | runs 08, 09 |
| synthesized / placed cells | about 50,000 placed | 51,665 / 50,367; 50,732 | runs 08, 09 |
| starting utilization, core less keep-out | 54% | 54.03% cells and macros | outline at freeze |
| die | 1.5:1 | 187.164 x 124.740 um, 23,346.8 um2 | sign-off goals (run 08) |
| SLVT share of logic cells | 25% | 9.25%; 8.98% on the final database | runs 08, 09, check-final |
| full load at TT, merge at its share of a symbol (estimate) | | 30.624 mW (steady 30.504, merge window 43.710), routed | run 09, make power |
| idle power / full load at TT (estimate) | 15% | 8.2% (2.513 of 30.624 mW) | run 09, make power |
| one beam / full load at TT (estimate) | 60% | 49.0% (15.003 mW) | run 09, make power |
| flops behind clock gates | 90% | 98.7% (7,974 of 8,075), and 7 of 7 macros | run 09, make power |
| scan shift through eight chains of equal length | every chain flushed | pass, 8 x 1,009 or 1,010 flops, routed netlist | runs 08, 09, make scan-flush |
| hold buffers at the tree / global route | (fewer) | 5,921 / 424; 6,840 / 91; 5,329 / not routed | runs 08, 09, 10 |
| port registers from the mean after the tree, slow / fast (flow's measure) | 30 ps | 37.5 / 26.1; 10.4 / 15.1; 15.5 / 2.5 with the chain ends | runs 08, 09, 10 |
| port registers from the mean at global route, slow / fast | 30 ps | 35.2 / 25.2; 8.6 / 15.0 | runs 08, 09 |
| global route overflow | 0 | 0 on M1 to M7 (375,541 um; 424,327 um) | runs 08, 09 |
| detailed routing | no marker | 0 markers, 282,465 um; 0 markers, 331,301 um | runs 08, 09 |
| setup / hold, sign-off, func, routed | 0 ps | +130.6 ps SS; +27.2 ps SS, +6.0 ps FF; run 09 +56.5; +20.3, +5.7 ps | runs 08, 09, sign-off |
| port registers and chain ends from the mean, routed | 30 ps (sign-off 45.2 ps) | **52.1 ps SS**, 39.3 ps TT, 32.6 ps FF; **72.1, 55.7, 46.3 ps** on one chain end, 1 of 150 over | runs 08, 09, sign-off clocks |
| functional port registers from the mean, routed, slow / fast (flow's measure) | 30 ps | 51.3 / 32.6; 13.0 / 16.9 ps | runs 08, 09 |
| clock-pin slew at TT, routed | 60 ps | 57.4 ps; 50.0 ps | runs 08, 09, sign-off clocks |
| max slew, routed | 320 ps | 237.8 ps; 254.5 ps | runs 08, 09, sign-off electrical |
| static IR drop | 3% | 2.56% VDD (17.9 mV), 1.61% VSS; 2.26% VDD, **3.40% VSS** | runs 08, 09, sign-off ir |
| DRC (sign-off deck, 50 of 247 windows) | no marker | none in a judged rule | runs 08, 09, sign-off drc |
| routing rules | no marker | 0; **1** (M4 corner spacing) | runs 08, 09, sign-off routing |
| total power in the sign-off's workload at TT (estimate) | | 38.83 mW; 39.36 mW (Liberty part and 20.0 mW macro allowance) | runs 08, 09, sign-off power |

Power figures rest on the typical-only SRAM views, so they are estimates, and
so are slack figures of paths through the macros.

## RTL freeze

The RTL is frozen at commit `57e0306` (rtl/ and design.json have not changed
since). From now on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The die outline fixed with it is
187.164 um x 124.740 um, 23,346.8 um2 (aspect 1.500), from 54.03% starting
utilization of the core less the keep-out by cells and macros (doc/plan.rst,
section Outline).

## Open items and known weaknesses

Done: the specification with its floorplan and clocking, the interface, the
review table with both reviews and the three-beam review, the model, the
three-beam RTL at full size, the bench with ten runs and the internal-rules
bench, the constraints by mode, the flow from synthesis to GDS with its ECO
stage and CI gates, coverage in CI, RTL freeze, the hand-off views with their
check, the routed power table with the merge at its share, the integration
figures, and two clean `make signoff` runs of the whole design with their
records (runs 07 and 08).

Open:

* Port registers against the mean clock arrival (sign-off clocks, and the
  specification's 30 ps). Run 08 stands at 52.1 ps at SS. Run 09 puts the
  134 functional port registers at 8.6 / 15.0 ps at global route; its
  chain ends were stitched as before, and one of them,
  `u_cfg.g_gain[2].gain_q[10]`, stood 79.2 / 51.6 ps from the mean at the
  tree. The stitch of `faf8851` (run 10, at the tree only) brings every
  chain end to a port register. Run 09 routed confirms the functional figure (13.0 / 16.9 ps), and its one
  far chain end is the sign-off's only port-register failure (72.1 ps SS).
* VSS drop 3.40% in run 09 (limit 3%) at a hold buffer of the input register
  column at the west edge, about 7 um west of the first VSS M9 strap, where
  the column puts the input paths' hold buffers; run 08 had 1.61%. Not fixed.
* One M4 corner spacing marker in run 09's routing (sign-off routing), at
  (68.481, 37.668) um, which the router did not report. Not fixed.
* Setup after the tree falls with the port columns: run 10 has +4.8 ps on the
  path from `rst_q` at the southwest corner to the east lanes' root gate
  enables (run 09 +30.7 ps, +7.6 ps at global route). A reset pin nearer the
  middle of the south edge would shorten it; not tried.
* The fences cost wire: 424,327 um at global route in run 09 against
  375,541 um in run 08.
* The ECO step that moves a far chain end (`44c12a2`) ran on a copy of run
  07's final database and moved five ends; its reroute was stopped before the
  end, so it is not proven through detailed routing.
* Hold buffers: 1,309 of run 07's 1,524 buffered scan links met hold without
  their buffers, which the 15 ps hold margin and the derate on the unshared
  clock path called for. About 1,300 buffers sit on the merge engine's writes
  into `u_weights`, whose write gates are clocked about 100 ps after the
  merge registers at the fast corner, and 1,600 to 2,200 at the macro inputs
  for the fakeram views' 50 ps hold time. Neither is changed.
* doc/integration.rst gives run 07's figures; it is written by `make
  integration` and is not yet made again from a later run.
* drc runs on 50 of the die's 247 windows, as the sign-off draws them; the
  rest of the die was not checked.
* The specification keeps data registers through a reset, but the RTL opens
  nearly every clock gate while `rst_q` is high, those over data registers
  alone included (lane operands, multiplier stages and accumulators, the
  collector's sample banks, the merge's raw weight register and gain stages).
  Those registers therefore load whatever their inputs hold in reset cycles
  (lane 0's operands changed in 14 of the 23 reset cycles of `test=reset`,
  in a probe of the RTL at `870309e`).
  No output depends on them before a fresh load. The RTL is frozen, so
  neither the enables nor the specification has been changed.

The run 06 failures were read and fixed before run 07: the rail via stacks
broke four deck rules (M2 and M8 pads now large enough, a stack under an M8
strap of its own net ends in it), the macro via arrays broke M7.W.2 (held to
six columns), the tie-driven scan_out ports had no buffer, routed slews
exceeded the limit (25% slew margin in repair_design), and equiv and rtl
found a real fault: the clock-tree script, counting scan chain heads as port
registers, had moved stage gates nested under a unit's root gate onto the
trunk, past the root gate's enable (868 registers on this session's
placement; the bench had not shown it). The script now keeps every pin behind
a clock gate on its branch and leaves the scan ports out.

The clock tree adds 5,300 to 6,900 hold buffers. On run 07's final database
`flow/hold_buffers.tcl` traced all 5,691: 2,099 end at scan inputs, 2,001 at
functional D pins and 1,591 at macro pins. The flow leaves scan_en free, so
that shift paths get hold repair.

Three mutants survive the sign-off's default draw (`signoff run
signoff/bfc.toml --only lock,design,bench,mutants` at `870309e`: 29 of 30 and
18 of 20 caught, the same three as before). None changes an output, so no
bench at the pins can catch them, and the sign-off's proof of that does not
finish on this design. None is excluded.

| mutant | change | why no pin shows it | own check |
|---|---|---|---|
| 22 | lane 1 operand clock gate enabled always | the operand registers feed only stage 1, which reads them in the cycle after each step's load; extra loads in idle cycles are overwritten before use, so only power changes | caught by `make internal-check` in all ten runs (lane 1 loads its operands in the ninth slot and after the last frame) |
| 92 | reset term missing from the gain multiplier's stage-1 gate | only data captured during reset changes; every later use is preceded by a fresh load | none; the gate covers data registers alone, which the specification keeps through a reset, so the mutant meets the specification |
| 93 | merge gain stage not cleared by reset or a restarting marker | after a restart, and after a reset once the next marker opens the merge's root gate, the leftover gain steps write one stale row about 19 cycles after the marker; that merge writes the same row again at least 60 cycles after its marker, and no swap comes in between | caught by `make internal-check` in `test=reset`, `test=merge_update` and `test=mixed` (a shadow-bank write that is not the model's next row) |

The rules that catch 22 and 93 name signals inside the RTL. The sign-off's
design check fails a bench that does so (`bind` included, item
`bench/inside`), and its mutants check simulates each mutant on a flattened
netlist, where such names do not exist. The sign-off gives no define or
plusarg for a run on the RTL alone, so these rules stay in the project's own
check, and the two mutants are `[[fault]]`s of the sign-off that this check
must catch.

Power is measured in two windows of each run on the routed netlist. The
steady window is the longest stretch of whole frames with no merge, and the
merge window holds one whole merge under full traffic, from the cycle that takes
the marker to the load of the row-8 register after the swap (354 cycles). The
bench's symbols are about 500 cycles long, so a merge fills most of them, while
a 39,000-cycle symbol spends 354 / 39,000 = 0.91% of its cycles in the merge.
The merge window is therefore weighted 0.91% and the steady window 99.09%. The
idle run has no marker and so no merge. `make power` writes the table, with each
unit's share and both windows' figures, to build/power/routed/power.rst. An
unnamed cell there belongs to a unit when every register, clock gate or macro
that its output reaches through unnamed logic is that unit's, and is shared
otherwise.

The sign-off's power figure (38.708 mW in run 07) is measured differently.
Its locked limits add 20.0 mW for the seven macros (macro_mw) to Liberty
power, and its activity covers the whole test=workload run from reset on. In
that run 62% of the cycles come before the first frame with beams on, and 67%
of the rest lie in merges, so its Liberty part (18.708 mW) lies below full
load here.

## The project's own checks

The internal-rules bench (tb/bfc_internal_tb.sv) wraps the sign-off bench
unchanged and repeats its ten runs on the RTL. Lane operands may load only
in the steps of frames whose tag enables their beam, and the merge's
multiplier operands only with coupling read data. The gain multiplier's
operands may load only inside a merge. Every gate over a reset register must
be open while `rst_q` is high. Each shadow-bank write of a merge that swaps
must carry the row and words that the model gives, in the model's order, and
no write may fall outside a merge. The generator writes these expectations
for each run (tests/cases/*.internal).

Each check below was seen to fail on a bad input before it was trusted.

| check | command | bad input that made it fail |
|---|---|---|
| four-state reset check (Icarus) | `make xcheck` | out_valid left out of the reset (tests/faults, also a `[[fault]]` of the sign-off) |
| vector regeneration | `make cases-check` | a committed meta file with one line added |
| floorplan and scan targets | `make check-floorplan` | MAX_ROUTING_LAYER set to M8 in a scratch copy of the settings; a copy of a placed database with a ten-site row in the gap beside a macro |
| the same with the SLVT share and chains through hold buffers, on the final database | `make check-final` | a copy of a global-route database with a third of the cells swapped to SLVT (39.21%); its routed-wire scan, copied with M5 as the top layer, counted 1,639 path points above it on run 07's final database |
| CI flow gates | `make ci-place` | placement buffers without a supply connection, caught before `global_connect` was added |
| scan flush | `make scan-flush` | a netlist copy with the scan inputs of two flops swapped |
| power ratios and gated share | `make power-estimate` | idle and full activity swapped, a missing report section, clock gates replaced by buffers, a wrong activity scope |
| routed power table, ratios and gated share | `make power` | the one-beam merge window's activity file missing; idle and full steady activity swapped (idle 1,082% of full load); an instance power file cut short |
| model unit tests | `make model-test` | the first frame with new weights expected one frame early |
| bench | sign-off `bench` | one flipped output bit, a removed error pulse, an extra out_sym |
| internal rules (Verilator, RTL only) | `make internal-check` | lane 1's operand gate enabled always (mutant 22) and the gain steps kept through a reset or a restarting marker (mutant 93), both `[[fault]]`s of the sign-off; in scratch copies, the merge's operand gates enabled always, the lane root gates without the reset term, and the merge root and gain operand gates held open |
| model unit tests, shadow-bank writes | `make model-test` | a merge that logs eight of its nine row writes |
| integration figures | `make integration` | a copy of the sign-off report with the ir item reworded, an ir log with one line added, a figures file without its end line or with a cut line, the keep-out's blockage made soft, a missing final database |
| hand-off views against the final database, port arcs within 5 ps | `make check-views` | a LEF copy with out_valid moved from the east edge to the north edge; a fast Liberty replaced by the slow one (450 arcs off, hold by up to 126 ps); the Liberty files as write_timing_model wrote them, without derates (33 ps off at SS) |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs and clock gates behind wrappers |
| tb/ | the self-checking bench, the internal-rules bench around it, the four-state reset check, own macro and clock-gate models |
| model/ | bit-exact, cycle-exact Python reference model and its unit tests |
| tests/ | the vector generator, its generated vectors and internal expectations in tests/cases/, fault patches, CI script |
| constraints/ | SDC by mode: func (904.2 ps) and shift (10 ns), plus the flow's SDC |
| flow/ | the make-driven Tcl flow: floorplan, pins, power grid, scan, placement, clock tree, routing, ECO |
| power/ | three-workload power ratios and the gated-flop share |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review |
| runs/ | run table and run records with layout pictures |

## Tools

The project needs the machine's `signoff` command (sign-off, and the only
judge of it), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3 and GNU make. Nothing else is
installed; the model and generator use the Python standard library only.

## Commands

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, regenerates the vectors and compares them,
the four-state reset check in Icarus, the internal-rules bench (`make
internal-check`), `signoff run signoff/bfc.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its own gates (unconstrained endpoints, SDC objects that match nothing,
illegal macros, unconnected supplies), detailed placement, the floorplan and
scan target check, and `signoff run --early` on the placed database.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`,
`eco`, `views` (GDS, LEF, Liberty, netlist, SPEF, SDC in build/views, from the
final database alone), `check-views`, `check-final`, `scan-flush`,
`power-estimate`, `power`, `picture`, `integration` (the top level's figures
in build/integration from the final database and the sign-off's report), and
`make signoff`, which rebuilds everything to GDS, writes the views, runs the
project's own scripts (check-views, check-final, scan-flush, xcheck,
internal-check, power; a failing one does not stop the others) and then the
whole sign-off with `--record`, which writes runs/signoff.csv. Build output
goes to build/.

`make power POWER_NETLIST=X.v POWER_SPEF=X.spef` measures another routed
netlist and makes no flow stage, and `POWER_SIGNOFF_REPORT=` naming a
sign-off's report.json adds its figure to the table.
