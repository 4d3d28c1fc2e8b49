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

**Release 1.0: SIGNOFF PASS, with every own check passing and every view
written and read back**, on run `release-1.0`: `make signoff` from a clean
checkout of commit 0178788 in one go, on 8 threads, in 3 h 17 min (run record
`release-1.0`). RTL freeze is declared at commit a6f7884 (the plan, section
RTL freeze).

**Release 1.1 (ECO 1): ECO 1 is signed off (SIGNOFF PASS, 30 passed) with
all 8 own checks passing, on run `eco1e`; the release itself is open**: `make
signoff` of release 1.1 has not yet been run from a clean checkout, and no
views have been written from the ECO database. ECO 1 adds the `SCALE` bit of
`TIMEOUT` (timeouts up to 268 ms) as a functional ECO on the routed release 1.0
database; see Release 1.1 below. Run `eco1e` took the change list of commit
089c9ad (847 cells, 10 pins moved) through the whole ECO stage of commit
9bcdcdb on a copy of the release database, on 8 threads, outside make: a first
route against the held release wires, then seven checks, 85 line-end patches and
three repair routes, until the router's own rule check of every rerouted area
found no marker (1 h 45 min in all). `signoff run` with the ECO's
configuration then gave SIGNOFF PASS: routing, the deck and LVS clean, setup
+14.6 ps and hold +1.3 ps at SS in func (release 1.0: +14.6 and +1.5), every
corner and mode met, no release cell moved or removed, 1,150 nets rerouted
(goal at most 1,395), the bench, gate-level simulation on the ECO netlist,
mutants and the four planted faults passing. `make eco1-checks` passed all 8
own checks (core_clk skew 72.5 ps and clock-pin slew 56.7 ps at SS, scan shift
through all 16 chains in 950 cycles). Those figures come from run `eco1e`
(list of 089c9ad, stage scripts of 9bcdcdb, configuration of e24d604; run
record `eco1e`).

Open:

- Release 1.1 as a whole: `make signoff` from a clean checkout (release 1.0,
  ECO 1, the own checks on both, views from the ECO database), its record and
  `signoff run --release` on both configurations (pending row
  `release_1_1_clean_checkout`).
- The clock nets' non-default rule (twice the LEF spacing) is checked neither
  by the router's rule check that the ECO stage runs nor by the command's
  routing check, which holds those nets to the LEF's spacing (pending row
  `routing_ndr_spacing`, a tool limit). `make eco1-ndr`
  (`scripts/eco/ndr_spacing.tcl`) stands in: on run `eco1e` it finds 24 pairs
  of ECO wires nearer to a held clock wire than the rule (18 nm against 36,
  24 against 48), and 31 such pairs that release 1.0 already had. The ECO
  stage does not yet keep that distance, and the check is not part of `make
  signoff` (pending row `routed_eco_insert`). A trial that widens held clock
  wires on M3 and above for the router left 1 such pair after the first route
  (run `eco1f`, uncommitted, not signed off).
- Scan chain 6 takes all 88 new core_clk flops (798 to 886), so a scan load is
  886 cycles; spreading them over four chains would keep it at 820.
- DRC ran on 87 of the die's 435 windows, as the command samples them.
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

## Release 1.1 (ECO 1)

ECO 1 adds `SCALE`, bit 16 of each port's `TIMEOUT` register, reset 0 by
`hrst_n`. With `SCALE` 0 the timeout counts 64-cycle units as in release 1.0;
with 1 it counts 4,096-cycle units, up to 268 ms, so that the switch can hold a
port's traffic through a retrain that falls back through Detect. Both counts
run from the freeze edge, so a write of `SCALE` during an outage is compared
with the time already spent (*Coniston-LFU interface*, Port states). For the
switch, the outline, the pins and their order stay as in release 1.0
(`frozen` checks them), `ahb_hwdata[16]` is now read, scan chain 6 grows from
798 to 886 flops (a load of 886 cycles) and the hclk chain 15 from 208 to 212,
even numbers so that no polarity changes, and every view is to be taken again
(*Coniston-LFU integration*, Release 1.1).

