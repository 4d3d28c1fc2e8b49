eco1b: ECO 1 with tap buffers, and repair routes of the check's markers
======================================================================

This run took the change list of commit 47c8091 (``eco/eco1_changes.txt``:
841 cells, 10 pin moves) through the ECO stage on a copy of the
``release-1.0`` database, on 8 threads, with the steps of ``make eco1`` run
one by one outside make (the build folder of the checkout holds an older flow,
whose stamps would have rebuilt it), and with the scripts of that commit. It
did not reach a clean check: two repair strategies were tried, neither
converged, and the database after one repair round was filled, reported and
signed off as it was.

The change list
---------------

Run ``eco1`` missed setup at SS by 45.2 ps on release paths, because the new
timer logic loaded the port state flops' outputs directly and their nets grew
by some 80 um of wire to the new cells near the ``ticks`` counters (the state
flops sit at the port's edge, the counters near the AHB slave).
``scripts/eco/eco1_list.py`` now takes each release net that the new logic
reads through one new buffer placed at the net's driver, so that the release
paths on it see one buffer input and no new wire beyond it: 120 tap buffers
(``BUFx2_ASAP7_75t_L``, and ``BUFx4_ASAP7_75t_L`` for the 16 whose driver is
over 30 um from the logic that the tap feeds: the state and link flops). The
list grew from 721 to 841 cells and from 869 to 989 nets; ``timeout_expired``'s
old next state is not tapped, since its flop's D pin moves off it.

Stage
-----

The script's own lines (``flow/eco.tcl``, first route)::

   ECO cells: 841 added, 841 new nets
   max displacement           18.7 u
   ECO fillers: 102614 of 103607 put back
   ECO reroute: 989 nets and 455 cleared over new cells, 61883 held with 1018239 shapes
   [INFO DRT-0199]   Number of violations = 1453.
   [INFO DRT-0199]   Number of violations = 456.
   [INFO DRT-0199]   Number of violations = 378.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: 989 nets, 0 violations, held nets unchanged, 157 of 455 cleared nets changed: ...

The edits, placement and first route took 45 min (2,697 s), 18.0 GB at the
peak. Timing of the first-route database by the project's own extraction
(``scripts/check_session.tcl``, SS, func): setup +14.0 ps (release 1.0: +14.6
at sign-off), the worst path through new cells +148.0 ps (``cfg_timeout[0]``
to port 0's ``timeout_expired``), hold +1.4 ps.

The check (``flow/eco_check.tcl``, the router's own rule check in 10 um tiles
with every net regular) found::

   ECO check: 108 markers on rerouted or repaired nets (308 between held nets only) in 23 areas of 14400 um2 around 989 rerouted and 157 repaired nets, 494 s

85 corner spacing, 18 end-of-line keep-out, 4 end-of-line spacing, 1 metal
spacing. 98 of the 108 lie between a net that the first route routed and a held
net, which the router saw as a special net; 5 between two routed nets; 5 on
one repaired net alone. The router's passes had ended with none, so it does
not weigh corner and end-of-line spacing against special wires the way its
own check does: a check of one such marker with the held net made special
again still showed it.

Repair, first way (not committed): both nets of each marker, rerouted and
held, routed again from guides of their own wires one gcell wider, every other
net held, held nets without a shape near those guides held without shapes::

   ECO repair: 161 nets of the markers routed again (103 of them held until now), 63166 held, 34072 of them with their 673530 shapes within 2424 bins of 2 um
   ECO repair: 0 violations, held nets unchanged, 95 held neighbours changed: ...  1025 s
   ECO check of the last repair round: 137 markers in 27 areas of 11900 um2 around 161 nets

More markers than before, most at the same places: the router, given guides of
the old wires, laid them as before, and the held neighbours that it now routed
met other held wires the same way.

Repair, second way (``flow/eco_repair.tcl`` of commit 47c8091): only the
markers' nets that the stage routed or repaired are routed again, under a
blockage on each marker's layer over its box, one track pitch wider on every
side, which is taken out before the database is written; held nets show the
router only their shapes near the rerouted nets' guides; the route stops after
8 passes and leaves what it could not clear to the next check::

   ECO repair: 82 nets of the markers routed again (24 of them held nets repaired before), 108 blockages, 63245 held, 25978 of them with their 434689 shapes within 1660 bins of 2 um
   [INFO DRT-0199]   Number of violations = 516, 96, 53, 16, 16, 14, 14, 14
   ECO repair: 14 violations left to the check, held nets unchanged, 24 held neighbours changed: ...
   ECO check of the last repair round: 83 markers in 19 areas of 8000 um2 around 82 nets

The 14 violations that the route left were shorts of rerouted wires with the
blockages and three shorts between nets; the check after it found 83 markers
(66 corner spacing, 12 end-of-line keep-out, 2 end-of-line spacing, 3 shorts).
The round took 37 min, the check 5 min. A second round (73 nets, 83 blockages)
was stopped: at some 108 to 83 markers a round, the rounds would not have ended
in the session. Routing a marker's nets again lays new wires against other
held wires, and the router meets them with the same blind spot.

What stays open is a route that sees every rule against the held wires: with
every net regular the router reroutes every net in its first two passes (a
trial showed track assignment of all 63,000 nets and 28 GB at 30% of the first
pass, stopped), which ``nets_rerouted`` would count.

Sign-off of the database after the repair round
-----------------------------------------------

The database after the repair round, with filler cells added, the final report
and the GDS (``do-6_final.sdc do-6_report do-gds``, 460 s), signed off with
``signoff run signoff/coniston_lfu_eco1.toml -j 6`` and its own output folder,
configuration and goals as in commit 47c8091 (``cells_added`` at most 841,
``nets_rerouted`` at most 1,389), beside the first route of run ``eco1c``::

   FAIL  electrical   11 of 13 items passed, 340 s
           fail slew/func/SS: 17 pins over; worst _74953_/C 0.3256 ns (at most 0.32), _74852_/C 0.3255 ns (at most 0.32)
           fail slew/shift/SS: 17 pins over; worst _74953_/C 0.3256 ns (at most 0.32), _74852_/C 0.3255 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 347 s
           fail pending/*: nothing fails under the pending row coniston_lfu_eco1:slack: remove the row
   FAIL  lvs          6 of 7 items passed, 423 s
           fail shorts: 3 shorts: _03984_ to net8574, _18531_ to net9317, net132 to net9285
   PASS  bench        17 of 17 items passed, 1770 s
   OPEN  routing      4 of 14 items passed, 2710 s
           (83 markers: corner spacing 16 on M2, 47 on M3, 3 on M4; end-of-line keep-out 12
           and end-of-line spacing 2 on M2 to M4; 3 shorts on M2)
   PASS  equiv        6 of 6 items passed, 2789 s
   PASS  gatesim      24 of 24 items passed, 2863 s
   OPEN  drc          3 of 5 items passed, 3232 s
           fail rule/M2.S.6: 8 ...  fail rule/M3.S.6: 21 ...
   PASS  mutants      2 of 2 items passed, 3268 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 575 s
   SIGNOFF FAIL coniston_lfu_eco1 (not signed off): 25 passed; failed: lvs, slack, electrical; open: routing, drc, record; not applicable: antenna, rebuilt, levels

``slack`` failed only because the pending row of run ``eco1``'s setup miss no
longer had anything under it: every setup and hold item passed. ``frozen``
gave ``cells_added=841 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=1147``, within the goals.

.. list-table::
   :header-rows: 1

   * - Slack (ps), SS / TT / FF
     - ``release-1.0``
     - ``eco1``
     - ``eco1b``
   * - Setup, func
     - +14.6 / +148.4 / +179.2
     - -45.2 / +148.2 / +179.2
     - +12.5 / +148.1 / +179.2
   * - Setup, shift
     - +110.2 / +155.3 / +179.2
     - +110.2 / +155.3 / +179.2
     - +110.2 / +155.3 / +179.2
   * - Hold, func
     - +1.5 / +10.4 / +3.4
     - +1.4 / +10.4 / +3.4
     - +1.4 / +10.4 / +3.4
   * - Hold, shift
     - +21.6 / +10.4 / +3.4
     - +21.7 / +10.4 / +3.4
     - +21.1 / +10.4 / +3.4
   * - Power at TT, workload
     - 74.9 mW
     - 75.1 mW
     - 75.1 mW
   * - Utilization
     - 53.93%
     - 54.18%
     - 54.21%

The slew misses lie on ``net9285``, the 105-pin leaf of ``hrst_n`` that clears
the ``TIMEOUT`` write gates. The list of 47c8091 gave it three ``SCALE`` write
gates more and the ECO routed it again; in run ``eco1``, with the same three
loads, it had passed. The list of commit 089c9ad takes the ``SCALE`` gates'
reset from a new buffer on that net's input net (and taps their write
enables), so that it gains no pin.

eco1c: the first route of the list of 089c9ad
---------------------------------------------

The list of commit 089c9ad (847 cells, 995 nets) through ``flow/eco.tcl`` on a
fresh copy of the release database, beside the sign-off above::

   ECO cells: 847 added, 847 new nets
   ECO reroute: 995 nets and 463 cleared over new cells, 61875 held with 1017871 shapes
   [INFO DRT-0199]   Number of violations = 1438 ... 31, 0
   ECO route: 995 nets, 0 violations, held nets unchanged, 153 of 463 cleared nets changed: ...
   ECO check: 107 markers on rerouted or repaired nets (311 between held nets only) in 23 areas of 14400 um2 around 995 rerouted and 153 repaired nets, 449 s

Own extraction at SS in func: setup +13.4 ps, hold +1.3 ps, no pin over a
Liberty slew or capacitance limit. ``net9285`` is among the nets with wires
over a new cell, so this route still laid it again; its 105 pins stay as in
release 1.0, but whether sign-off's slew check passes on it was not run. No
repair and no sign-off were run on ``eco1c``.

Own checks
----------

``make eco1-checks`` on the ``eco1b`` database (47 min beside the other runs):
``checks: 8 passed, failed: none``. Utilization 54.21%; hold buffers 6.15% at
each corner (the release's 5,568); SLVT share 8.74%; skew at SS core_clk 72.5,
hclk 14.6, ft_clk 45.6 ps; insertion at SS 308.9 / 284.5 / 285.0 ps; hclk
offset 5.5 / 1.3 / -2.0 ps at SS / TT / FF; worst clock-tree pin slew 56.7 /
52.9 / 53.2 ps at SS / TT / FF; scan shift through all 16 chains in 950
cycles with no error (chain 6 886 flops, chain 15 212, neither inverting);
four-state reset simulation 928 checks, none unknown.

Trials
------

Three shorter sessions on copies of these databases, each stopped or ended by
hand, decided the repair above:

* A rule check of one first-route marker (``_00336_`` against ``_37452_``,
  corner spacing on M3) with either net made special again still showed the
  marker, so the router's own check sees special wires; it is the router's
  passes that do not weigh them.
* A route of ``_00336_`` alone with only held shapes within 14 by 20 um shown
  took 71 s with pin access, with ``_37452_`` special and with it regular;
  the check after each found no marker there. This is the way of holding that
  ``flow/eco_repair.tcl`` uses.
* Single-step routing (``detailed_route -single_step_dr``) with every net
  regular: steps in the router's marker-driven mode did nothing (0 s, no
  markers to start from), and a first step in its mode 3 ran at about 10% of
  the die in 7 minutes with 203 violations at 30%, like a full route; stopped.
  A plain ``detailed_route`` with every net regular did track assignment of
  all nets and reached 28 GB at 30% of its first pass; stopped.
