eco1e: ECO 1 routed clean by the stage's own check, and its sign-off
==================================================================

This run took the change list of commit 089c9ad (``eco/eco1_changes.txt``: 847
cells, 10 pin moves, 995 nets) through the whole ECO stage on a copy of the
``release-1.0`` database, on 8 threads, with the scripts of commit 9bcdcdb
(``flow/eco.tcl``, ``eco_route.tcl``, ``eco_check.tcl``, ``eco_patch.tcl``,
``eco_repair.tcl``), run by a shell copy of the Makefile's ``eco_steps`` outside
make (the build folder of the working checkout holds an older flow, whose
stamps would have rebuilt it). The stage ended with no marker by its own check,
and the database was signed off with ``signoff run
signoff/coniston_lfu_eco1.toml -j 6 --record`` beside ``make eco1-checks``.

Stage
-----

The first route (``flow/eco.tcl``), with every held net's wire, router patches
included, shown to the router as special wires::

   ECO cells: 847 added, 847 new nets
   ECO reroute: 995 nets and 463 cleared over new cells, 61875 held with 1115196 shapes
   [INFO DRT-0199]   Number of violations = 1635, 544, 528, 54, then 4 in each of 16 more passes
   ECO route left: Metal Spacing (net:_03984_ net:_28118_), Lef58EolKeepOut (3, the same nets)
   ECO route: 995 nets, 4 violations left to the check, held nets unchanged, 155 of 463 cleared nets changed

The 4 violations that the route left lie between two nets of the start
database, neither routed by the stage, and the check counts them with the
others between held nets. Edits, placement and the first route took 36 min,
17.9 GB at the peak. Then the checks (``eco_check.tcl``, the router's own rule
check with every net regular, 10 um tiles round every rerouted and repaired
net), line-end patches (``eco_patch.tcl``) and repair routes
(``eco_repair.tcl``) in turn:

.. list-table::
   :header-rows: 1

   * - Step
     - Markers on rerouted or repaired nets
     - What it did
     - Time
   * - check 1
     - 86 (76 corner spacing)
     - all areas, 14,400 um2
     - 451 s
   * - patch 1
     -
     - 76 line ends extended 1 nm past the held corner
     - 1 s
   * - check 2
     - 0 at the 76 places; 12 in all areas: the 10 that patch 1 left (7
       end-of-line keep-out, 2 end-of-line spacing, 1 metal spacing: 9 of them
       on two new nets, ``eco1_p3_064`` and ``eco1_p3_tap_timeout_n_5_out``,
       against shapes of no other net, 1 between ``net9309`` and a held net) and 2 corner spacing, one of them at a place that patch 1 had
       patched and whose own check had passed it
     - patched places first, then all areas
     - 935 s
   * - repair 2
     - 2 left by the router (``net9309`` shorted to ``_34294_`` and to the
       blockage)
     - 5 nets under 12 blockages
     - 322 s
   * - check 3, patch 3
     - 6, then 0 at 5 patched places
     - 5 line ends patched
     - 107 s
   * - check 4
     - 1 (the short)
     - all areas
     - 530 s
   * - repair 4
     - 0 left by the router
     - ``net9309`` and the held ``_34294_`` routed again, no blockage
     - 142 s
   * - check 5, repair 5
     - 1 corner spacing, then 0 left by the router
     - 2 nets under 1 blockage
     - 52 s, 145 s
   * - check 6, patch 6
     - 4, then 0 at 4 patched places
     - 4 line ends patched
     - 47 s
   * - check 7
     - **0** (324 between held nets only, the start database's)
     - all areas
     - 521 s

85 line ends patched in all, three repair routes. The check then wrote the
database with filler cells (``6_1_fill.odb``), and the final report and GDS
took 7 min. The whole stage took 6,327 s (1 h 45 min) on 8 threads::

   ECO nets changed: 995 routed by the list, 156 neighbours repaired: _00121_, _01029_, ... (all 156 in 6_0_eco_check7.log)

The 156 repaired neighbours are 155 nets of the start database whose wires lay
over a new cell on M1 or M2 and were routed again (the router changed them), and
``_34294_``, the held net of the short, which repair 4 routed with ``net9309``.

Sign-off
--------

The database of the stage (``6_final.odb`` and ``6_final.gds``, copied to
``build/eco1/final.odb`` and ``final.gds``) was signed off with the ECO's
configuration of commit e24d604 (goals: ``cells_added`` at most 847,
``nets_rerouted`` at most 1,395, ``cells_moved`` and ``cells_removed`` at most
0), with ``--record``, which wrote the configuration's first rows in
``runs/signoff.csv``. The run took 58 min on 6 jobs, beside ``make
eco1-checks`` and a clean-checkout run of ``make signoff`` on 8 threads::

   PASS  frozen       5 of 5 items passed, 348 s
   PASS  lvs          7 of 7 items passed, 551 s
   PASS  electrical   13 of 13 items passed, 1092 s
   PASS  slack        36 of 36 items passed, 1097 s
   PASS  equiv        6 of 6 items passed, 1324 s
   PASS  routing      6 of 6 items passed, 2642 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 2650 s
   PASS  drc          3 of 3 items passed, 3210 s
           note: the deck ran on 87 of the die's 435 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3266 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 664 s
   SIGNOFF PASS coniston_lfu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

(the other 19 checks passed too; the whole output is the run's log). ``frozen``:
``cells_added=847 cells_removed=0 cells_moved=0 nets_rerouted=1150``.
``make eco1-nets`` names the 155 rerouted nets that the list does not name
(``runs/eco1e-nets.txt``: 1,150 nets with other wires, 995 named in the list).

.. list-table::
   :header-rows: 1

   * - Slack (ps), SS / TT / FF
     - ``release-1.0``
     - ``eco1b``
     - ``eco1e``
   * - Setup, func
     - +14.6 / +148.4 / +179.2
     - +12.5 / +148.1 / +179.2
     - +14.6 / +148.9 / +179.2
   * - Setup, shift
     - +110.2 / +155.3 / +179.2
     - +110.2 / +155.3 / +179.2
     - +110.2 / +155.3 / +179.2
   * - Hold, func
     - +1.5 / +10.4 / +3.4
     - +1.4 / +10.4 / +3.4
     - +1.3 / +10.4 / +3.1
   * - Hold, shift
     - +21.6 / +10.4 / +3.4
     - +21.1 / +10.4 / +3.4
     - +18.4 / +9.3 / +3.4
   * - Power at TT, workload
     - 74.9 mW
     - 75.1 mW
     - 75.1 mW
   * - Utilization
     - 53.93%
     - 54.21%
     - 54.21%

Own checks (``make eco1-checks``, 8 passed): utilization 54.21%, hold buffers
6.15% of cell area at each corner, TT hold +10.4 ps in both modes, SLVT share
8.74%; core_clk skew 72.5 / 55.6 / 47.2 ps and insertion 309.2 / 239.3 / 202.2
ps at SS / TT / FF, hclk 14.3 ps and 284.2 ps, ft_clk 45.6 ps and 285.3 ps at
SS, hclk offset 5.2 ps at SS; clock-pin slew at most 56.7 ps at SS (limit 60);
the scan shift through all 16 chains in 950 cycles, chain 6 886 flops
(non-inverting), chain 15 212; the four-state reset simulation 928 checks with
no unknown.

What the run does not show
--------------------------

- The clock nets' non-default rule (twice the LEF spacing) is checked neither
  by the stage's check, the router's own, which holds them to the LEF's spacing
  (a wire of another net put 20 nm from a clock wire on M3 drew no marker
  against it), nor by the command's routing check (its note above).
  ``scripts/eco/ndr_spacing.tcl`` (``make eco1-ndr``) stands in. On this
  database, with the stage's routed and repaired nets, it lists 24 pairs of a
  rerouted or new wire and a clock net nearer than the rule (18 nm against 36
  on M2 and M3, 24 against 48 on M4 and M5; most beside the clock trunks
  ``core_clk_port_net9346``, ``clknet_0_hclk`` and the snapshot and
  completion clocks), and 31 more between nets of the start database, which
  release 1.0 already had. The same database with a wire of ``eco1_p0_102``
  put 20 nm from ``clknet_0_core_clk`` on M3 gave 25 pairs, the added one
  among them, so the check finds a pair that the router's check passes. The
  ECO stage does not yet keep new wires at the rule's distance from held clock
  wires: open.
- The deck ran on 87 of 435 windows, the command's sample; whether those
  windows hold the 85 patched line ends was not determined. A second run of the
  deck alone with another draw (``signoff run ... --only drc --seed 2``, its
  own output folder) passed too, 3 of 3 items in 1,687 s; how many windows the
  two draws share was not determined.
- The check of a patched place alone passed one place that the next check of
  all areas flagged again (check 2 above): the router's check gave different
  answers on a small box and on the 10 um tiles round it. The stage ends only on
  a check of all areas, which passed.

CI
--

``bash .ci/run`` on a clean clone of commit 36f4da6 with an empty HOME passed
(``ci: 5 passed, 0 failed``; the ECO's configuration with ``--only
lock,design,bench,coverage`` and the long run among them) in about 19 minutes
(00:48 to 01:07 UTC), beside a clean-checkout ``make signoff`` on 8 threads
and the second deck run on 4 jobs.
