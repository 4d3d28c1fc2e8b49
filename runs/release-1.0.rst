release-1.0: the whole flow and sign-off from a clean checkout
=============================================================

Commit 0178788 was cloned into an empty checkout with ``build/`` an empty link
under ``/var/cache``, and ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
ran in one go on 8 threads: synthesis to GDS, the ECO stage, ``signoff run``,
the project's own checks and ``make views``. It started at 23:54 UTC. The flow
and the ECO stage took 2 h 20 min (GDS of the ECO stage at 02:13). The detailed
router converged in five passes (14,956, 1,302, 642, 13 and 0 violations) in
85 min, with 25.5 GB at its peak. ``signoff run`` then took 33 min::

   PASS  slack        36 of 36 items passed, 351 s
   PASS  mutants      2 of 2 items passed, 1990 s
   SIGNOFF PASS coniston_lfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv`` afresh.
It wrote the same figures as before, so the file is unchanged. The own checks
took 17 min and ``make views`` 6 min, and ``make signoff`` ended with exit
status 0 after 11,804 s (3 h 17 min) at 03:10 UTC.

An earlier clean-checkout run, of commit 3bce5d1, missed setup at SS in func by
17.3 ps at one of 24,381 endpoints (``u_cpl_arb.xbar_cpl_port[0]`` to
``u_cpl_arb.xbar_cpl_data[89]``, where ``_78588_``, an ``OA222x2`` in RVT,
drove 13 fF of wire in 225 ps). Commit ccbd633 added three swaps to the ECO list
(``flow/eco_changes.txt``): ``_78588_`` to SLVT, and ``_78589_`` and ``_48058_``
to LVT, which took that path to +94.4 ps. The flow is repeatable at a fixed
thread count: this run's router passes, cell counts and every figure of
``signoff run`` equal those of the 3bce5d1 run with the ECO stage of ccbd633
redone on its database.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +14.6
     - +1.5
   * - func
     - TT
     - +148.4
     - +10.4
   * - func
     - FF
     - +179.2
     - +3.4
   * - shift
     - SS
     - +110.2
     - +21.6
   * - shift
     - TT
     - +155.3
     - +10.4
   * - shift
     - FF
     - +179.2
     - +3.4

TNS is 0 everywhere. Figures at FF that involve an SRAM path rest on the SRAM's
typical view, the only one the platform has, and are estimates.

Other figures of the command: 51,795 cells synthesised and 61,207 placed;
utilisation 53.93%; router 0 violations, 519,516 um of wire and 591,114 vias;
DRC deck 0 violations on 87 of the die's 435 windows, which the command
samples (36,025 markers in the 15 rules that stock blocks break too, not
judged); LVS traced clean (the kit has no LVS deck); IR drop 0.78% on VDD and
1.25% on VSS against 3%; power 74.9 mW at TT on the workload, of which the
SRAMs take 46.8 mW; register clock-pin slew 40.3 ps; port registers within
31.0 ps of their domain's mean arrival (limit 50); gatesim passes every item
from four starts; equivalence and the RTL proof hold on every output, register
and macro input with ``scan_en`` at 0; 12 of 12 bench runs pass, coverage
99.74% of lines and 99.72% of branches, mutants 30 of 30 and 19 of 20 control
(the one survivor is proved to change no output, ``make formal``).

Own checks
----------

``make checks`` in the same run: ``checks: 8 passed, failed: none``.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - SS
     - TT
     - FF
   * - hold buffers (5,568, 562.4 of 9,043.0 um2)
     - under 8%
     - 6.22%
     - 6.22%
     - 6.22%
   * - hold, func and shift
     - 0 ps
     - -
     - +10.4 ps, 0 endpoints
     - -
   * - clock-tree pin slew, 16,593 pins, func and shift
     - 60 ps
     - 56.7 ps, 0 over
     - 52.9 ps, 0 over
     - 53.2 ps, 0 over
   * - core_clk skew / insertion
     - 80 / 350 ps
     - 72.7 / 307.1
     - 55.7 / 237.4
     - 47.2 / 200.4
   * - hclk skew / insertion
     - 80 / 350 ps
     - 13.9 / 283.3
     - 11.8 / 218.3
     - 10.8 / 182.1
   * - ft_clk skew / insertion
     - 80 / 350 ps
     - 45.6 / 284.0
     - 37.6 / 221.4
     - 33.7 / 188.1
   * - hclk offset to core_clk
     - 30 ps
     - 6.5
     - 2.2
     - -1.2

SLVT instances 8.86% (5,421 of 61,215, limit 35%); utilisation 53.93% (cells
9,043.0, taps 172.8 and SRAMs 11,235.8 um2 of a 37,922.6 um2 core); the
four-state reset simulation made 928 checks with no control output unknown;
scan shift traced 16 chains (13 of 797 or 798 flops on core_clk, 520 each on
ft_clk, 208 on hclk) and shifted 862 cycles through them with no error. FF
figures of the clock tree include the SRAM clock pins on the typical view.

Views
-----

