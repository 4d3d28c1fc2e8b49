eco1d: held patches shown to the router, and line-end patches for corner spacing
==============================================================================

This run took the change list of commit 089c9ad (847 cells, the list of run
``eco1c``) through the ECO stage on a copy of the ``release-1.0`` database, on
8 threads, with the steps run one by one outside make and the scripts of commit
e4ab96a (first route), then of 5774352 (the check, patch and repair rounds).
It found two causes of the markers that runs ``eco1``, ``eco1b`` and ``eco1c``
left, and the fixes that run ``eco1e`` then took through the whole stage
(run record ``eco1e``).

Held nets without their patches
-------------------------------

The router writes small rectangles of its own into a wire (``RECT`` in DEF:
min-area and end-of-line patches). ``dbWirePathItr``, through which the stage
copied each held net's wire into special wires for the router, does not return
them, so the router never saw the held nets' patches. On the first-route
database of run ``eco1c``, 22 of its 82 markers on rerouted nets lay on a held
net's patch (read from a DEF of the database). ``wire_shapes`` in
``flow/eco_route.tcl`` now decodes them from the wire's opcodes (the Tcl
interface of ``dbWireDecoder`` cannot return a rectangle); on that database the
decoded patches of all nets, as a set, equal the DEF's ``RECT`` statements
(102,279 distinct rectangles, those written with ``TAPER`` on clock nets
included).

First route with the patches shown (commit e4ab96a)::

   ECO reroute: 995 nets and 463 cleared over new cells, 61875 held with 1115196 shapes
   [INFO DRT-0199]   Number of violations = 1635, 544, 528, 54, 4, 4, 4, ... (65 passes)

The route kept 4 violations from its fifth pass through 60 more, all at one
place on M2 between ``_03984_`` and ``_28118_``, two nets of the start
database on pins A and B of one cell, neither of them a net of the list, and
stopped with the stage's error after 46 min (2,759 s, 17.8 GB at the peak).
Commit 5774352 caps the first route at 20 passes and leaves what it could not
clear to the check, which judges every rerouted wire against all others and
counts a marker between unchanged nets as one of the start database's. The rest
of this run went on from the database of that route (its wires complete, the
error coming after the route), with the 154 nets other than the list's that the
route changed (all cleared nets routed again, found by comparing wire dumps of
``scripts/eco/net_wires.tcl``) as the repaired nets.

Corner spacing
--------------

The check after the first route (``flow/eco_check.tcl``)::

   ECO check: 85 markers on rerouted or repaired nets (324 between held nets only) in 24 areas of 14400 um2 around 995 rerouted and 154 repaired nets, 442 s

75 corner spacing, 7 end-of-line keep-out, 2 end-of-line spacing, 1 metal
spacing. With the held patches visible the corner-spacing markers barely fell
(85 in ``eco1c``): most lie between a patch that the router added to one of its
own via enclosures (a few nm of M3 beyond the via) and a held line end on the
next track, the two ends level or a few nm apart. ``flow/eco_patch.tcl``
extends such a rerouted line end along its track past the held corner, with a
patch of the same width on the same net::

   ECO patch: 75 line ends patched, 10 markers left to the repair route, 1 s
   ECO check of the last patch round: 5 markers in 75 places

An extension to half a wire width (9 nm) past the held corner, as committed in
e4ab96a, left 5 markers at the 75 places: 4 end-of-line markers where the
extended end of ``clknet_6_52_0_core_clk_regs`` came within the end-to-end
spacing of the next wire on its track (27 nm against 31), and one corner that
a second patch cleared. On the first-route database of run ``eco1c``, the same
script with an extension of 1 nm patched 85 line ends and left no marker of its
own at the 85 places (16 markers there, all end-of-line markers on held
patches that that route had not seen), where 9 nm had left one corner marker
and 4 end-of-line markers; commit 9bcdcdb takes 1 nm.

Repair of a short
-----------------

The end-of-line markers went to the repair route (``flow/eco_repair.tcl``,
blockages over the markers). Its third round rerouted ``net9309`` (a cleared
net) under a blockage over an end-of-line marker against ``_34295_``, and left
a short with ``_34294_`` and with the blockage; the next two rounds, each with
a blockage over that short, left the same two shorts in 349 s each, and the run
was stopped. Commit 9bcdcdb puts no blockage over a short and routes the held
net of the short again with the rerouted one, counting it as a repaired
neighbour.

What this run gives
-------------------

No signed-off database: the run was stopped in its sixth repair round. Its
figures are the causes above: held patches unseen by the router, corner-spacing
markers at the router's own via patches fixed by line-end extensions (75 of 75
in the first round), and the short that a blockage forces.
