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

The routed block of run `release-2.1` (layout built at commit 144d9a7), drawn
by `make layout-image`: cells coloured by unit (ports 0 and 2 cyan, 1 and 3
magenta, pass-through columns green, AHB slave and completion arbiter blue,
hold buffers red), each macro pair in its port's colour, the first three
clock-tree levels yellow.

## Status

**Release 2.1: SIGNOFF PASS, with every own check passing and every view
written, read back and matched to flat timing**, on run `release-2.1 clean`:
`make signoff` on 8 threads on a clean checkout of commit 95f82c4, from the
RTL to GDS, the ECO stage and the whole sign-off in one go, then `make
views-compare` (run record `release-2.1`, Clean-checkout run of 95f82c4).
Its figures are those of the earlier run `release-2.1` on commit 17f8e23,
whose flow stages were built from the RTL of commit fddd574 and the ECO
change list of commit 144d9a7: the detailed router's passes, the timing, the
own checks and all 17 figures that the command records came out the same.
Commit 95f82c4 changes the bench and the planted faults and no RTL,
constraint or flow file: its `ur_fields` case sends eight more non-posted
requests, of Types 5'b01111, 5'b01011, 5'b01000, 5'b00011, 5'b00111 and
5'b11100 with Lengths of 2 to 8, whose UR must carry Byte Count 4, and a
thirteenth planted fault makes Type 5'b01111 count as an AtomicOp. Commits
after 95f82c4 change documents and run records only.

Release 2.1 is a new layout of the whole design, with the floorplan, pins and
power grid of release 2.0. Its RTL is release 2.0's with one mend: a TLP that
the crossbar sends while the link is back up in ABORT, and every TLP behind
it, keeps its mark over a new link drop before the hand-over. The port then
aborts only the TLPs ahead of it, hands over to REPLAY and, with
`FREEZE_ENABLE[p]` set, freezes at once with the timeout count started at
the hand-over, so the late TLPs reach the port when the link returns or are
aborted after a whole timeout of their own (*Coniston-LFU interface*, Port
states). Release 2.0 had aborted them at once. The bench's `late_redrop` case
fails on the RTL before the mend and passes after it.

Release 2.0's RTL had brought three mends over release 1.0: late TLPs in
ABORT are replayed rather than aborted, the timeout count restarts only at a
freeze from RUN, at the hand-over from ABORT and at a freeze from a REPLAY
that got a TLP through, and a UR completion carries the byte count, lower
address and CplLk that its request asks for.

The own checks and the view scripts time shift mode with the clock passing
through the clock gates (`scripts/README.rst`).

Open:

- The clock nets' non-default rule (twice the LEF spacing) is not judged by
  the command's routing check, which holds those nets to the LEF's spacing
  and says so in its note on runs `release-2.1` and `release-2.1 clean` (pending row `routing_ndr_spacing`, a
  tool limit). `make ndr-spacing` stands in and fails: it finds 36 places on
  M2 where another wire stands nearer to a clock net than its rule, 34 in the
  flow's own routing (32 at 18 nm against 36, 5 of them between branches of
  the same gated clock) and 2 that the ECO stage's reroute of the resized
  root of port 1's even write clock made, since the stage holds the other
  nets' clock wires without their rule (pending row `clock_ndr_spacing`, the
  project's own miss).
- `signoff run --release` has not been run: with the rows above open it
  cannot pass.
- Margins: hold at FF is +2.8 ps in shift (`scan_in[0]` into the first flop
  of chain 0) and +4.5 ps in func, setup at SS is +13.2 ps (`egr2_ready` to
  the enable of a clock gate), and the hold slack from hclk to core_clk at
  FF, +16.4 ps, leaves the switch at most 16 ps of early hclk edge
  (*Coniston-LFU integration*, Clocks).
- DRC ran on 87 of the die's 435 windows, as the command samples them.
- Mutant 93 survives in the command's count; a proof that it changes no
  output is in `make formal`, outside CI, which passed on the RTL of 8f08410, the same as 95f82c4's. The
  Murphi models do not cover the hand-over from ABORT to REPLAY, which the
  bench checks (*Protocol models of the port controller*,
  What the models leave out). The bench bounds the edge of a hand-over that
  shows at no pin by its own choice of 40 edges, runs no drop before the
  hand-over with `FREEZE_ENABLE` at 0, runs the design's one
  `INDEX_SLOTS` setting (16), and sends non-posted requests of Types other
  than reads, AtomicOps, I/O and configuration only in `ur_fields` (six
  such Types, on port 1); these and the bench's other judgement calls
  are listed in *Coniston-LFU verification*, Known weaknesses.
