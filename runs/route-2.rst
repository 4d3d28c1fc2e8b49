route-2: first routed layout and first whole sign-off run
=========================================================

The flow ran from synthesis to GDS with the flow files of commit 047bc94 and
the RTL frozen at a6f7884. ``signoff run`` then read the routed block in both
modes at commit 4ee9e13, which had changed only the bench and the documents
since. The
flow's own settings changed from ``route-1`` in three places, each from a
figure of that run.

Clock-pin slew. ``route-1`` had 18 clock pins over 60 ps at SS on global-route
parasitics. The root buffers of core_clk and ft_clk stand in the middle of
their sinks, about 85 um from the north pins, so the port's own driver
(``BUFx4``, as the SDC gives every input) carried that wire to
``clkbuf_0_core_clk/A`` at 89.5 ps. The pass-through control flops at the foot
of the two columns hung on leaves 95 um from their buffer, at 133 ps. A
``BUFx16f`` now stands beside each of the two pins, and clock wires over 90 um
are cut after the tree. Cutting at 60 um mended the same pins but put buffers
on 20 branches and took core_clk's skew at SS from 72 to 93 ps, so it was
dropped. The SDC now limits clock-path transitions to 60 ps in both modes.

Routing layers. 65% of ``route-1``'s violations after the first detailed-route
pass were on M2, most of them end-of-line keep-outs and shorts at pin access.
Global routing now keeps M2 at 0.55 and M3 at 0.40 of their capacity free
(M4 to M7 at 0.20), which moved wire to M4 and M5. Detailed routing converged
in five passes and 88 minutes on 8 threads, against 30 to 35 minutes a pass
with no end in sight in ``route-1``.

IR-drop feed points. The analysis is fed only where the switch's M8 straps
cross the block's M7 straps (182 points on VDD and 156 on VSS), as
*Coniston-LFU floorplan*, Power grid, now states.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - route-1
     - route-2
   * - Clock tree
     - core_clk skew and mean arrival at SS, placement estimate
     - 68.1, 326.6 ps
     - 72.3, 286.1 ps
   * - Clock tree
     - hold buffers after repair
     - 5,631
     - 5,318
   * - Clock tree
     - stage time on 8 threads
     - 55 min
     - 8 min
   * - Global route
     - overflow, wire length
     - 0, 626,517 um
     - 0, 625,685 um
   * - Global route
     - setup WNS at SS after repair, hold margin
     - +4.7 ps, 10 ps
     - +0.6 ps, 10 ps
   * - Detailed route
     - violations after passes 1, 2, 3, 4, 5
     - 18,072, 4,670 (stopped)
     - 15,008, 1,212, 550, 2, 0
   * - Detailed route
     - wire on M2, M3, M4 (um)
     - 102,519, 164,373, 106,055 (pass 1)
     - 76,099, 138,143, 119,282

The detailed-route log gives, for the last pass::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:08:05, elapsed time = 01:28:08, memory = 23276.71 (MB), peak = 26310.48 (MB)
   Total wire length = 519413 um.

Sign-off
--------

``make signoff-run SIGNOFF_FLAGS=--record`` on the routed block took 31 minutes
with ``-j 8``. Every check passed except slack, which had one hold miss, and
the checks whose only failure was a pending row left from before the layout
existed. ``signoff/pending`` then lost those rows.

::

   OPEN  slack        35 of 36 items passed, 281 s
         fail hold/func/SS: -0.002551 ns (at least 0), scan_in[14] to u_passthru.fte_data[470]$_DFF_P_/SI; 1 of 24381 endpoints miss, by 0.002551 ns in all
   PASS  drc          ran 258 rules; 0 violations
   PASS  lvs          0 of 62478 nets open, 0 shorts
   PASS  ir           VDD 0.82 %, VSS 1.25 % (at most 3)
   PASS  power        74.94 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +10.0
     - -2.6 (1 endpoint, TNS -2.6)
   * - func
     - TT
     - +147.3
     - +9.0
   * - func
     - FF
     - +180.0
     - +1.5
   * - shift
     - SS
     - +111.7
     - +13.1
   * - shift
     - TT
     - +156.4
     - +8.2
   * - shift
     - FF
     - +180.0
     - +0.6

Setup TNS is 0 in every mode and corner. The hold miss is at the first flop of
scan chain 14. Its ft_clk leaf, behind the second pass-through stage's clock
gate, arrives 62 ps after the mean arrival that the ``scan_in`` budget counts
from, and only the port buffer stands between the pin and the scan input.

Other sign-off figures: 51,795 cells synthesised (47,658 without buffers and
ties), 61,154 placed, cell area 9,037.8 um2, macros 11,235.8 um2, utilisation
53.92% of the 37,922.6 um2 core, 519,413 um of wire and 589,530 vias, 0 router
violations, 0 DRC violations outside the 15 rules that stock blocks also
break (36,026 markers there, not judged), port registers within 32.8 ps of
the mean at every corner (limit 50 ps), clock-pin slew at TT 38.9 ps on
register clock pins. gatesim passed on the synthesised and final netlists
from three random starts and all ones. Equivalence and the RTL proof covered
every output, register and macro input with ``scan_en`` at 0.

Own checks
----------

