# Afognak-BFC

Afognak-BFC is the uplink beam combiner of a massive-MIMO radio unit. One
instance takes the sixteen antenna samples of a sub-panel, two antennas a beat
in nine-cycle frames, applies beam weights corrected for mutual coupling and
receive calibration, and sends three beams east in two 64-bit beats a frame.
At every symbol marker a merge engine multiplies the symbol's raw beam weights
by the 16 x 16 coupling inverse and the calibration gains into a shadow weight
bank. It is one flat ASAP7 block on one clock at 1105.92 MHz (904.2 ps), with
six complex MAC lanes and seven SRAM macros.

![Layout of run 15, release 1.1, routed, each unit in its own colour, dark for its registers and clock gates and light for its logic, macros grey, clock tree black, keep-out hatched](runs/15-release-1.1.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are in
[doc/interface.rst](doc/interface.rst), the review findings with the tests
that cover them are in [doc/design_review.rst](doc/design_review.rst), and
[doc/integration.rst](doc/integration.rst) has the notes for the top level.

## Release 1.1

The block is **signed off**: SIGNOFF PASS for bfc with 29 checks passed and
none open in run 15, and `signoff run signoff/bfc.toml --release` on the same
build gave SIGNOFF PASS with 30 checks passed. Release 1.1 is commit
`1f0b403`. Run 15 ([runs/15-release-1.1.rst](runs/15-release-1.1.rst)) is
`make signoff NUM_CORES=8` in a clean clone at `6ac88b8`. Commit `157f21d`,
which changes records only, was pulled into the clone during detailed
routing, so the views, the own checks and the sign-off ran from it, and
`1f0b403` adds the record that the sign-off's `--record` wrote. Every own
check passed. The RTL, the netlist and the testbench are those of release
1.0. The layout changes as follows.

* Each macro is clocked 100 ps ahead of the registers' mean at SS
  (`edfc354`), so no hold buffer stands at a macro input (run 11: 2,219).
* Each weight bank's write gate hangs on a trunk tap chosen to clock its
  registers at the merge engine's mean (`55a6f59`). They ended 15 to 70 ps
  after that mean at SS, for the reason given below.
* A narrow VSS strap on M9 stands at each core edge, and the rows are
  trimmed so that every rail lies within 5 um of a via stack of its net
  (`7401298`). The VSS drop fell from 2.50% to 1.23%.
* Hold is repaired to 9 ps at the tree and at global route, and the ECO
  stage repairs the routed block to 1 ps (`7401298`, derived in the
  specification's Timing budget). Run 15 ended at +1.6 ps, so no routed ECO
  was needed.
* The synthesis target is derived as 650 ps. Yosys gives the same netlist as
  at 700 ps.
* `clk` is held at the west end of the south edge, and the fences of the
  merge engine and the collector stay, since a trial without them needed
  about six times the hold buffers by the repair's own count (run 14).

The targets of release 1.1 against release 1.0 (run 11):

| target | limit | release 1.0 | release 1.1 | met |
|---|---|---|---|---|
| hold buffers in the final database | 1,500 | 5,428 | 2,280 | no |
| full load at TT, make power (estimate) | below 30.569 mW | 30.569 mW | 30.480 mW | yes |
| idle / worst one beam / full load (estimate) | 15% / 60% | 8.3% / 58.5% | 8.2% / 58.6% | yes |
| flops behind clock gates | 90% | 98.7% | 98.7% | yes |
| sign-off and own checks on a clean `make signoff` | PASS | PASS | PASS | yes |
| port registers from the mean, SS / TT / FF | 30 ps | 24.9 / 21.2 / 17.8 ps | 11.8 / 11.8 / 12.4 ps | yes |
| VSS drop | below 2.50% | 2.50% | 1.23% | yes |
| hold at FF | no worse than +1.4 ps | +1.4 ps | +1.6 ps | yes |
| clock-pin slew at TT | no worse than 55.9 ps | 55.9 ps | 59.3 ps | no |

Two targets are missed, and both stay open (signoff/pending, own keys).
The 2,280 hold buffers are 644 on the merge engine's writes into
`u_weights`, 289 on scan links and 1,347 on other paths, 401 of them from
the input ports. The write gate of `u_weff0_a` still clocks its registers
56 ps after the merge registers that launch into it at FF. The tree script
hangs each write gate on the tap whose arrival meets its target, wherever
that tap lies, and so hung `u_weff0_a`'s gate on a tap 185 um away, whose
wire the target left out. The clock-pin slew peak is on the input port
registers' own clock net, which one BUFx12 drives over 27 um of the west
column. The mean clock arrival grew from 399.3 to 429.5 ps at SS, and the spread
(169.0 ps at SS) did not fall. Two trials after the release, judged at
global route, mended the slew and the write gates' taps but not the count
(section After release 1.1).

The table gives the figures of run 15 unless it names another source. Timing
after placement and at global route is the flow's own (estimated
parasitics), not the sign-off's.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 9 cycles a frame | 9 | bench, test=workload |
| latency, first input beat to first output beat | 30 cycles | 25 | bench, test=workload |
| merge fills the shadow bank after the marker | 2,048 cycles | 359 (first frame with new weights) | bench, test=workload |
| bit-exact against the model | every beat | ten runs; also on the routed netlist | sign-off bench, gatesim |
| coverage, lines and branches | 90% | 100% and 100% | sign-off coverage, in CI |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| setup slack at SS, placed, ideal clock, func | no worse than -45 ps | +91.9 ps | flow, detailed placement |
| synthesized / placed cells | about 50,000 placed (sign-off size bar 75,000 logic cells) | 51,658 / 50,736; 48,739 logic cells against the bar (run 17) | sign-off, flow |
| starting utilization, core less keep-out | 54% | 54.03% cells and macros | outline at freeze |
| die | 1.5:1 | 187.164 x 124.740 um, 23,346.8 um2 | sign-off goals |
| SLVT share of logic cells | 25% | 9.77% (5,381 of 55,053) | check-final |
| global route overflow | 0 | 0 on M1 to M7, 414,644 um | flow |
| detailed routing | no marker | 0 markers, 325,309 um, 573,211 vias | flow, sign-off routing |
| setup / hold, func, routed | 0 ps | +20.8 ps SS; +17.0 ps SS, +10.8 ps TT, +1.6 ps FF | sign-off slack |
| port registers from the mean clock arrival, routed | 30 ps (sign-off 45.2 ps) | 11.8 ps SS, 11.8 ps TT, 12.4 ps FF, 0 of 134 over | sign-off clocks |
| clock-pin slew at TT, routed | 60 ps | 59.3 ps | sign-off clocks |
| max slew, routed | 320 ps | 281.4 ps (an SE pin) | sign-off electrical |
| static IR drop | 3% | 1.47% VDD (10.3 mV), 1.23% VSS (8.6 mV) | sign-off ir |
| DRC (sign-off deck, 50 of 247 windows) | no marker | none in a judged rule | sign-off drc |
| full load at TT, merge at its share of a symbol (estimate) | | 30.480 mW | make power |
| idle power / full load at TT (estimate) | 15% | 8.2% (2.497 mW) | make power |
| one beam / full load at TT, worst of the three (estimate) | 60% | 58.6% (17.876 mW), beam 2 alone | make power |
| beam 0 alone / beam 1 alone / full load at TT (estimate) | 60% | 48.4% (14.746 mW) / 48.8% (14.860 mW) | make power |
| flops behind clock gates | 90% | 98.7%, and 7 of 7 macros | make power |
| scan shift through eight chains of equal length | every chain flushed | pass, 8 x 1,009 or 1,010 flops, routed netlist | make scan-flush |
| timing views against flat parent timing, largest difference | 5 ps | 3.70 ps func, 4.47 ps shift (SS) | make check-views |
| total power in the sign-off's workload at TT (estimate) | | 39.28 mW (Liberty part and 20.0 mW macro allowance) | sign-off power |

Power figures rest on the typical-only SRAM views, so they are estimates, and
so are slack figures of paths through the macros. Release 1.1 is rebuilt with
`git checkout 1f0b403` and `make signoff` in a clean clone.

## Release 1.0.1

Release 1.0.1 is commit `243f57c`, signed off in run 12
([runs/12-release-1.0.1.rst](runs/12-release-1.0.1.rst)), with the layout of
release 1.0 and new hand-off views: a LEF whose obstructions leave the
keep-out open but for the block's own M8 and M9 straps, Liberty models with
tables by clock and data slew and by load and no driving cell on any port,
shift models with `scan_en` arcs, and constraints for the top level counted
from the `clk` pin at each corner. `make check-views` times a generated
parent once with each model and once flat with the block's netlist and SPEF.
Release 1.1 keeps these views and their check. It is rebuilt with `git
checkout 243f57c` and `make signoff` in a clean clone.

## Release 1.0

Release 1.0 is commit `60eee4d`, signed off in run 11
([runs/11-closing.rst](runs/11-closing.rst)): `make signoff NUM_CORES=8` in a
clean clone at `1470255`, then `signoff run signoff/bfc.toml --record` and
`--release` on the same build at `60eee4d` (SIGNOFF PASS, 29 and 30 checks).
Its figures are the release 1.0 column above and the run record's. It is
rebuilt with `git checkout 60eee4d` and `make signoff` in a clean clone.

## After release 1.1

Main differs from release 1.1 in the clock-tree script (`flow/cts.tcl`),
so its stage inputs differ from the release's from the clock tree on, and
no run has routed them. Each weight bank's write gate now takes the tap that
puts its registers nearest the merge engine's mean as measured, and a port
column longer than 15 um gets two leaf buffers. Judged at global route from
run 15's placement (trial 16 of
[runs/16-tree-trials.rst](runs/16-tree-trials.rst)), the clock-pin slew at
the slowest corner fell from 71.5 to 62.3 ps and setup rose from +2.4 to
+8.8 ps, but the database held 2,348 hold buffers against run 15's 2,280,
because the buffers moved from the write registers into the weight macros'
inputs. Trial 17, which clocked each macro from the mean of its launching
registers, gave 3,575 and was not kept. `git checkout 1f0b403` gives
release 1.1.

