# Afognak-BFC

Afognak-BFC is the uplink beam combiner of a massive-MIMO radio unit. One
instance takes the sixteen antenna samples of a sub-panel, two antennas a beat
in nine-cycle frames, applies beam weights corrected for mutual coupling and
receive calibration, and sends three beams east in two 64-bit beats a frame.
At every symbol marker a merge engine multiplies the symbol's raw beam weights
by the 16 x 16 coupling inverse and the calibration gains into a shadow weight
bank. It is one flat ASAP7 block on one clock at 1105.92 MHz (904.2 ps), with
six complex MAC lanes and seven SRAM macros.

![Layout of run 11, routed, units coloured as the legend gives](runs/11-closing.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are in
[doc/interface.rst](doc/interface.rst), the review findings with the tests
that cover them are in [doc/design_review.rst](doc/design_review.rst), and
[doc/integration.rst](doc/integration.rst) has the notes for the top level.

## Release 1.0

The block is **signed off**: SIGNOFF PASS for bfc with 29 checks passed and
none open, in run 11 ([runs/11-closing.rst](runs/11-closing.rst)). Release
1.0 is commit `60eee4d`, the checkout that the sign-off of run 11 read. The
commits after it add only the run record, runs/signoff.csv as that sign-off
wrote it, this README and the integration notes.

Run 11 is `make signoff NUM_CORES=8` in a clean clone at `1470255`. Its
sign-off failed only on the three rows of signoff/pending that named run
09's failures, since each of those checks now passed. With the rows removed
(`60eee4d`, no stage input changed), `signoff run signoff/bfc.toml --record`
on the same build gave SIGNOFF PASS and wrote runs/signoff.csv. `signoff run
signoff/bfc.toml --release` on that build then gave SIGNOFF PASS with 30
checks passed, its record check finding all 19 figures of runs/signoff.csv
again. Every stage input of the release commit is as in
`1470255`; a clean `make signoff` of the release commit itself was not run.
signoff/pending is empty.

The hand-off views come from run 11's final database with `make views`
(build/views: bfc.gds, bfc.lef, bfc_slow.lib, bfc_fast.lib, bfc.v, bfc.spef,
bfc_func.sdc, bfc_shift.sdc), and `make check-views` passed on them.
doc/integration.rst gives run 11's figures for the top level.

The table gives the figures of run 11 unless it names another source. Timing
after the tree and at global route is the flow's own (estimated parasitics),
not the sign-off's.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 9 cycles a frame | 9 | bench, test=workload |
| latency, first input beat to first output beat | 30 cycles | 25 | bench, test=workload |
| merge fills the shadow bank after the marker | 2,048 cycles | 359 (first frame with new weights) | bench, test=workload |
| bit-exact against the model | every beat | ten runs; also on the routed netlist | sign-off bench, gatesim |
| coverage, lines and branches | 90% | 100% and 100% | sign-off coverage, in CI |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| setup slack at SS, placed, ideal clock, func | no worse than -45 ps | +119.0 ps | flow, detailed placement |
| synthesized / placed cells | about 50,000 placed | 51,658 / 50,771 | sign-off, flow |
| starting utilization, core less keep-out | 54% | 54.03% cells and macros | outline at freeze |
| die | 1.5:1 | 187.164 x 124.740 um, 23,346.8 um2 | sign-off goals |
| SLVT share of logic cells | 25% | 9.21% (5,366 of 58,238) | check-final |
| global route overflow | 0 | 0 on M1 to M7, 423,622 um | flow |
| detailed routing | no marker | 0 markers, 331,403 um, 587,885 vias | flow, sign-off routing |
| setup / hold, func, routed | 0 ps | +46.5 ps SS; +36.5 ps SS, +14.2 ps TT, +1.4 ps FF | sign-off slack |
| port registers from the mean clock arrival, routed | 30 ps (sign-off 45.2 ps) | 24.9 ps SS, 21.2 ps TT, 17.8 ps FF, 0 of 134 over | sign-off clocks |
| clock-pin slew at TT, routed | 60 ps | 55.9 ps | sign-off clocks |
| max slew, routed | 320 ps | 291.3 ps (an SE pin) | sign-off electrical |
| static IR drop | 3% | 1.44% VDD (10.1 mV), 2.50% VSS (17.5 mV) | sign-off ir |
| DRC (sign-off deck, 50 of 247 windows) | no marker | none in a judged rule | sign-off drc |
| full load at TT, merge at its share of a symbol (estimate) | | 30.569 mW (steady 30.449, merge window 43.625) | make power |
| idle power / full load at TT (estimate) | 15% | 8.3% (2.547 mW) | make power |
| one beam / full load at TT (estimate) | 60% | 49.1% (15.008 mW) | make power |
| flops behind clock gates | 90% | 98.7%, and 7 of 7 macros | make power |
| scan shift through eight chains of equal length | every chain flushed | pass, 8 x 1,009 or 1,010 flops, routed netlist | make scan-flush |
| hold buffers at the tree / global route | (fewer) | 5,343 / 85 | flow |
| total power in the sign-off's workload at TT (estimate) | | 39.36 mW (Liberty part and 20.0 mW macro allowance) | sign-off power |

Power figures rest on the typical-only SRAM views, so they are estimates, and
so are slack figures of paths through the macros.

## RTL freeze

The RTL is frozen at commit `57e0306` (rtl/ and design.json have not changed
since). From now on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The die outline fixed with it is
187.164 um x 124.740 um, 23,346.8 um2 (aspect 1.500), from 54.03% starting
utilization of the core less the keep-out by cells and macros (doc/plan.rst,
section Outline).

## Known weaknesses

Nothing fails. These are the thin margins and the parts that were not
checked in full.

* Hold at FF is +1.4 ps, on the scan link from `u_output.out_sym` to
  `u_cfg.g_gain[14].gain_q[17]`'s scan input, timed in the func mode. Flat
  timing at a top level can read hold inside a block a few ps worse than the
  block alone, so the top must time it again.
* The clock-pin slew at TT is 55.9 ps against 60 ps, and the VSS drop 2.50%
  against 3%, at the hold buffers of the input register column at the west
  edge, 6.5 um of M1 rail from the first VSS stack.
* drc runs on 50 of the die's 247 windows, as the sign-off draws them. The
  rest of the die was not checked by the deck.
* The ECO stage's chain-end swap (`44c12a2`) was not needed in run 11. Its
  trial on run 09's final database moved two ends, and the reroute that
  followed was stopped in its first pass after 55 minutes, so it is not
  proven through detailed routing.
* The fences of global placement cost wire: 423,622 um at global route in run
  11 against 375,541 um in run 08, which had none.
* Hold buffers: the clock tree adds about 5,300. On run 07's final database
  1,309 of the 1,524 buffered scan links met hold without their buffers,
  which the 15 ps hold margin and the derate on the unshared clock path
  called for. About 1,300 sit on the merge engine's writes into `u_weights`,
  whose write gates are clocked about 100 ps after the merge registers at the
  fast corner, and 1,600 to 2,200 at the macro inputs for the fakeram views'
  50 ps hold time. Neither is changed.
* The specification keeps data registers through a reset, but the RTL opens
  nearly every clock gate while `rst_q` is high, those over data registers
  alone included (lane operands, multiplier stages and accumulators, the
  collector's sample banks, the merge's raw weight register and gain stages).
  Those registers therefore load whatever their inputs hold in reset cycles
  (lane 0's operands changed in 14 of the 23 reset cycles of `test=reset`,
  in a probe of the RTL at `870309e`).
  No output depends on them before a fresh load. The RTL is frozen, so
  neither the enables nor the specification has been changed.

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

The sign-off's power figure (39.36 mW in run 11) is measured differently.
Its locked limits add 20.0 mW for the seven macros (macro_mw) to Liberty
power, and its activity covers the whole test=workload run from reset on. In
that run 62% of the cycles come before the first frame with beams on, and 67%
of the rest lie in merges, so its Liberty part (19.36 mW in run 11) lies
below full load here.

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
| doc/ | specification, interface, design review, integration notes |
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
`make signoff`, which rebuilds everything to GDS and then runs the views, the
project's own scripts (check-views, check-final, scan-flush, xcheck,
internal-check, power; a failing one does not stop the others, each logs to
build/flow/ending) and the whole sign-off with `--record`, which writes
runs/signoff.csv, side by side. Build output goes to build/.

`make power POWER_NETLIST=X.v POWER_SPEF=X.spef` measures another routed
netlist and makes no flow stage, and `POWER_SIGNOFF_REPORT=` naming a
sign-off's report.json adds its figure to the table.