``make views`` wrote every view into ``build/views`` and read it back in 385 s
(``views-check: lef netlist func_ss func_ff shift_ss shift_ff read back
cleanly``). The LEF abstract, both netlists and every Liberty model have the
RTL's 2,572 ports. The LEF's obstructions are on M1 to M7 only, and its supply
pins are the M7 straps. Each standalone SDC reads against the netlist with no
message, and its 5,144 port slacks agree with the project's own SDC to within
0.005 ps. The GDS is 280.8 by 140.4 um with 205 cells, of which
``fakeram_256x128`` (8 instances) is empty. Clock insertion in the Liberty
models (rise, shortest and longest, ps):

.. list-table::
   :header-rows: 1

   * - Model
     - core_clk
     - hclk
     - ft_clk
   * - func SS
     - 198.0 / 282.5
     - 244.7 / 264.6
     - 204.9 / 260.2
   * - func FF
     - 132.8 / 186.3
     - 157.2 / 171.0
     - 135.3 / 174.4
   * - shift SS (scan_clk on all three pins)
     - 227.6 / 268.1
     - 227.6 / 268.1
     - 227.6 / 268.1
   * - shift FF
     - 151.2 / 183.9
     - 151.2 / 183.9
     - 151.2 / 183.9

The FF models rest on the SRAM's typical view for every arc through an SRAM,
as their headers say.

Release bars
------------

``signoff run --release -j 8`` then ran with the checkout at ff7480b (the
snapshot read-back check in the bench, the empty pending list) on this run's
database, with its own output folder. It took 28 min::

   PASS  bench        17 of 17 items passed, 749 s
   PASS  gatesim      24 of 24 items passed, 1323 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS coniston_lfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may be open. ``record`` passed, so every recorded figure of ``runs/signoff.csv`` was
met again.

Liberty pairs after the release
-------------------------------

``make views-compare`` (commit fc13ee3) times each Liberty model in a wrapper
against flat timing of the routed block. On the views of ``route-2`` with its
ECO it found the single models optimistic by up to 42.4 ps in setup and
32.2 ps in hold at SS, because OpenSTA's model writer ignores the SDC's
derates and gives each output one late table. Commit 959fa07 writes each set
as a calibrated max and min pair instead. With the checkout at ff7480b, the
pairs were written from this run's database into ``views-head`` (``make views
VIEWS_ODB=.../eco/6_final.odb``), read back (``views-check: lef netlist func_ss
func_ff shift_ss shift_ff read back cleanly``, 462 s) and compared:

.. list-table::
   :header-rows: 1

   * - Set
     - Largest move, setup
     - Largest move, hold
     - Ports compared
     - Largest remaining difference
     - Verdict
   * - func SS
     - +41.9 ps (``core_rst_n`` fall)
     - +85.1 ps (``xbar_cpl_port[0]`` rise)
     - 2,443
     - under 0.005 ps
     - PASS
   * - func FF
     - +21.0 ps (``ahb_haddr[3]`` fall)
     - +44.8 ps (``xbar_cpl_port[0]`` rise)
     - 2,443
     - under 0.005 ps
     - PASS
   * - shift SS
     - +38.9 ps (``ahb_haddr[3]`` fall)
     - +85.1 ps (``xbar_cpl_port[0]`` rise)
     - 382
     - under 0.005 ps
     - PASS
   * - shift FF
     - +21.0 ps (``ahb_haddr[3]`` fall)
     - +44.8 ps (``xbar_cpl_port[0]`` rise)
     - 382
     - under 0.005 ps
     - PASS

The hold move of an output includes the step from the late table to the early
one. Each calibration closed in its second pass. Clock pins, ``scan_en`` and
``link{p}_up`` are not compared, and 121 ports in func and 2,182 in shift are
unconstrained on both sides. The release's own views in ``build/views`` are
the single models of commit 0178788.

Clock tree
----------

The tree is built with the moves of run ``cts-moves`` (trial 10). Against
``route-2``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-2`` with its ECO
     - ``release-1.0``
   * - clock-tree pin slew at SS, worst and pins over 60 ps
     - 65.3 ps, 19
     - 56.7 ps, 0
   * - clock-tree pin slew at TT
     - 60.6 ps, 1
     - 52.9 ps, 0
   * - clock-tree pin slew at FF
     - 59.8 ps, 0
     - 53.2 ps, 0
   * - core_clk skew / insertion at SS
     - 67.5 / 309.6 ps
     - 72.7 / 307.1 ps
   * - hclk skew / insertion at SS
     - 14.8 / 284.3 ps
     - 13.9 / 283.3 ps
   * - ft_clk skew / insertion at SS
     - 42.6 / 281.9 ps
     - 45.6 / 284.0 ps
   * - hold buffers
     - 5,516 (6.17%)
     - 5,568 (6.22%)

The moves cost 5 ps of core_clk skew at SS and took the worst clock pin 8.6 ps
below the route-2 figure.

What did not run or is not judged
---------------------------------

* The DRC deck ran on 87 of 435 windows, as the command samples them.
* The bench of this run has no check of the snapshot read in the cycle after
  the load; commit dd2a701 adds it to the ``freeze_edge`` run. ``make bench``
  at that commit passed (coverage 99.74% and 99.72%, mutants 30 of 30 and 19
  of 20), and the ``--release`` run below ran it at gate level too.