- The Liberty pairs are calibrated at the SDC's output loads with ideal input
  edges, and no view has been used at a top level; no analysis has been made
  with the block placed in the switch (*Coniston-LFU integration*, Open items
  and what was not checked).

Every figure below comes from run `release-2.1 clean` (`make signoff` of a
clean checkout of commit 95f82c4 on 8 threads, then `make views-compare`; its
record is in `runs/`), and run `release-2.1` on commit 17f8e23 gave the same
figures but for the planted faults (12 then).
Figures at FF rest partly on the SRAM's typical view, the only one the
platform has, so they are estimates where an SRAM path is involved.

| Target | Limit | Measured |
|---|---|---|
| Bypass throughput, four ports | 512 Gb/s | 512 Gb/s |
| Replay throughput with arrivals | 512 Gb/s | 512 Gb/s |
| Freeze from the link pin | 5 cycles | 4 |
| Resume from registered link-up | 7 cycles | 6 |
| Bench runs, RTL and gate level | all pass | 12 of 12 with 13 planted faults caught; gate level 24 of 24 |
| Line and branch coverage | 90% | 99.76% and 99.75% |
| Mutants, all and control | 85% and 70% | 100% and 95% (one survivor, proved to change no output by `make formal`) |
| Instances (synthesis) | about 52,000 | 53,436 (62,809 placed) |
| Setup, extracted, func SS / TT / FF | 0 ps | +13.2 / +138.5 / +171.2 ps, TNS 0 |
| Setup, extracted, shift SS / TT / FF | 0 ps | +130.0 / +167.7 / +186.7 ps, TNS 0 |
| Hold, extracted, func SS / TT / FF | 0 ps | +15.3 / +8.1 / +4.5 ps, TNS 0 |
| Hold, extracted, shift SS / TT / FF | 0 ps | +15.3 / +8.1 / +2.8 ps, TNS 0 |
| Skew per domain, SS | 80 ps | core_clk 63.0, hclk 17.5, ft_clk 29.1 ps |
| Insertion per domain, SS | 350 ps | core_clk 301.4, hclk 282.4, ft_clk 275.9 ps |
| hclk to core_clk offset, SS / TT / FF | 30 ps | +0.7 / -2.7 / -5.6 ps (hclk later) |
| Clock-tree pin slew, SS / TT / FF | 60 ps | 55.4 / 50.6 / 50.6 ps, no pin over |
| Port registers from the mean arrival | 50 ps | 34.7 ps |
| Hold buffers, SS / TT / FF | under 8% of cell area | 6.07% each (5,560 buffers) |
| TT hold, func and shift (own check, clock gates open in shift) | no negative slack | +8.1 ps and +8.1 ps, 0 endpoints |
| SLVT share | at most 35% | 8.54% |
| Utilisation | 54% | 54.57% |
| Die area | at most 39,425 um2 | 39,424 um2 (280.8 by 140.4 um) |
| Static IR drop, VDD / VSS | 3% | 0.79% / 0.86% |
| Power, workload at TT | none | 75.5 mW (SRAMs 46.8 mW) |
| Router and DRC deck violations | 0 | 0 and 0 (deck on 87 of 435 windows) |
| LVS (traced, no device extraction in the kit) | clean | clean |
| Scan shift, 16 chains | no bit wrong | 881 cycles, 0 errors |
| Four-state reset simulation | no unknown control output | 928 checks, none unknown |
| Views read back against the RTL ports | every view | LEF, netlists, 4 Liberty models: 2,572 ports as the RTL; 4 SDCs: no message, port slacks within 0.005 ps |
| Liberty pairs against flat derated timing, every port | within 1 ps | under 0.005 ps in all four sets, no timed port without an arc |

## Earlier layouts