## RTL freeze

The RTL is frozen at commit `57e0306` (rtl/ and design.json have not changed
since). From now on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The die outline fixed with it is
187.164 um x 124.740 um, 23,346.8 um2 (aspect 1.500), from 54.03% starting
utilization of the core less the keep-out by cells and macros (doc/plan.rst,
section Outline).

## Known weaknesses

The sign-off passes. Two targets of release 1.1 are missed (above), and
these are the thin margins and the parts that were not checked in full.

* Hold at FF is +1.6 ps, on the merge engine's write from
  `u_merge.g_part[4].part_q[11]` into `u_weights.u_weff1_b`'s write data
  register, timed in the func mode. Flat timing at a top level can read hold
  inside a block a few ps worse than the block alone, so the top must time it
  again.
* Hold moved by up to 12.7 ps between the tree and the routed block in run
  15, and by 10.8 ps at its 0.1% point, more than the 6.7 ps of run 12 that
  set the 9 ps repair margin. Run 15 kept +1.6 ps, but a run whose hold falls
  below the 1 ps post-route margin starts a routed ECO.
* A routed ECO has not been seen to finish on this block. On run 12's final
  database one hold buffer took 10.6 minutes of pin access, and the first
  detailed-route pass stood at 70% after 49.5 minutes when it was cut off
  (run 14). The chain-end swap of the ECO stage (`44c12a2`) has never been
  needed, and its trial on run 09's database was stopped in its first
  routing pass after 55 minutes.
