# Coniston-LFU

Coniston-LFU is the link-retrain freeze and resume unit of a 96-lane PCIe 5.0
switch, one per cluster of four x4 ports. While a port's link is up, TLPs pass
from the crossbar to the port at one 128-bit flit per cycle, and each TLP is
also kept in an 8 KB hold queue until the port has taken it whole. When the
link drops or retrains, the unit stops that port's egress within five cycles,
snapshots its credits, sequence numbers and queue pointers, and holds its TLPs.
On link-up it replays them in order; after a programmed timeout it drops posted
TLPs and answers non-posted ones with Unsupported Request completions. It is one
flat ASAP7 block at 1.0 GHz with eight fakeram_256x128 macros, three clocks
(core_clk, hclk, ft_clk) and two modes (func, shift).

![Floorplan of the routed block: cells coloured by unit (ports 0 and 2 cyan, 1 and 3 magenta, pass-through columns green, AHB slave and completion arbiter blue, hold buffers red), each macro pair in its port colour, the first three clock-tree levels yellow](doc/img/floorplan.png)

The routed block of run `release-1.0` (commit 0178788), drawn by `make
layout-image`: cells coloured by unit (ports 0 and 2 cyan, 1 and 3 magenta,
pass-through columns green, AHB slave and completion arbiter blue, hold buffers
red), each macro pair in its port's colour, the first three clock-tree levels
yellow.

## Status

**SIGNOFF PASS, with every own check passing and every view written and read
back**, on run `release-1.0`: `make signoff` from a clean checkout of commit
0178788 in one go, on 8 threads, in 3 h 17 min (run record `release-1.0`).
`signoff/pending` was empty for that run. It now holds one row of the
project's own, `routed_eco_insert`, for the routed-ECO miss of run `eco-3`
(see Open); no check of the command or of `make signoff` fails.
RTL freeze is declared at commit a6f7884 (the plan,
section RTL freeze).

Later commits change no input of the flow. They add a bench check of the
snapshot read in the cycle after the load, bring the Murphi pipeline model up
to the late consumed counts, and write the Liberty views as calibrated max and
min pairs, checked against flat timing by `make views-compare`. On the
release database with the checkout at ff7480b, `make views` and `make
views-compare` pass, and `signoff run --release` gives SIGNOFF PASS (29
passed, the record check included).

Open:

- DRC ran on 87 of the die's 435 windows, as the command samples them.
- A routed ECO that inserts cells is not yet clean at sign-off. Two hold
  buffers on the release database routed in 165 s with 0 router violations
  and took hold at SS from +1.5 to +21.6 ps, but `signoff run` found one M3
  corner-spacing marker between a rerouted net and a held one (run `eco-3`,
  SIGNOFF FAIL on routing only). While the ECO routes, the held nets are
  special nets, and neither that spacing nor the clock nets' double spacing
  is seen. The release's own ECO stage only swaps cells.
- Mutant 93 survives in the command's count; a proof that it changes no output
  is in `make formal`, outside CI. The Murphi pipeline model leaves out the
  unit's issued counts, its registered held cost and the snapshot banks other
  than consumed counts and sequence number (*Protocol models of the port
  controller*, What the models leave out).
- The Liberty pairs are calibrated at the SDC's output loads with ideal input
  edges, and no view has been used at a top level; no analysis has been made
  with the block placed in the switch (*Coniston-LFU integration*, Open items
  and what was not checked).

Every figure below comes from run `release-1.0` (commit 0178788: flow, ECO
stage, sign-off, own checks and views on 8 threads; its record is in `runs/`).
Figures at FF rest partly on the SRAM's typical view, the only one the
platform has, so they are estimates where an SRAM path is involved.

| Target | Limit | Measured |
|---|---|---|
| Bypass throughput, four ports | 512 Gb/s | 512 Gb/s |
| Replay throughput with arrivals | 512 Gb/s | 512 Gb/s |
| Freeze from the link pin | 5 cycles | 4 |
| Resume from registered link-up | 7 cycles | 6 |
| Bench runs, RTL and gate level | all pass | 12 of 12; gate level every item from four starts |
| Line and branch coverage | 90% | 99.74% and 99.72% |
| Mutants, all and control | 85% and 70% | 100% and 95% (one survivor, proved to change no output) |
| Instances (synthesis) | about 52,000 | 51,795 (61,207 placed) |
| Setup, extracted, func SS / TT / FF | 0 ps | +14.6 / +148.4 / +179.2 ps, TNS 0 |
| Setup, extracted, shift SS / TT / FF | 0 ps | +110.2 / +155.3 / +179.2 ps, TNS 0 |
| Hold, extracted, func SS / TT / FF | 0 ps | +1.5 / +10.4 / +3.4 ps, TNS 0 |
| Hold, extracted, shift SS / TT / FF | 0 ps | +21.6 / +10.4 / +3.4 ps, TNS 0 |
| Skew per domain, SS | 80 ps | core_clk 72.7, hclk 13.9, ft_clk 45.6 ps |
| Insertion per domain, SS | 350 ps | core_clk 307.1, hclk 283.3, ft_clk 284.0 ps |
| hclk to core_clk offset, SS / TT / FF | 30 ps | 6.5 / 2.2 / -1.2 ps |
| Clock-tree pin slew, SS / TT / FF | 60 ps | 56.7 / 52.9 / 53.2 ps, no pin over |
| Port registers from the mean arrival | 50 ps | 31.0 ps |
| Hold buffers, SS / TT / FF | under 8% of cell area | 6.22% each (5,568 buffers) |
| TT hold, func and shift | no negative slack | +10.4 ps, 0 endpoints |
| SLVT share | at most 35% | 8.86% |
| Utilisation | 54% | 53.93% |
| Die area | at most 39,425 um2 | 39,424 um2 (280.8 by 140.4 um) |
| Static IR drop, VDD / VSS | 3% | 0.78% / 1.25% |
| Power, workload at TT | none | 74.9 mW (SRAMs 46.8 mW) |
| Router and DRC deck violations | 0 | 0 and 0 (deck on 87 of 435 windows) |
| LVS (traced, no device extraction in the kit) | clean | clean |
| Scan shift, 16 chains | no bit wrong | 862 cycles, 0 errors |
| Four-state reset simulation | no unknown control output | 928 checks, none unknown |
| Views read back against the RTL ports | every view | LEF, netlists, 4 Liberty models: 2,572 ports as the RTL; 4 SDCs: no message, port slacks within 0.005 ps |
| Liberty pairs against flat derated timing, every port | within 1 ps | under 0.005 ps in all four sets (written at ff7480b from the release database) |

