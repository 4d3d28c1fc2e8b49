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

The routed block of run `route-2` (flow at commit 047bc94), drawn by `make layout-image`.

## Status

**`signoff run` gives SIGNOFF PASS** on the routed block of run `route-2` with
its ECO (flow at 047bc94, ECO and sign-off configuration at 3a880cd): 28
checks pass in both modes and at every corner, none of them is pending, and the rest
have nothing to judge (antenna rules, frozen or rebuilt views, hardened
blocks, faults; `record` was written by this run). RTL freeze is declared at
commit a6f7884 (the plan, section RTL freeze).

**Not closed:** the project's own clock-tree pin slew check misses its 60 ps
limit at SS (19 pins, 65.3 ps) and at TT (1 pin, 60.6 ps), so `make signoff`
fails on it. Sign-off's own clock check reads register clock pins only (38.9
ps at TT); the misses are at the inputs of leaf buffers on three branch nets
whose driver stands 50 to 70 um from its loads (`runs/route-2.rst`).

Also open:

- ECOs that need routing leave hundreds of detailed-route violations on this
  database (cause not found), so the ECO stage is limited to swaps between
  threshold-voltage flavours.
- `make signoff` has been run in its parts on one build, not end to end from a
  clean checkout in one go.
- DRC ran on 87 of the die's 435 windows, as the command samples them.
- Two control mutants survive, and two behaviours are unspecified or unchecked
  by the model (`doc/verification.rst`, Known weaknesses).
- The cycle-level Murphi model has not been updated for the abort cursor
  timing of commit 5cd282d.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bypass throughput, four ports | 512 Gb/s | 512 Gb/s | `route-2` ECO sign-off, 3a880cd |
| Replay throughput with arrivals | 512 Gb/s | 512 Gb/s | `route-2` ECO sign-off, 3a880cd |
| Freeze from the link pin | 5 cycles | 4 | `route-2` ECO sign-off, 3a880cd |
| Resume from registered link-up | 7 cycles | 6 | `route-2` ECO sign-off, 3a880cd |
| Bench runs, RTL and gate level | all pass | 12 of 12; 24 of 24 gate-level items | `route-2` ECO sign-off, 3a880cd |
| Line and branch coverage | 90% | 99.7% and 99.7% | `route-2` ECO sign-off, 3a880cd |
| Mutants, all and control | 85% and 70% | 100% and 90% | `route-2` ECO sign-off, 3a880cd |
| Instances (synthesis) | about 52,000 | 51,795 | `route-2`, 047bc94 |
| Setup, extracted, func SS / TT / FF | 0 ps | +10.0 / +147.3 / +180.0 ps, TNS 0 | `route-2` ECO sign-off, 3a880cd |
| Setup, extracted, shift SS / TT / FF | 0 ps | +111.7 / +156.4 / +180.0 ps, TNS 0 | `route-2` ECO sign-off, 3a880cd |
| Hold, extracted, func SS / TT / FF | 0 ps | +4.2 / +9.0 / +1.5 ps, TNS 0 | `route-2` ECO sign-off, 3a880cd |
| Hold, extracted, shift SS / TT / FF | 0 ps | +13.1 / +8.2 / +0.6 ps, TNS 0 | `route-2` ECO sign-off, 3a880cd |
| Skew per domain, SS | 80 ps | core_clk 67.5, hclk 14.8, ft_clk 42.6 ps | `route-2` ECO, `make checks` |
| Insertion per domain, SS | 350 ps | core_clk 309.6, hclk 284.3, ft_clk 281.9 ps | `route-2` ECO, `make checks` |
| hclk to core_clk offset | 30 ps | 4.5 / 0.3 / -3.1 ps at SS / TT / FF | `route-2` ECO, `make checks` |
| Clock-tree pin slew | 60 ps | SS 65.3 (19 pins), TT 60.6 (1 pin), FF 59.8 ps: **missed** | `route-2` ECO, `make checks` |
| Port registers from the mean arrival | 50 ps | 32.8 ps | `route-2` ECO sign-off, 3a880cd |
| Hold buffers | under 8% of cell area | 6.17% | `route-2` ECO, `make checks` |
| SLVT share | at most 35% | 8.86% | `route-2` ECO, `make checks` |
| Utilisation | 54% | 53.92% | `route-2` ECO sign-off, 3a880cd |
| Static IR drop, VDD / VSS | 3% | 0.82% / 1.25% | `route-2` ECO sign-off, 3a880cd |
| Power, workload at TT | none | 74.9 mW (macros 46.8 mW) | `route-2` ECO sign-off, 3a880cd |
| Router and DRC deck violations | 0 | 0 and 0 | `route-2` ECO sign-off, 3a880cd |
| LVS (traced, no device extraction in the kit) | clean | clean | `route-2` ECO sign-off, 3a880cd |
| Scan shift, 16 chains | no bit wrong | 0 errors | `route-2` ECO, `make checks` |
| Four-state reset simulation | no unknown control output | none | `route-2` ECO, `make checks` |

The run table and records are in `runs/`. `signoff/pending` holds one row,
the project's own clock-tree pin slew check (`clock_pin_slew`), while it misses.

## Using it

The project needs the `signoff` command installed on the machine, which is the
project's sign-off, together with OpenROAD-flow-scripts, OpenROAD, Yosys (with
`read_slang`), Verilator and the ASAP7 platform under `$FLOW_HOME`. `make model`
also needs Debian's `rumur`.

The test command is `bash .ci/run`, which runs `make ci`:

- `make bench`: sign-off's lock, design, bench, coverage and mutant checks on
  the RTL.
- `make ci-flow`: synthesis, floorplan and global placement, then the
  constraints of each mode against the placed netlist, the macros, the
  supplies and the floorplan and scan targets.
- `make early`: `signoff run --early` on the globally placed block.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole `signoff run` and then the project's own checks
(`scripts/README.rst`), and fails if any of them fails. It takes about three
hours on 8 threads and 26 GB. Its parts: `make flow-results` (the flow to GDS,
copied to `build/coniston_lfu`), `make signoff-run` (the command alone) and
`make checks` (the own checks alone). The figures above come from those parts
run one after the other on one build; `make signoff` itself has not yet been
run from a clean checkout in one go. `make flow-results` copies the layout after
the ECO stage (`make eco`, `flow/eco.tcl`), which swaps one flop to its RVT
flavour.

Other targets: `make place`, `make cts`, `make global-route`, `make route`,
`make final` and `make eco` (the flow's stages, each redone only when its
inputs' content changes), `make model` (the Murphi protocol models, outside
CI), `make floorplan-check`, `make power-sources` (the IR-drop feed points) and
`make layout-image`. The build goes to `build/`, which may be a link to a cache
folder.

## Documents

- `doc/plan.rst`: the specification, with units, states, timelines,
  floorplan, clocks and the derived budgets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: review findings and the test or run for each.
- `doc/protocol_model.rst`, `doc/verification.rst`, `doc/constraints.rst`,
  `doc/floorplan.rst`, `scripts/README.rst`.