The frozen design stays as it was: `rtl/`, `tb/` and `model/` still build
release 1.0. The ECO's RTL, model and bench changes are patches in `eco/`,
applied by `make eco1-src` to a copy in `build/eco1/src`. The gate-level change
is the list `eco/eco1_changes.txt` (847 new cells, 126 of them buffers that tap
the release nets which the new logic reads, and 10 pins moved to other nets),
generated by `make eco1-list` from the ECO logic in `eco/eco1_timer.v` and
`eco/eco1_ahb.v` and the release database. That is the list of commit
089c9ad, which run `eco1e` took to sign-off. `make eco1` applies it with the
ECO stage (`flow/eco.tcl`: new cells placed beside the logic they join, no
release cell moved, their nets and the held nets over the new cells routed
against the other nets' wires, router patches included, held as special nets;
`flow/eco_check.tcl`: the router's own rule check of the rerouted areas with
every net regular; `flow/eco_patch.tcl`: a rerouted line end that stands
corner to corner with a held one is extended along its track past the held
corner; `flow/eco_repair.tcl`: a repair route of the markers' own nets under
blockages over the markers, when no marker can be patched; up to sixteen checks
and eight repair routes, and the stage fails on any marker left). `make eco1-synth` synthesizes the patched copy with the frozen
settings for the equivalence check, and `signoff/coniston_lfu_eco1.toml` signs
the ECO off with the same limits, a `[frozen]` table on the release 1.0
database, goals on its figures and four planted faults of the new logic.

Verification of the change, with the patches of commit de62cf1 (unchanged
since): the bench's ECO part (the `abort` run, `+test=scale`) and `make
eco1-scale-long` (the cases past 4.19 ms) pass on the patched copy with 99.7%
line and branch coverage, the command's mutants are caught as for release 1.0
(30 of 30, control 19 of 20), the four planted faults each fail the bench
(`faults` 4 of 4, and again in runs `eco1`, `eco1b` and `eco1e`), and `make formal` proves that the long count equals
the 64-cycle count below 4.19 ms and saturates rather than wraps
(*Verification plan*, ECO 1). The review of the change is in *Design review*,
ECO 1 review.

## Using it

The project needs the `signoff` command installed on the machine, which is the
project's sign-off, together with OpenROAD-flow-scripts, OpenROAD, OpenSTA,
Yosys (with `read_slang`), Verilator, KLayout's Python module and the ASAP7
platform under `$FLOW_HOME`. `make model` also needs Debian's `rumur`, and
`make formal` SymbiYosys.

The test command is `bash .ci/run`, which runs `make ci`: `make bench` (sign-off's
lock, design, bench, coverage and mutant checks on the RTL) and `make
eco1-bench` with `make eco1-scale-long` (lock, design, bench and coverage of
ECO 1's configuration on the patched copy, then the long run) beside `make
ci-flow` (synthesis, floorplan and global placement, then the constraints of
each mode against the placed netlist, the macros, the supplies and the
floorplan and scan targets), then `make early` (`signoff run --early` on the
globally placed block). It took 16.4 minutes on a clean clone of 8cb6609 with
an empty HOME, beside an ECO run on 8 threads (13.3 minutes on 5539d23, before
the ECO bench, with the machine otherwise idle).

`make signoff` builds everything from a clean checkout to GDS, applies the
release's ECO stage and then ECO 1, runs the whole `signoff run` and the
project's own checks (`scripts/README.rst`) on both databases
(`eco1-signoff-run`, `eco1-checks` for ECO 1) and `make views` on the ECO 1
database, and fails if any of them fails. Release 1.0 alone took 3 h 17 min
on 8 threads in run `release-1.0` (2 h 20 min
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
