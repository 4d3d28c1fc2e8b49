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

![Placed block: four macro pairs with their channels, pass-through columns at the west and east edges](doc/img/placement.png)

Placement at commit 8aa2f4f (run `place-2`), made by `scripts/layout_image.tcl`.

## Status

**Not signed off.** The RTL, testbench, protocol models, constraints and the
flow through placement are in place, and the block places within its timing
target. The clock tree has been built (run `route-1`, commit f055acd), but
detailed routing had not finished when these figures were taken, so there is
no GDS and no full sign-off run yet, and none of the layout, power, IR-drop,
DRC or LVS targets has a measured figure. RTL freeze has not been declared.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bypass throughput, four ports | 512 Gb/s | 512 Gb/s | bench `workload`, a6f7884 |
| Replay throughput with arrivals | 512 Gb/s | 512 Gb/s | bench `workload`, a6f7884 |
| Freeze from the link pin | 5 cycles | 4 | bench, every run, a6f7884 |
| Resume from registered link-up | 7 cycles | 6 | bench, every run, a6f7884 |
| Bench runs | all pass | 12 of 12 | `make bench`, a6f7884 |
| Line and branch coverage | 90% | 99.7% and 99.7% | `make bench`, a6f7884 |
| Mutants, all and control | 85% and 70% | 93% and 90% | `make bench`, a6f7884 |
| Instances (synthesis) | about 52,000 | 51,803 | `synth`, a6f7884 |
| Placed setup at SS, core_clk | WNS within -50 ps | -0.8 ps (2 endpoints) | `place-2`, 8aa2f4f |
| Placed setup at SS, ft_clk and hclk | WNS within -50 ps | +192 ps, +198 ps | `place-2`, 8aa2f4f |
| Placed utilization | 54% at sign-off | 51.3% | `place-2`, 8aa2f4f |
| Setup and hold, extracted, all corners, both modes | 0 ps | not run | |
| Skew per domain | 80 ps | core_clk 68.1, hclk 11.2, ft_clk 29.6 ps at SS (estimated parasitics) | `route-1` after CTS, f055acd |
| Insertion per domain | 350 ps | core_clk 326.6, hclk 310.1, ft_clk 285.9 ps at SS (estimated parasitics) | `route-1` after CTS, f055acd |
| hclk to core_clk offset | 30 ps | 8.2 ps at SS (estimated parasitics) | `route-1` after CTS, f055acd |
| Clock-pin slew at SS | 60 ps | 112 ps, 35 pins over: **missed** | `route-1` after CTS, f055acd |
| Setup and hold after global route | 0 ps | SS setup +4.7 ps, FF hold +9.9 ps (func, estimated parasitics) | `route-1`, f055acd |
| Hold buffers | under 8% of cell area | 6.30% at global route | `route-1`, f055acd |
| SLVT share | at most 35% | 8.84% at global route | `route-1`, f055acd |
| Static IR drop per rail | 3% | not run | |
| DRC, LVS | clean | not run | |

The run table and records are in `runs/`. Open items are listed in
`signoff/pending`.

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

Other targets: `make place` (through detailed placement), `make model` (the
Murphi protocol models, outside CI), `make floorplan-check`. The build goes to
`build/`, which may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with units, states, timelines,
  floorplan, clocks and the derived budgets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: review findings and the test or run for each.
- `doc/protocol_model.rst`, `doc/verification.rst`, `doc/constraints.rst`,
  `doc/floorplan.rst`, `scripts/README.rst`.