## Release 1.0

Release 1.0 is the layout of run `release-1.0` and the repository at the
commit that records it. `make signoff` rebuilds it from a clean checkout and
writes the hand-off views into `build/views` (`make views` alone on a built
block). The Liberty views are the calibrated pairs of commit 959fa07, written
from the release database:

| View | File | Built by |
|---|---|---|
| GDS, SRAM cells empty (the switch merges its own `fakeram_256x128` layout) | `coniston_lfu.gds` | the flow's merge, `scripts/views/gds_cells.py` lists the empty cells |
| LEF abstract: outline, pins on their edges, M7 straps as VDD and VSS, obstructions on M1 to M7 | `coniston_lfu.lef` | `scripts/views/physical.tcl` |
| Netlist without and with supply pins | `coniston_lfu.v`, `coniston_lfu_pwr.v` | `scripts/views/physical.tcl` |
| SPEF of the final extraction | `coniston_lfu.spef` | the flow's final report |
| Standalone SDC per mode and corner, every budget a number | `coniston_lfu_{func,shift}_{ss,ff}.sdc` | `scripts/views/sdc.tcl` |
| Liberty per mode at SS and FF, a late and an early model calibrated to flat derated timing, a session each, SRAM arcs marked as estimates | `coniston_lfu_{func,shift}_{ss,ff}_{max,min}.lib` | `scripts/views/liberty.tcl`, `scripts/views/calibrate.tcl` |

`make views` reads every view back (LEF and netlists into OpenROAD, each
Liberty and SDC into OpenSTA against the netlist) and fails if one cannot be
read or its pins differ from the RTL's ports. `make views-compare` times each
Liberty pair in a wrapper against flat timing of the routed block and fails if
any port's setup or hold slack differs by more than 1 ps; *Coniston-LFU
integration*, Hand-off views, says how the switch reads the pairs and treats
its derates. `make hold-buffers` prints the
hold-buffer share per corner on the final database. *Coniston-LFU
integration* tells the switch how to place, power, clock and time the block. What stays
open is listed under Status.

## Using it

The project needs the `signoff` command installed on the machine, which is the
project's sign-off, together with OpenROAD-flow-scripts, OpenROAD, OpenSTA,
Yosys (with `read_slang`), Verilator, KLayout's Python module and the ASAP7
platform under `$FLOW_HOME`. `make model` also needs Debian's `rumur`, and
`make formal` SymbiYosys.

The test command is `bash .ci/run`, which runs `make ci`: `make bench` (sign-off's
lock, design, bench, coverage and mutant checks on the RTL) beside `make ci-flow`
(synthesis, floorplan and global placement, then the constraints of each mode
against the placed netlist, the macros, the supplies and the floorplan and scan
targets), then `make early` (`signoff run --early` on the globally placed block).
It took 13.3 minutes on a clean clone of 5539d23 with an empty HOME and the
machine otherwise idle (15.6 and 15.7 minutes on 80a8f54 and ccbd633 beside
flow runs), against 18.5 to 25 minutes while the bench ran after the flow.

`make signoff` builds everything from a clean checkout to GDS, applies the ECO
stage, runs the whole `signoff run`, the project's own checks
(`scripts/README.rst`) and `make views`, and fails if any of them fails. From
an empty build it took 3 h 17 min on 8 threads in run `release-1.0` (2 h 20 min
to the ECO stage, 33 min for `signoff run`, 17 min of own checks and 6 min of
views), with 25.5 GB at its peak in detailed routing. Its
parts: `make flow-results` (the flow to GDS and the ECO stage, copied to
`build/coniston_lfu`), `make signoff-run` (the command alone), `make checks`
(the own checks alone, `ONLY=` picks some) and `make views`.

Other targets: `make place`, `make cts`, `make global-route`, `make route`,
`make final` and `make eco` (the flow's stages, each redone only when its
inputs' content changes), `make hold-buffers` (the hold-buffer share per corner
on the final database), `make model` (the Murphi protocol models), `make formal`
(the proof behind the one surviving control mutant), `make views-compare`, `make floorplan-check`,
`make power-sources` (the IR-drop feed points) and `make layout-image`. The
build goes to `build/`, which may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with units, states, timelines,
  floorplan, clocks and the derived budgets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/integration.rst`: what the switch needs to place, power, clock and time
  the block, and the hand-off views.
- `doc/design_review.rst`: review findings and the test or run for each.
- `doc/protocol_model.rst`, `doc/verification.rst`, `doc/constraints.rst`,
  `doc/floorplan.rst`, `scripts/README.rst`, `runs/README.rst`.