* The clock-pin slew at TT is 59.3 ps against 60 ps, on the input port
  registers' clock net, which one BUFx12 (`clkport_input5056`) drives over
  27 um of the west column. That buffer is also the VSS peak (1.23%).
* The repair's report of the hold buffers it inserts reads low: 876 at the
  tree in run 15, where the database then held 2,149 cells named `hold*`.
  The trials' counts in runs 13 and 14 come from that report. `make
  clock-report` counts the database.
* The fences of global placement cost wire (about 7% at global route in
  the fourth trial of run 14). The two fences were taken out together, and
  neither was judged alone.
* The pin placer packs the port pins at the M4 track pitch of 0.096 um in
  places: in run 15's placement the 66 west pins span 18.9 um (38 gaps under
  0.15 um) and the 67 east pins 12.2 um (49), and the south edge has 10 such
  gaps on M5. The top level must reach each pin on its own track. No check of
  the project or the sign-off judges pin pitch.
* drc runs on 50 of the die's 247 windows, as the sign-off draws them. The
  rest of the die was not checked by the deck.
* Beam 2 alone draws 58.6% of full load against the specification's 60%
  in run 15 (58.5% in run 12), and 2.574 mW of its lead over the other
  beams is the second weight macro, from the typical-only view (estimate).
* The parent-level constraints reproduce the block's port setup slack at SS
  within 0.5 ps and its hold within 7.5 ps, since the block-level files were
  read with the BUFx4 on `clk` and so took another reference register. TT
  and FF were not compared this way. Each Liberty file carries one
  clock-to-output value, so output hold at SS and output setup at FF are not
  modelled, and there is no typical model.
* Data registers behind gates that `rst_q` opens load whatever their inputs
  hold in reset cycles (lane 0's operands changed in 14 of the 23 reset
  cycles of `test=reset`, in a probe of the RTL at `870309e`). The
  specification now says which registers keep their contents and why no
  output depends on the others (section Reset). The RTL is frozen.

Three mutants survive the sign-off's default draw (`signoff run
signoff/bfc.toml --only lock,design,bench,mutants` at `870309e`: 29 of 30 and
18 of 20 caught, the same three as before). None changes an output, so no
bench at the pins can catch them, and the sign-off's proof of that does not
finish on this design. None is excluded.

| mutant | change | why no pin shows it | own check |
|---|---|---|---|
| 22 | lane 1 operand clock gate enabled always | the operand registers feed only stage 1, which reads them in the cycle after each step's load; extra loads in idle cycles are overwritten before use, so only power changes | caught by `make internal-check` in all ten runs (lane 1 loads its operands in the ninth slot and after the last frame) |
| 92 | reset term missing from the gain multiplier's stage-1 gate | only data captured during reset changes; every later use is preceded by a fresh load | none; the specification forces every clock gate open while `rst_q` is high, the gates over data registers alone included, and names the merge engine's gain-stage registers among them (section Reset), so the mutant breaks the specification; it changes no output because the stage is loaded again before any use, and no check covers the reset term of the gates over data registers alone |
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
unchanged and repeats its ten runs on the RTL, and with them the one-beam
runs of beams 1 and 2 (`test=one_beam1`, `test=one_beam2`), which are not in
the sign-off's list. Lane operands may load only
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
| floorplan and scan targets, each rail within 5 um of a via stack of its net | `make check-floorplan` | MAX_ROUTING_LAYER set to M8 in a scratch copy of the settings; a copy of a placed database with a ten-site row in the gap beside a macro; run 12's placed database (VDD rails up to 7.34 um and VSS rails up to 7.75 um from a stack) |
| the same with the SLVT share and chains through hold buffers, on the final database | `make check-final` | a copy of a global-route database with a third of the cells swapped to SLVT (39.21%); its routed-wire scan, copied with M5 as the top layer, counted 1,639 path points above it on run 07's final database |
| CI flow gates | `make ci-place` | placement buffers without a supply connection, caught before `global_connect` was added |
| scan flush | `make scan-flush` | a netlist copy with the scan inputs of two flops swapped |
| power ratios and gated share | `make power-estimate` | idle and full activity swapped, a missing report section, clock gates replaced by buffers, a wrong activity scope |
| routed power table, ratios and gated share | `make power` | the one-beam merge window's activity file missing; idle and full steady activity swapped (idle 1,082% of full load); an instance power file cut short; beam 2 alone given full-load activity (100%, worst one beam fails); the beam 1 merge section removed; a beam 1 activity file missing |
| model unit tests | `make model-test` | the first frame with new weights expected one frame early |
| bench | sign-off `bench` | one flipped output bit, a removed error pulse, an extra out_sym |
| internal rules (Verilator, RTL only) | `make internal-check` | lane 1's operand gate enabled always (mutant 22) and the gain steps kept through a reset or a restarting marker (mutant 93), both `[[fault]]`s of the sign-off; in scratch copies, the merge's operand gates enabled always, the lane root gates without the reset term, and the merge root and gain operand gates held open; one flipped output bit in a copy of `one_beam2.expect` |
| model unit tests, shadow-bank writes | `make model-test` | a merge that logs eight of its nine row writes |
| integration figures | `make integration` | a copy of the sign-off report with the ir item reworded, an ir log with one line added, a figures file without its end line or with a cut line, the keep-out's blockage made soft, a missing final database |
| hand-off views: each Liberty model against flat parent timing within 5 ps, LEF and GDS outline, pins and keep-out obstructions | `make check-views` | release 1.0's Liberty files (568 port paths over 5 ps); a model without `in_data[5]`; a cut figures file; release 1.0's LEF (obstructions over the keep-out on 13 layers); a LEF copy with two M8 straps removed, with a strap widened by 0.08 um, with the cover west of the keep-out removed; a LEF copy with out_valid moved to the north edge |
| clock tree and hold buffers by class | `make clock-report` | a missing database or power folder; an SPEF with a syntax error; a pin table with a cut line; a hold table with its header only; a tree row deleted at one corner; power tables one hold buffer short |
| hold movement between two databases | `make hold-movement` | a dump with an unreadable line; a missing database |
| layout picture by unit | `make picture` | a missing database; a database with no cells |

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
`power-estimate`, `power`, `picture` (`PICTURE_ODB=` names any database),
`integration` (the top level's figures in build/integration from the final
database and the sign-off's report), `clock-report` (clock arrivals by unit
and gate, hold buffers by class, in build/clock_report), `hold-movement`
(`HOLD_EARLY=` and `HOLD_LATE=` name the databases), and
`make signoff`, which rebuilds everything to GDS and then runs the views, the
project's own scripts (check-views, check-final, scan-flush, xcheck,
internal-check, power; a failing one does not stop the others, each logs to
build/flow/ending) and the whole sign-off with `--record`, which writes
runs/signoff.csv, side by side. Build output goes to build/.

`make power POWER_NETLIST=X.v POWER_SPEF=X.spef` measures another routed
netlist and makes no flow stage, and `POWER_SIGNOFF_REPORT=` naming a
sign-off's report.json adds its figure to the table.
