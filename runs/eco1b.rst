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
