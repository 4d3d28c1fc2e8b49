eco1f: held clock wires widened by their rule's extra spacing (trial)
====================================================================

A trial of the ECO stage of commit 7f53067 with one change, not committed: in a
copy of ``flow/eco_route.tcl``, ``hold_nets`` shows a held net whose
non-default rule asks more than the LEF's spacing (the clock nets: 36 nm on M2
and M3, 48 on M4 and M5) with its wire rectangles on M3 and above widened on
every side by the rule's extra spacing; vias, M1 and M2 are shown as they are.
The router holds special nets to the LEF's spacing, so the widening makes it
keep new wires at the rule's distance. Change list of 089c9ad, a copy of the
``release-1.0`` database, 8 threads, steps outside make as in run ``eco1e``.

First route: 1,673, 580, 586, 33, then 4 violations (the start-database place
of run ``eco1e``), 170 of 463 cleared nets changed (155 on ``eco1e``).
``scripts/eco/ndr_spacing.tcl`` on that database, with the routed and
repaired nets: 1 pair nearer than the rule (M2, ``net9352`` and ``_33580_``,
where nothing was widened), against 24 on run ``eco1e``; 31 between unchanged
nets, as on ``eco1e``.

Check 1 found 85 markers; 84 line ends were patched, and 3 markers were left in
all areas (12 on ``eco1e``). The rounds then went round ``net9309`` (a short to
``_34294_`` under a blockage, corner spacing to ``eco1_p3_117``), as on
``eco1e``; at the end of the session the stage was in its eighth check, not
ended, and nothing was signed off. Figures come from the stage's own logs.

What it decided: widening held clock wires keeps the ECO's wires at the rule's
distance on M3 and above without stopping the route; M2 needs the widening too,
or a guard for the clocked cells' pins, before the change is committed.