``make checks`` on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Hold buffers, SS / TT / FF
     - 6.17% of cell area (5,516 cells)
     - under 8%
   * - TT hold, func and shift
     - +9.0 and +13.8 ps, 0 endpoints
     - no negative slack
   * - SLVT share
     - 8.86% (5,419 of 61,162)
     - at most 35%
   * - Utilisation
     - 53.92%
     - 54% within 1 point
   * - core_clk skew / insertion, SS TT FF
     - 67.5 / 309.6, 50.3 / 238.2, 42.0 / 200.6 ps
     - 80 / 350 ps
   * - hclk skew / insertion, SS TT FF
     - 14.8 / 284.3, 12.7 / 219.1, 11.7 / 182.8 ps
     - 80 / 350 ps
   * - ft_clk skew / insertion, SS TT FF
     - 42.6 / 281.9, 35.3 / 220.1, 31.9 / 187.2 ps
     - 80 / 350 ps
   * - hclk offset to core_clk, SS TT FF
     - 4.5, 0.3, -3.1 ps
     - 30 ps
   * - Clock-tree pin slew, SS TT FF (both modes)
     - 65.3 (19 pins over), 60.6 (1 over), 59.8 ps
     - 60 ps: **missed** at SS and TT
   * - Four-state reset simulation
     - 928 checks, no control output unknown
     - none unknown
   * - Scan shift, 16 chains
     - 862 cycles, 0 errors on every chain
     - no bit wrong

The clock-slew misses are at the far ends of three branch nets whose buffer
stands 50 to 70 um from its loads: ``clknet_1_0_0_core_clk`` (to
``clkbuf_leaf_0_core_clk``, 65.3 ps) and ``clknet_6_42_0`` and
``clknet_6_43_0_core_clk_regs`` (eight leaves near x = 240 um, 60.3 to 62.6
ps). Sign-off's own clock check passes, because it reads register clock pins
only, where the worst is 38.9 ps.

ECO
---

The first ECO worked on the routed database in a flow variant of its own: a
``BUFx2`` ahead of the short hold endpoint, and ``BUFx24`` in place of the
three branch drivers that miss the slew limit. A what-if on the extracted
parasitics, with only the drivers swapped, gave 57.5 ps at the eight leaves
and 60.1 ps at ``clkbuf_leaf_0_core_clk/A`` at SS, so the last pin would still
have missed by 0.1 ps. With every other cell locked, the four cells moved by
0.1 um in all, but detailed routing took 27 minutes for its first pass, as
long as a pass over the whole block, and left 569 violations (203 M1 and 264
M2 spacing). The second pass was still at 531 after 70% of its windows and was
stopped. Inserting the hold buffer alone went the same way (407 violations at
80% of the first pass). The cause has not been found.

The ECO that was kept needs no routing. The short endpoint's flop
(``u_passthru.fte_data[470]``) is swapped from ``SDFHx1_ASAP7_75t_L`` to
``SDFHx1_ASAP7_75t_R``, which has the same layout and pins and a shorter hold
time on SI. On route-2's extracted wires:

.. list-table::
   :header-rows: 1

   * - Check at ``u_passthru.fte_data[470]``
     - LVT (route-2)
     - RVT
   * - SI hold from ``scan_in[14]``, SS
     - -2.55 ps
     - +4.22 ps
   * - SI hold from ``scan_in[14]``, FF
     - +4.24 ps
     - +7.72 ps
   * - D setup, SS
     - +669.5 ps
     - +649.2 ps
   * - Output ``fte_data[470]`` setup, SS
     - -
     - +226.5 ps
   * - Next flop's SI hold, SS
     - -
     - +60.4 ps

``make eco`` (``flow/eco.tcl``) swaps the cell on the flow's final database,
checks that the two masters have the same size, and writes the final report
and GDS in the ``eco`` flow variant. ``make flow-results`` takes that layout.
The clock-slew misses are not addressed by it.

After the ECO
-------------

``make flow-results`` and ``make signoff-run SIGNOFF_FLAGS=--record`` at commit
3a880cd, with ``signoff/pending`` empty, took 34 minutes::

   PASS  slack        36 of 36 items passed, 333 s
   PASS  gatesim      24 of 24 items passed, 1483 s
   PASS  clocks       16 of 16 items passed, 2017 s
   SIGNOFF PASS coniston_lfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +10.0
     - +4.2
   * - func
     - TT
     - +147.3
     - +9.0
   * - func
     - FF
     - +180.0
     - +1.5
   * - shift
     - SS
     - +111.7
     - +13.1
   * - shift
     - TT
     - +156.4
     - +8.2
   * - shift
     - FF
     - +180.0
     - +0.6

TNS is 0 for setup and hold in every mode and corner. The worst setup path at
SS runs from ``u_cpl_arb.xbar_cpl_port[0]`` to ``xbar_cpl_data[87]``'s
register, and the worst hold at FF from ``xbar0_data[45]`` into the ingress
skid buffer. The other figures are those of the run before the ECO, which the
swap does not move at the precision given. DRC ran its 258 rules on 87 of the
die's 435 windows, which the command draws at random.

``make checks`` on the same database gave the figures of the table above
again, with the clock-tree pin slew still missed at SS (19 pins, 65.3 ps) and
TT (1 pin, 60.6 ps), so ``make signoff`` fails on that check.
