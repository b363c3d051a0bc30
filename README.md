# Afognak-BFC

Afognak-BFC is the uplink beam combiner of a massive-MIMO radio unit. One
instance takes the sixteen antenna samples of a sub-panel, two antennas a beat
in nine-cycle frames, applies beam weights corrected for mutual coupling and
receive calibration, and sends three beams east in two 64-bit beats a frame.
At every symbol marker a merge engine multiplies the symbol's raw beam weights
by the 16 x 16 coupling inverse and the calibration gains into a shadow weight
bank. It is one flat ASAP7 block on one clock at 1105.92 MHz (904.2 ps), with
six complex MAC lanes and seven SRAM macros.

![Layout after global route (run 06): macros dark grey, keep-out hatched, flops coloured by unit](runs/06-first-full-pass-grt.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are in
[doc/interface.rst](doc/interface.rst), the review findings with the tests
that cover them are in [doc/design_review.rst](doc/design_review.rst), and
[doc/integration.rst](doc/integration.rst) has the notes for the top level.

## Status

The block is **not signed off**. RTL, model, bench, constraints and the flow
are complete at full size, and the RTL is frozen (below). The first full pass
of the three-beam design (run 06) routed it: detailed routing ended with
three router markers, all floorplan faults that commit `163eecc` addresses
(not yet routed). The sign-off, run on that routed database before the ECO
stage (`-D variant=base`), passed slack in both modes at every corner (setup
+64.7 ps at SS, hold +2.8 ps at FF), gatesim (the bench on the routed
netlist), clocks, sdc, constrained, exceptions, crossings, corners,
parasitics, power, ir, grid, placement, macros, antenna, structure, lvs
(traced; the kit has no deck) and size; it failed equiv and rtl (the same
1,732 registers' next states) and electrical (max slew on the scan_en net,
unbuffered scan_out ports); its routing check found the same three markers as
the router (no open, short or wire outside the die); drc, on 50 of the die's
247 windows, found five rules broken (V1 enclosure by M2 and M8 area at the
rail via stacks, V8 spacing beside them, M7 width, V1 corner spacing; 7,236
markers); mutants, goals and faults passed, and record is open
until a run with --record. Its verdict was SIGNOFF FAIL, also for the stale
pending rows of the checks that passed, which the list no longer carries;
total power in its workload was 39.076 mW at TT (estimate: typical-only SRAM
views). The ECO stage, views, routed scan flush, routed power and the sign-off of the final
database were not reached. Every item not yet
passed is in [signoff/pending](signoff/pending) with its figure or reason.

Figures below come from a clean run of the CI gate on commit `950789c` (the
same floorplan and placement flow as `163eecc` except the two fixes for the
router markers), from run 06 (a clean clone through `make signoff`, stages
rebuilt by their content stamps after each fix, routed on the flow of
`950789c`, and judged by the sign-off configuration of `7f7729f`), and, for
power, from run 02 on commit `684f8d3` (the RTL differs
only in the SRAM wrappers' structure). Later commits change only documents,
records and the two floorplan fixes; [runs/](runs/index.rst) gives the
details.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 9 cycles a frame | 9 | bench, test=workload |
| latency, first input beat to first output beat | 30 cycles | 25 | bench, test=workload |
| merge fills the shadow bank after the marker | 2,048 cycles | 359 (first frame with new weights) | bench, test=workload |
| bit-exact against the model | every beat | ten runs, 69,630 cycles | signoff bench |
| coverage, lines and branches | 90% | 100% and 100% | signoff coverage, in CI |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants |
| setup slack at SS, placed, ideal clock, func | no worse than -45 ps | +123.8 ps | CI on 950789c |
| synthesized / placed cells | about 50,000 placed | 51,665 / 50,342 | CI on 950789c |
| starting utilization, core less keep-out | 54% | 54.03% cells and macros, 54.40% with taps | CI on 950789c |
| die | 1.5:1 | 187.164 x 124.740 um, 23,346.8 um2 | CI on 950789c |
| SLVT share of logic cells | 25% | 10.25% placed | CI on 950789c |
| idle power / full load at TT (estimate) | 15% | 4.9% (1.29 of 26.09 mW) | runs/02 |
| one beam / full load at TT (estimate) | 60% | 46.6% | runs/02 |
| flops behind clock gates | 90% | 98.7% | runs/02 |
| scan shift through eight chains of equal length | every chain flushed | pass, 8 x 1,009 or 1,010 flops, on the placed netlist | make scan-flush on 24fd3d1 |
| setup / hold after the clock tree, slow; hold, fast | 0 ps | +6.0 / +24.2 ps; +14.3 ps | run 06 |
| setup / hold at global route, slow; hold, fast | 0 ps | +5.1 / +27.6 ps; +14.6 ps | run 06 |
| global route overflow | 0 | 0 on M1 to M7 | run 06 |
| port registers from the mean arrival, slow / fast | 30 ps | 29.7 / 24.4 ps at global route | run 06 |
| clock-pin slew at TT | 60 ps | 48.6 ps registers, 42.7 ps macros, after the tree | run 06 |
| detailed routing | no marker | 3 markers after 64 iterations, 287,330 um | run 06 |
| setup / hold, signoff, routed, func | 0 ps | +64.7 ps SS; +16.4 ps SS, +2.8 ps FF | run 06, sign-off on the routed database before ECO |
| port registers from the mean, routed, slow / fast | 30 ps | 26.3 / 20.1 ps (flow's own figure); sign-off clocks passed | run 06 |
| DRC (sign-off deck, 50 of 247 windows) | no marker | 7,236 markers in 5 rules | run 06, sign-off on the routed database before ECO |
| routed power ratios, scan flush, final database's sign-off | sign-off | not reached | |

Power figures rest on the typical-only SRAM views and placement parasitics, so
they are estimates. Timing after the tree and at global route is the flow's
own (estimated parasitics), not the sign-off's.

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
three-beam RTL at full size, the bench with ten runs, the constraints by mode,
the flow's stages from synthesis to GDS with its CI gates (run as far as
detailed routing on the three-beam design), coverage in CI, and RTL freeze.

Open: a routed database without router markers (the fixes of `163eecc`
are not routed yet), the ECO stage, the views, the routed scan flush, the
routed power measurement, check-final on the final database, and a complete
sign-off in both modes of the final database (`make signoff`). Run 06 fixed
what stopped run 05: every macro's M4 pin centres now lie on M4 tracks (all
pins had been 12 nm off, DRT-0419), rows end 4 um before each macro's pin
edge so that the router can leave the pins, and a row piece between macros
that holds no M9 strap of each net is left out. The input registers now have
a clock buffer of their own, hung on the tap that puts them at the mean.
Legalization after repair at the clock tree, global route and ECO may move a
cell 250 rows, since hold buffers for pins at the top of the narrow store
channels found no site within the default 100. Detailed routing (2 h 24 min
on eight threads, most of it in its first three iterations) ended with three
markers: M4 spacing between each upper bank's rd_out[0] and the bank below
it, stacked flush, and M3 spacing between out_err and the keep-out's routing
obstruction. Commit `163eecc` leaves 0.528 um between the stacked banks and
keeps the east pins 1 um below the keep-out.

Failures the sign-off found on the routed database of run 06, not yet
answered:

* equiv and rtl: 1,732 of 8,082 registers' next states differ from the
  synthesised netlist and the RTL (first the merge multiplier's `im_carry_q`
  bits), compared with scan_en = 0, while the bench passes on the same routed
  netlist (gatesim). The cause has not been read.
* electrical: max slew over 0.32 ns on 64 pins at SS, the worst on the scan_en
  net's SE pins (0.417 ns); the seven scan_out ports meet logic with no
  buffer. The flow leaves scan_en free and repairs nothing on it.

The clock tree now adds 8,100 hold buffers (5,525 in run 05). The ECO stage
copies the routed database unchanged when it finds nothing to repair; on run
06 it found the 64 slew violations and was rerouting 680 nets when the
session ended.

Mutants that survive the default draw, each argued not to change any output,
and none excluded:

| mutant | change | why no pin shows it |
|---|---|---|
| 22 | lane 1 operand clock gate enabled always | the operand registers feed only stage 1, which reads them in the cycle after each step's load; extra loads in idle cycles are overwritten before use, so only power changes |
| 92 | reset term missing from the gain multiplier's stage-1 gate | only data captured during reset changes; every later use is preceded by a fresh load |
| 93 | merge gain stage not cleared by reset or a restarting marker | leftover products end within about 12 cycles and can only reach the shadow bank, which the next merge rewrites in full at least 60 cycles after its marker, and no beam is enabled after reset until such a merge has swapped |

The power ratios are measured in the longest steady stretch of each run
without a running merge, since a real symbol spends under 1% of its cycles in
the merge and the bench's short symbols about 60%. With merges included, one
beam read 56.8% on a synthesized three-beam netlist.

## The project's own checks

Each check below was seen to fail on a bad input before it was trusted.

| check | command | bad input that made it fail |
|---|---|---|
| four-state reset check (Icarus) | `make xcheck` | out_valid left out of the reset (tests/faults, also a `[[fault]]` of the sign-off) |
| vector regeneration | `make cases-check` | a committed meta file with one line added |
| floorplan and scan targets | `make check-floorplan` | MAX_ROUTING_LAYER set to M8 in a scratch copy of the settings |
| the same with the SLVT share and chains through hold buffers, on the final database | `make check-final` | a copy of a global-route database with a third of the cells swapped to SLVT (39.21%) |
| CI flow gates | `make ci-place` | placement buffers without a supply connection, caught before `global_connect` was added |
| scan flush | `make scan-flush` | a netlist copy with the scan inputs of two flops swapped |
| power ratios and gated share | `make power-estimate` | idle and full activity swapped, a missing report section, clock gates replaced by buffers, a wrong activity scope |
| model unit tests | `make model-test` | the first frame with new weights expected one frame early |
| bench | sign-off `bench` | one flipped output bit, a removed error pulse, an extra out_sym |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs and clock gates behind wrappers |
| tb/ | the self-checking bench, the four-state reset check, own macro and clock-gate models |
| model/ | bit-exact, cycle-exact Python reference model and its unit tests |
| tests/ | the vector generator, its generated vectors in tests/cases/, fault patches, CI script |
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
the four-state reset check in Icarus, `signoff run signoff/bfc.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its own gates (unconstrained endpoints, SDC objects that match nothing,
illegal macros, unconnected supplies), detailed placement, the floorplan and
scan target check, and `signoff run --early` on the placed database.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`,
`eco`, `views` (GDS, LEF, Liberty, netlist, SPEF, SDC in build/views),
`check-final`, `scan-flush`, `power-estimate`, `power`, `picture`, and
`make signoff`, which rebuilds everything to GDS, runs the project's own
scripts (check-final, scan-flush, xcheck, power; a failing one does not stop
the others) and then the whole sign-off with `--record`, which writes
runs/signoff.csv. Build output goes to build/.