Release 1.0 (run `release-1.0`, commit 0178788) and ECO 1 on its routed
database (run `eco1e`, SIGNOFF PASS with the ECO's own configuration) are
superseded by release 2.0, which carries ECO 1's function in its RTL. The
files of ECO 1 stay in the tree as its record and are no longer built or run
by CI: the patches and change list in `eco/`, `mk/eco1.mk`, `scripts/eco/`
and `signoff/coniston_lfu_eco1.toml`. They run at commit 200b815, where `make
eco1` applies the change list to the release 1.0 database and `make
eco1-signoff-run` and `make eco1-checks` sign it off (runs `eco1` to `eco1f`
in `runs/`). The ECO stage scripts `flow/eco*.tcl` remain part of the flow,
where `make eco` applies `flow/eco_changes.txt` to the routed block.

Release 2.0 (run `release-2.0`, SIGNOFF PASS, commit 2feb6a7) is superseded by
release 2.1, a new layout. The ECO stage's change list of its layout names
cells that the new one does not have, so it stays in the tree as
`eco/release-2.0_changes.txt`, outside the build and CI. It runs at commit
e547a0b, where it is `flow/eco_changes.txt` and `make signoff` rebuilds and
signs off release 2.0.

## Hand-off views

`make signoff` writes the views for the switch into `build/views` from the
final database (`make views` alone on a built block):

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
read, if its pins differ from the RTL's ports, or if a clock gate passes no
clock under its SDC. `make views-compare` times each Liberty pair in a wrapper
against flat timing of the routed block and fails if any port's setup or hold
slack differs by more than 1 ps, or if a port that flat timing times has no
arc in the model. *Coniston-LFU integration*, Hand-off views, says how the
switch reads the pairs and treats its derates, and how it places, powers,
clocks and times the block.

## Using it

The project needs the `signoff` command installed on the machine, which is the
project's sign-off, together with OpenROAD-flow-scripts, OpenROAD, OpenSTA,
Yosys (with `read_slang`), Verilator, KLayout's Python module and the ASAP7
platform under `$FLOW_HOME`. `make model` also needs Debian's `rumur`, and
`make formal` SymbiYosys.

The test command is `bash .ci/run`, which runs `make ci`: `make bench`
(sign-off's lock, design, bench, coverage and mutant checks on the RTL) and
`make scale-long` (the timeout cases past 4.19 ms, in a bench run of their own)
beside `make ci-flow` (synthesis, floorplan and global placement, then the
constraints of each mode against the placed netlist, the macros, the supplies
and the floorplan and scan targets), then `make early` (`signoff run --early`
on the globally placed block). It took 523 s on a clean clone of cbcedee with
an empty HOME.

`make signoff` builds everything from a clean checkout to GDS, applies the
flow's ECO stage (`flow/eco_changes.txt`), runs the whole `signoff run` and the
project's own checks (`scripts/README.rst`) side by side, then `make views`,
and fails if any of them fails. In run `release-2.1 clean`, from a clean
checkout of 95f82c4 in one go, it took 2 h 15 min on 8 threads (8,107 s),
and `make views-compare` 84 s more. In run `release-2.1` the flow took 54
min to GDS, the ECO stage 16 min, and the command and the own checks side by
side, then the views, 37 min, with 25.7 GB at its peak in detailed routing. Its parts: `make flow-results` (the flow to GDS and the ECO stage,
copied to `build/coniston_lfu`), `make signoff-run` (the command alone), `make
checks` (the own checks alone, `ONLY=` picks some) and `make views`.

Other targets: `make place`, `make cts`, `make global-route`, `make route`,
`make final` and `make eco` (the flow's stages, each redone only when its
inputs' content changes), `make hold-buffers` (the hold-buffer share per corner
on the final database), `make views-compare`, `make ndr-spacing` (the clock
nets' non-default-rule spacing, see Status), `make model` (the Murphi protocol
models), `make formal` (the timeout-count proofs and the proof behind the one
surviving control mutant), `make floorplan-check`, `make power-sources` (the
IR-drop feed points), `make layout-image` and `make scan-gate-case` (the small
clock-gate case of `tests/cases`). The build goes to `build/`, which may be a
link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with units, states, timelines,
  floorplan, clocks and the derived budgets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/integration.rst`: what the switch needs to place, power, clock and time
  the block, and the hand-off views.
- `doc/design_review.rst`: review findings and the test or run for each.
- `doc/protocol_model.rst`, `doc/verification.rst`, `doc/constraints.rst`,
  `doc/floorplan.rst`, `scripts/README.rst`, `runs/README.rst`.
