# Afognak-BFC

Afognak-BFC is the uplink beam combiner of a massive-MIMO radio unit. One
instance takes the sixteen antenna samples of a sub-panel, two antennas a beat
in nine-cycle frames, applies beam weights corrected for mutual coupling and
receive calibration, and sends three beams east in two 64-bit beats a frame.
At every symbol marker a merge engine multiplies the symbol's raw beam weights
by the 16 x 16 coupling inverse and the calibration gains into a shadow weight
bank. It is one flat ASAP7 block on one clock at 1105.92 MHz (904.2 ps), with
six complex MAC lanes and seven SRAM macros.

![Placed layout: macros dark grey, keep-out hatched, flops coloured by unit](runs/02-three-beam-place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are in
[doc/interface.rst](doc/interface.rst), the review findings with the tests
that cover them are in [doc/design_review.rst](doc/design_review.rst), and
[doc/integration.rst](doc/integration.rst) has the notes for the top level.

## Status

The block is **not signed off**. RTL, model, bench and the flow through
placement are complete at full size. The clock tree stage passes on the
three-beam netlist with setup and hold met at both corners, but routing and
GDS have not been run on it, so every layout and timing check of the sign-off
is open, each with its reason in [signoff/pending](signoff/pending). RTL
freeze has not been declared.

Figures below were measured on commit `f8d0db3` by a clean run of the CI gate, except the power rows, which come from run 02 on commit `684f8d3` (the RTL differs only in the SRAM wrappers' structure), and the clock tree and global route rows, which come from run 05 with the RTL and flow of `f8d0db3`. Later commits change only documents and records; the run records in [runs/](runs/index.rst) give the details.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 9 cycles a frame | 9 | bench, test=workload |
| latency, first input beat to first output beat | 30 cycles | 25 | bench, test=workload |
| merge fills the shadow bank after the marker | 2,048 cycles | 359 (first frame with new weights) | bench, test=workload |
| bit-exact against the model | every beat | ten runs, 69,630 cycles | signoff bench |
| coverage, lines and branches | 90% | 100% and 100% | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants |
| setup slack at SS, placed, ideal clock, func | no worse than -45 ps | +156.3 ps | CI, runs/index |
| synthesized / placed cells | about 50,000 placed | 51,665 / 50,356 | CI, runs/index |
| starting utilization, core less keep-out | 54% | 54.03% | CI, runs/index |
| die | 1.5:1 | 187.164 x 124.740 um | CI, runs/index |
| idle power / full load at TT (estimate) | 15% | 4.9% (1.29 of 26.09 mW) | runs/02 |
| one beam / full load at TT (estimate) | 60% | 46.6% | runs/02 |
| flops behind clock gates | 90% | 98.7% | runs/02 |
| SLVT share of cells | 25% | 10.3% | CI, runs/index |
| scan shift through eight chains of equal length | every chain flushed | pass, 8 x 1,009 or 1,010 flops, on the placed netlist | make scan-flush on 24fd3d1 |
| setup / hold at global route, slow; hold, fast | 0 ps | +3.5 / +24.4 ps; +14.8 ps | runs/05 |
| global route overflow | 0 | 0 on M1 to M7 | runs/05 |
| port registers from the mean arrival, slow / fast | 30 ps | 39.4 / 20.1 ps at global route | runs/05 |
| clock-pin slew at TT | 60 ps | 53.7 ps | runs/05 |
| routing, DRC, LVS, IR drop | sign-off | not run yet | |

Power figures rest on the typical-only SRAM views and placement parasitics, so
they are estimates.

## Open items and known weaknesses

Done: the specification with its floorplan and clocking, the interface, the
review table with both reviews and the three-beam review, the model, the
three-beam RTL at full size, the bench with ten runs, the constraints by mode,
and the flow through placement with its CI gates.

Open: routing, GDS and the whole sign-off in both modes on the three-beam
netlist; the routed power measurement; RTL freeze and the outline fixed with
it. The stages after placement exist. On the two-beam netlist they reached
global route without overflow (run 03). On the three-beam netlist the clock
tree stage first failed in legalization after 14,251 hold buffers (run 04);
with chains stitched per clock gate and the tree's slew and port-register
fixes it passes (run 05): setup +1.6 ps and hold +22.9 / +11.3 ps after repair,
5,525 hold buffers, TT clock slew 53.7 ps, 61,322 cells. Global route then
found no overflow, with setup +3.5 ps and hold +24.4 / +14.8 ps. Detailed
routing then failed (DRT-0255) beside the eastern bank column's pins, where
rail via stacks stand in the pin channel. The input registers are still
39.4 ps from the mean clock arrival at the slow corner, against the 30 ps
limit.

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
`scan-flush`, `power-estimate`, `power`, `picture`, and `make signoff`, which
rebuilds everything to GDS and runs the whole sign-off and the project's own
scripts. Build output goes to build/.
